Runs
====

Each row is a run that decided something, with its record. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% derate and 40 ps of setup
uncertainty; clocks are ideal before the clock tree. Hold, overflow and DRC
are given once the stage that measures them has run.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `01 <01_trial_synthesis.rst>`_ E = 32
     - sae_tile
     - synthesis
     -
     -
     -
     -
     -
     - 22,909 instances, 3,094 um2
   * - `01 <01_trial_synthesis.rst>`_ E = 48
     - sae_tile
     - synthesis
     -
     -
     -
     -
     -
     - 28,185 instances, 3,802 um2
   * - `01 <01_trial_synthesis.rst>`_ E = 40
     - sae_tile
     - synthesis
     -
     -
     -
     -
     -
     - 25,891 instances
   * - `02 <02_engine_grid.rst>`_ first grid
     - sae_engine
     - placement, IR estimate
     - -2.8
     - -4.2
     - not run
     - not run
     - not run
     - IR 6.89% / 6.28%
   * - `02 <02_engine_grid.rst>`_ M8/M9 mesh
     - sae_engine
     - placement, IR estimate
     - -2.8
     - -4.2
     - not run
     - not run
     - not run
     - IR 1.41% / 1.51%
   * - `03 <03_placement.rst>`_
     - sae_tile
     - placement, chains stitched
     - +18.0
     - 0
     - not run
     - not run
     - not run
     - 66.5 x 105.8 um, 57.3%
   * - `03 <03_placement.rst>`_
     - sae_engine
     - placement, chains stitched
     - +2.5
     - 0
     - not run
     - not run
     - not run
     - 225.9 x 457.4 um
   * - `04 <04_tile_backend_trial.rst>`_
     - sae_tile
     - route (cut after two iterations), GDS, sign-off
     - +34.0
     - 0
     - +4.5 ps at FF
     - 0
     - 829 router, 69 DRC
     - 4,231 um2, 64.1%
   * - `05 <05_engine_clock_tree.rst>`_ trial C
     - sae_engine
     - clock tree on the placed engine, tile views from the tile's tree
     -
     -
     -
     -
     -
     - insertion 496.8 ps, skew 62.8 ps at the flops, tile pins 275.6 to 279.5 ps
   * - `06 <06_tile_signoff.rst>`_
     - sae_tile
     - GDS, ``SIGNOFF PASS``
     - +44.6
     - 0
     - +4.7 ps at FF
     - 0
     - 0
     - 4,343 um2, 65.8%
   * - `07 <07_engine_route.rst>`_
     - sae_engine
     - clock tree, global route, two rounds of detailed route
     - +1.7 after the tree; -213.2 at global route
     - -37,207 at global route
     - +10.6 ps at FF after the tree
     - 169 gcells
     - 30,535 router markers after the first round, 8,401 after the second
     - 7,792 um2 of cells, 65,595 instances
   * - `08 <08_engine_closure.rst>`_
     - sae_engine
     - global route with new adjustments, detailed route, timing ECO, GDS, whole ``signoff run`` (``SIGNOFF FAIL``)
     - +17.4 after the ECO (-206.2 before it)
     - 0
     - +0.3 ps at FF after the ECO; -354.8 ps in shift and capture at sign-off
     - 0 gcells
     - 19 router markers
     - 7,792 um2 of cells, 65,595 instances, 9.5% SLVT
   * - `09 <09_engine_rebuild.rst>`_
     - sae_engine
     - rebuilt from the floorplan with bank regions, the grid to the rows beside the macros, the mux's test clock from the root chain, slew repair on estimated wires; route, timing ECO with reroute, GDS, whole ``signoff run``
     - -80.5 at global route; -33.2 after the ECO
     - -8,733 at global route; -157.5 after the ECO
     - -4.5 ps at FF after the ECO
     - 0 gcells
     - 79 router markers after the main route, 210 after the ECO's reroute
     - 7,878 um2 of cells, 66,105 instances
   * - `10 <10_engine_eco.rst>`_
     - sae_engine
     - ECO reordered on run 09's route: cells, a full route of the result, threshold swaps on its extraction; GDS; timing checks of ``signoff run`` and flat timing
     - +7.3 after the ECO (flow); -75.8 before its swaps
     - 0 (flow)
     - -27.7 ps at FF (flow), after 28 clock buffers were moved
     - 0 gcells
     - 14 router markers
     - 7,891 um2 of cells, 66,288 instances, 9.2% SLVT
   * - `11 <11_engine_eco_slew.rst>`_
     - sae_engine
     - ECO on run 09's route with the clock tree as built and slew repaired to 260 ps, full route, flavour swaps in the functional and scan modes; GDS; whole ``signoff run`` (``SIGNOFF FAIL``)
     - +10.3 after the ECO; -111.5 before its swaps
     - 0
     - +1.0 ps at FF (flow), passes at sign-off in every mode; -8.9 ps in flat timing
     - 0 gcells
     - 60 router markers, 7 LVS shorts, 6 DRC markers
     - 7,903 um2 of cells, 66,322 instances, 8.9% SLVT
   * - `12 <12_engine_repair.rst>`_
     - sae_engine
     - repair on run 11's routed database: marker nets, slew and hold (tile views scaled) fixed in place, only the touched nets routed again, flavour swaps; GDS; whole ``signoff run`` (``SIGNOFF FAIL``)
     - +17.6 after the swaps; -0.2 before them
     - 0
     - +7.7 ps at FF at sign-off in every mode; -5.3 ps in flat timing
     - 0 gcells
     - 17 router markers, 2 LVS shorts, 0 DRC markers
     - 7,911 um2 of cells, 66,416 instances, 8.9% SLVT
   * - `13 <13_engine_trim.rst>`_
     - sae_engine
     - repair on run 11's routed database again, slew buffers halfway to their far loads, the touched nets routed, the grid's via stacks under the route's 3 markers removed, flavour swaps; GDS; whole ``signoff run`` (``SIGNOFF PASS``)
     - +10.0 after the swaps; +10.1 before them
     - 0
     - +7.7 ps at FF at sign-off in every mode; -4.9 ps in flat timing
     - 0 gcells
     - 0 router markers after the trim (3 before), 0 LVS shorts, 0 DRC markers
     - 7,911 um2 of cells, 66,416 instances, 8.9% SLVT
   * - `14 <14_engine_tile_margin.rst>`_
     - sae_engine
     - repair on run 11's routed database with 20 ps more hold margin at the tiles' inputs, the touched nets routed, the grid's via stack under the route's 1 marker removed, flavour swaps; GDS; whole ``signoff run`` (``SIGNOFF PASS``)
     - +16.6 after the swaps; -2.1 before them
     - 0
     - +7.7 ps at FF at sign-off in every mode; +5.5 ps in flat timing
     - 0 gcells
     - 0 router markers after the trim (1 before), 0 LVS shorts, 0 DRC markers
     - 7,921 um2 of cells, 66,546 instances, 8.8% SLVT
   * - `15 <15_engine_clock_split.rst>`_
     - sae_engine
     - repair on run 11's routed database with the clock tree's nets over 45 ps split ahead of hold repair, the touched nets routed; trim, swaps and GDS on a layout with markers; no ``signoff run``
     - -1,200.1 before the swaps, at a net in the markers' strip
     - not read
     - not read
     - 0 gcells
     - 98 router markers around the clock root, 56 after the trim
     - not read
   * - `16 <16_engine_clock_split_55.rst>`_
     - sae_engine
     - repair on run 11's routed database with the clock tree's nets over 55 ps split ahead of hold repair, the touched nets routed, the grid's via stacks under the route's 2 markers removed, flavour swaps; GDS; flat timing, no ``signoff run``
     - +5.5 after the swaps; -18.9 before them
     - 0
     - -0.8 ps at SS on one endpoint and +0.4 ps at FF in flat timing, func
     - 0 gcells
     - 0 router markers after the trim (2 before)
     - 7,950 um2 of cells, 66,657 instances
   * - `17 <17_engine_one_eco_route.rst>`_
     - sae_engine
     - ECO on run 09's main route: swaps, slew fixes, hold cells and the main route's marker nets on its own extraction, the 1,260 touched nets routed (79 markers), a second round for the 51 marker nets (2 markers), trim, swaps; GDS; ``signoff run`` without ``--record``; flow went back to run 14's ECO
     - +11.2 after the swaps; -15.8 before them
     - 0
     - +1.0 ps at FF in the flow's session
     - not read
     - 0 router markers after the trim (2 before); 9 pins over the slew limit on two nets
     - 7,905 um2 of cells, 66,413 instances
   * - `18 <18_engine_routability_place.rst>`_
     - sae_engine
     - routability-driven global placement, clock tree, global route with M3 0.45 and 0.2 above kept back; not routed
     - -119.7 at global route (run 09's placement: -142.2)
     - -7,858 (-18,451)
     - -38.4 ps at FF at global route (-51.8)
     - 234 gcells (292)
     - not run
     - 7,958 um2 of cells after the tree, 67,168 instances
   * - `19 <19_release_build.rst>`_ first part
     - sae_tile
     - release build from an empty ``build/``: GDS, views, ``signoff run --release``: ``SIGNOFF PASS``, 27 passed
     - +44.6
     - 0
     - +4.7 ps at FF
     - 0
     - 0
     - 4,343 um2 of cells, 28,906 instances
   * - `19 <19_release_build.rst>`_ first part
     - sae_engine
     - release build: main route, extraction and the ECO's cells step; stopped at the start of the ECO's route
     - -177.8 on the main route's extraction, before the ECO
     - -35,001
     - -26.6 ps at FF, before the ECO
     - 0 gcells
     - 71 router markers after the main route
     - 7,862 um2 of cells after the tree, 65,940 instances
   * - `20 <20_engine_repeatability.rst>`_
     - sae_engine
     - placement and clock-tree stages run twice from the release build's databases at 1 and 2 threads: they repeat byte for byte at 1 thread only; the ECO's cells step repeats at 2 and 12
     -
     -
     -
     -
     -
     - 65,940 instances after the tree, at every count
   * - `21 <21_tile_clock_gate_tree.rst>`_
     - sae_tile
     - clock-tree settings tried on the released tile's placement, judged at global route: eight clock gates a leaf buffer take the gate tree's worst leaf input from 57.4 to 36.4 ps there (75.4 ps routed before); not routed
     - +6.1 at the tree (+9.9 before)
     -
     -
     - 0
     -
     - 29,951 instances after the tree (29,969)
   * - `19 <19_release_build.rst>`_ second to fourth parts
     - sae_engine
     - release build: the ECO's route (6,988 s, 14 markers), swaps and repair; the repair's route stopped three times on pins without an access point (DRT-1231), then started with every wire taken off (commit c9810fe); that route was cut off with its machine, and the build folder lost
     - +5.5 after the ECO's swaps
     - 0
     - -5.8 ps at FF after the ECO's swaps, 94 hold cells in the repair
     - 0 gcells
     - 14 router markers after the ECO's route
     - 94 hold cells, 10 slew buffers and 46 drivers upsized in the repair
   * - `22 <22_engine_tree_trials.rst>`_
     - sae_engine
     - ten changes to the clock-tree stage on the release build's placement, judged at global route: the best (tree buffers moved, none added) takes the worst tree pin from 133.3 to 96.1 ps and skew from 101.9 to 85.1 ps at SS; every change stays over 60 ps; not routed
     - -76.3 at global route (-84.6 before)
     -
     - -2.8 ps at FF at global route (-15.0 before)
     - 0 gcells
     -
     - 65,941 instances after the tree before the changes
   * - `23 <23_update_ready_and_latency.rst>`_ commit 028b20d
     - sae_tile
     - release build's tile on the mended RTL, to the finish and a whole sign-off run: fails on 94 slew pins and a die of 7,113.2 um2 against 7,100
     - +5.2
     - 0
     - +8.3 ps at FF
     - 0 gcells
     - 0 router violations
     - 6,725.8 um2 core, 4,387.8 um2 of cells
   * - `23 <23_update_ready_and_latency.rst>`_ commit 2c7aea7
     - sae_tile
     - release build's tile on the mended RTL with the slot drain bits updated in place and slew repair on estimated wires: SIGNOFF PASS sae_tile, 26 passed, figures recorded
     - +19.9
     - 0
     - +9.3 ps at FF
     - 0 gcells
     - 0 router violations
     - 6,959.9 um2 die, 4,309.6 um2 of cells, 28,863 cells
   * - `19 <19_release_build.rst>`_ sixth part, commit 2c7aea7
     - sae_engine
     - release build's engine to its finish; sign-off stopped with the session after 21 checks: lvs 2 shorts, electrical 1 pin at 343.2 ps against 320 ps, the rest of those run pass
     - +6.3
     - 0
     - +5.8 ps at FF
     - 0 gcells
     - 30 after the repair's route, 10 after the trim
     - 102,457 um2 die
   * - `24 <24_link_reset_layout.rst>`_ commit 395e1f0
     - sae_tile
     - build from an empty build/ on the RTL with the link flops cleared from rst_n: routed at -25.6 ps, then 93 cells to SL and 268 to R on the routed tile; SIGNOFF PASS sae_tile, 26 passed, figures recorded
     - +7.5
     - 0
     - +15.0 ps at FF
     - 0 gcells
     - 0 router violations
     - 6,959.9 um2 die, 4,302.1 um2 of cells, 28,842 cells
   * - `24 <24_link_reset_layout.rst>`_ commit ccfebea
     - sae_engine
     - same build on the thinner grid over the crossbar: main route 8 markers, the ECO's route 9, the repair's route 22, 11 after the trim (5 shorts in sign-off); the mend stage routed the 11 nets of those markers and 139 scan-enable branches with every other net held, to 0 markers; SIGNOFF PASS sae_engine, 28 passed, figures recorded
     - +8.6
     - 0
     - +8.2 ps at FF
     - 0 gcells
     - 0 router violations
     - 102,457 um2 die, 7,484.4 um2 of cells, 50,462 cells
   * - `25 <25_clean_checkout_build.rst>`_ commit 92168e1
     - sae_tile
     - build from a clean checkout: the same figures and picture as run 24; SIGNOFF PASS sae_tile, 27 passed
     - +7.5
     - 0
     - +15.0 ps at FF
     - 0 gcells
     - 0 router violations
     - 6,959.9 um2 die, 4,302.1 um2 of cells
   * - `25 <25_clean_checkout_build.rst>`_ commit 92168e1
     - sae_engine
     - same build, main route 21 markers, the ECO's route 45, the repair step took off the wires of 31 of the 33 marked nets, stopped with the session in the repair's route; probes of the router markers' escaped net names on its database
     - -103.3 at global route
     - -12,162.8 at global route
     - -17.3 ps at FF at global route
     - 0 gcells
     - 21 after the main route
     - 102,457 um2 die
   * - `26 <26_clean_checkout_mend_pass.rst>`_ commit 44335d2
     - sae_tile
     - build from a clean checkout: the same figures and picture as run 24; SIGNOFF PASS sae_tile, 27 passed
     - +7.5
     - 0
     - +15.0 ps at FF
     - 0 gcells
     - 0 router violations
     - 6,959.9 um2 die, 4,302.1 um2 of cells
   * - `26 <26_clean_checkout_mend_pass.rst>`_ commit 44335d2
     - sae_engine
     - same build, clock tree as run 25's, stopped with the session in the main route's round 6 (24 markers after round 5); probes of the mend stage's pass-through on the tile's database
     - +3.7 at the clock tree
     - 0 at the clock tree
     - +12.3 ps at FF at the clock tree
     - not read
     - 24 after the main route's round 5
     - 102,457 um2 die
