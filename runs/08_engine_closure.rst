Engine route and timing ECO
===========================

Run 07 left the engine with 169 gcells over capacity after global route and
the crossbar's allocator paths 213 ps short at the slow corner with
global-route parasitics. Three changes were tried and judged at placement
or global route before the engine was routed again, each at two or three
threads beside the other runs.

Global-route capacity
---------------------

The overflow sat in one column of gcells at the right SRAM column's pin
edge (x = 129.4 um) between y = 180 and 250 um, the middle of the spine.
The reads of all 16 banks (``sram_rdata``, 64 bits each) run up and down
the strip to the crossbar there, and its outputs (``u_xbar.selected``, 16
times 42 bits) run back out to the tiles, so some 1,700 wires cross the
middle of a strip 33 um wide. With 0.45 kept back on M3 and 0.2 on M4 to
M7, as set for the tile, its vertical capacity was about 1,400 tracks.

Keeping back 0.3 on M3 and 0.1 on M4 to M7 (M2 stays at 0.6 for pin
access) cleared it. The same placement and tree, global route alone:

.. list-table::
   :header-rows: 1

   * - Adjustments (M2, M3, M4 to M7)
     - Overflow after ten rounds
     - Run time
     - Setup SS, global-route parasitics
     - Hold FF
   * - 0.6, 0.45, 0.2 (run 07)
     - 169 gcells
     - not recorded
     - -213 ps
     - -11.4 ps
   * - 0.6, 0.3, 0.1
     - 0 gcells
     - 198 s
     - -124.8 ps, TNS -18,404 ps
     - -7.2 ps, TNS -31.6 ps

::

    [INFO GRT-0096] Final congestion report:
    M3             1006355        338003           33.59%             0 /  0 /  0
    M5              966984        309340           31.99%             0 /  0 /  0
    Total          5292235       1235452           23.34%             0 /  0 /  0

The flow now takes these figures for the engine (``layer_adjustments`` in
``flow/backend.tcl``); the tile keeps its own.

Setup margin at the clock tree (stopped)
----------------------------------------

Setup repair with a 150 ps margin on the clock-tree database, meant to
cover the gap between placement and global-route parasitics, found 756
endpoints inside the margin and had not ended its first pass after 30
minutes on one thread. It was stopped.

Crossbar region (not taken)
---------------------------

A trial in a separate checkout held the registers of the crossbar and the
16 read issuers (5,012 instances) in a region 200 um tall in the middle of
the strip, and gave each tile's reset pin its own buffer in the channel
under the tile. It was built again from the floorplan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - With the region
   * - Global placement WNS
     - -106.5 ps
     - -35.6 ps
   * - WNS after legalization
     - +2.6 ps
     - -44.8 ps
   * - Setup SS after the tree and repair
     - +1.7 ps
     - -17.8 ps
   * - Skew over the engine's flops, SS
     - 100.4 ps
     - 80.6 ps
   * - Clock-pin slew
     - 75.1 ps
     - 111.0 ps

Held in the region, the allocator path's wires shrink, but it still has 25
gates between a read issuer's grant register and a crossbar output
register. The packed region lost 58 ps in legalization, and its global
route, with the new adjustments, was still in its ninth extra round
against overflow after 35 minutes, where the wider spread of run 07 had
routed without overflow in 198 s. The trial was stopped and the region is
not used.

Detailed route
--------------

The engine was routed again from the clock-tree database of run 07 with
the new adjustments (``flow/route.tcl``, 12 threads, ``-droute_end_iter
10``), in 8,667 s. Global route left no overflow and read -124.8 ps at SS
and -7.2 ps of hold at FF. The route report's line ``overflow 108 gcells``
came from run 07's congestion report, which the router does not rewrite
when nothing overflows; the flow now deletes it first. The detailed
router's markers after each round:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Markers
     - 36,187
     - 13,596
     - 12,832
     - 2,113
     - 674
     - 303
     - 145
     - 89
     - 59
     - 46
     - 19
   * - Minutes
     - 24.8
     - 34.3
     - 19.0
     - 14.0
     - 6.3
     - 4.0
     - 3.4
     - 2.7
     - 11.1
     - 11.5
     - 6.6

It peaked at 31.4 GB. The first round left more markers than run 07's
(30,535), most of them on M2 and M3, as the lower adjustments put more
wires on each layer; the rounds after converged. What was left::

    [INFO DRT-0199]   Number of violations = 19.
    Viol/Layer          M2     M3     V3
    CutSpcTbl            0      0      1
    Metal Spacing        0     10      0
    Short                1      7      0

Timing ECO
----------

With the routed wires extracted (OpenRCX with the kit's rules), the engine
read worse than at global route::

    setup_SS               -206.2 ps, TNS -49887.7 ps
    hold_SS                -8.6 ps, TNS -10.8 ps
    setup_FF               352.8 ps, TNS 0.0 ps
    hold_FF                -3.5 ps, TNS -13.3 ps

The failing setup paths are the crossbar's allocation paths, some 25 gates
from a read issuer's grant register through the allocator and the 16-way
record select to a crossbar output register. At global route the hold
misses ended on SRAM inputs, whose hold time is about 50 ps at every
corner, and on bank port registers.

Repair by buffering and sizing is out of reach at this size (see above), so
the ECO stage (``flow/eco.tcl``, ``make engine-eco``) changes only
threshold flavours, which share one layout, so that no wire moves. The
gates of every failing setup path go to SLVT, and those of every failing
hold path, its launching register included, to RVT, at most 3,000 paths a
round. Endpoints that still miss hold would get a delay cell and an
incremental route; none was left. Three tries of the stage failed before
this one, each fixed in the script:

* it repaired hold at FF alone and left SS at -8.6 ps; it now takes both
  corners;
* it crashed when it read one corner's hold paths after searching the
  other's, which frees them;
* a detailed route meant to clear the route's 19 markers, run after the
  extraction in the same session, started from about a million markers
  (``Completing 30% with 1018112 violations``) and was stopped. Extraction
  drops the router's patches, so the stage now extracts in a session of
  its own and routes again only for inserted delay cells. The 19 markers
  stay.

The delay-cell step was tried on the global-route database: the insertion
crashed in the placer until detailed placement had run in the session, and
stopped on EST-0104 with extracted parasitics, so it now works on
estimated ones.

::

    eco pass 1: 3002 cells to SL, setup -47.7 ps, TNS -610.3 ps
    eco pass 2: 182 cells to SL, setup 17.4 ps, TNS 0.0 ps
    eco hold pass 1: 18 cells to R, hold 7.1 ps at SS and 0.3 ps at FF

Finish and GDS
--------------

``flow/finish.tcl`` filled the rows, extracted the engine again and
streamed the GDS with the tile's GDS merged and the SRAM left as an
abstract (its kit view has no layout). The flow's own timing after it::

    setup_SS               17.4 ps, TNS 0.0 ps
    hold_SS                7.1 ps, TNS 0.0 ps
    setup_FF               352.8 ps, TNS 0.0 ps
    hold_FF                0.3 ps, TNS 0.0 ps
    clock_SS               497.0 ps, skew 106.5 ps over 8069 sinks
    clock_FF               339.8 ps, skew 88.6 ps over 8069 sinks
    clock_pin_slew         79.1 ps
    tile_clock_SS          274.5 to 297.3 ps at the pins, tile flops 427.1 to 490.6 ps

The clock figures are the flow's, over the engine's own registers at their
clock pins; the routed tree spreads 6 ps wider than the estimate of run 07
(100.4 ps). SLVT is 9.5% of the engine's cells (4,669 of 49,076) after the
ECO.

.. image:: img/sae_engine_final.png
   :width: 300

The routed engine: the tiles' GDS in the two columns, the crossbar's wiring
filling the spine between the SRAM abstracts.

Sign-off
--------

``signoff run signoff/sae_engine.toml -j 10 --record`` ran on the GDS, the
final database and the routed tile's views. A first start was stopped
after two minutes when ``structure`` listed the 34 scan lockup latches and
the register port's reserved bits, which the configuration now allows.
The whole run took 81 minutes and ended ``SIGNOFF FAIL`` (19 checks passed)::

    SIGNOFF FAIL sae_engine (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings, routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record


.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, design, structure, bench, coverage, mutants, grid,
       placement, parasitics, corners, power, macros, constrained,
       exceptions, sdc, drc, levels, goals
     - passed
     - DRC ran on 212 of the die's 1,058 windows, as the command samples
   * - slack
     - 78 of 84 items; setup passes everywhere, hold misses in shift and
       capture: -354.8 ps at SS, -210.4 ps at FF, 37 endpoints
     - the register port's inputs into the cfg_clk flops, which in these
       modes take clk through the clock mux after the root's delay chain
   * - clocks
     - 31 of 38 items; latency and skew pass. Slew 75.2 ps at TT against
       60 ps on 84 pins; port skew 324.9 ps in capture against 62.5 ps
     - slew at the spine bottom's region; the port skew has the same cause
       as the hold misses
   * - electrical
     - 232 pins over the 320 ps slew limit at SS, worst 493 ps
     - long top-level wires, with no slew repair after routing
   * - ir
     - VDD passes; VSS 4.19% against the 1.9% share
     - 26.4 mV at the clock root's delay buffers in the channel between
       ``u_tile_1`` and ``u_tile_2``, whose rails reach the grid only at the
       spine
   * - routing, lvs
     - 19 markers, 8 of them shorts; 7 shorts in LVS
     - the 19 markers that the detailed route left in the crossbar's
       middle (x 110 to 126 um, y 218 to 248 um), 10 of them M3 spacing,
       mostly to the grid
   * - gatesim
     - 0 of 24
     - assertions in the tile's RTL (``bucket_ptr``, ``acc``,
       ``xbar_in``), which the top simulates, fire at 1 ns from every
       start state, before the registered reset reaches the tiles
   * - crossings
     - 3 of 6
     - no ``[[crossing]]`` entries at the engine yet; with them (clk,
       cfg_clk and tck, resets by mode) ``--only crossings`` passes
   * - equiv, rtl
     - 5 of 6 each
     - the chains drive the tiles' scan inputs; with those held at 0 beside
       ``scan_en``, ``--only equiv`` and ``--only rtl`` pass

::

    FAIL  slack        78 of 84 items passed, 1365 s
            fail hold/shift/SS: -0.35484 ns (at least 0), reg_wdata[6] to u_regs.port_wdata[6]_reg/D; 37 of 19362 endpoints miss, by 9.981 ns in all
    FAIL  ir           1 of 2 items passed, 2677 s
            fail drop/VSS: 4.193 % (at most 1.9), 26.4 mV at delaybuf_3_clk (36.612, 225.72)
    PASS  drc          3 of 3 items passed, 3629 s

Own checks on the final netlists
--------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/shift_sim``
     - passed: a pattern through all 32 chains of the engine with the
       tiles' final netlists, 1,041 s
   * - ``scripts/mbist_sim``
     - passed: MBIST through the TAP, every one of 16 banks passing, 413 s
   * - ``scripts/xcheck``
     - passed: no control output unknown after reset, 141 s
   * - ``scripts/slvt_share.py``
     - passed: 9.5%
   * - ``scripts/chain_lengths.py``, floorplan check, ``make engine-sources``
     - passed
   * - ``scripts/flat_timing``
     - failed: see below

Flat timing (both netlists with the flow's parasitics, one sta session per
mode and corner)::

    func     SS  setup      17.4 ps  hold      17.7 ps  insertion 390.5 to 488.7 ps skew 98.2 ps over 48803 sinks  clock slew 208.2 ps (limit 60.0 ps, kit)
    func     FF  setup     334.3 ps  hold      -5.8 ps  insertion 251.2 to 331.8 ps skew 80.6 ps over 48803 sinks  clock slew 205.4 ps
    shift    SS  setup     178.7 ps  hold    -344.8 ps
    capture  SS  setup      17.4 ps  hold    -341.4 ps
    mbist    SS  setup      17.4 ps  hold      17.7 ps

The FF hold miss runs from a tile's bank write register into the engine's
bank port register (``u_tile_2/bank_wr_data[83]_reg`` to
``g_lane[5].u_bank.port_data_q[38]_reg``), which the engine's ECO saw at
+0.3 ps through the tile's view. The clock slew of 208 ps is at the input
of one leaf buffer (``clkbuf_leaf_170_clk_regs``).

Next
----

* Take the cfg_clk flops' test clock from ahead of the root's delay chain,
  so that in shift and capture they arrive with the register tree; this
  closes the hold misses and the port skew in those modes.
* Straps or a grid in the channels between the tiles, or the root's delay
  chain in the spine, for the VSS drop.
* Slew repair after routing, and a route that ends clean, in the ECO stage.
* A hold margin in the ECO for the gap between the views and flat timing.
* A reset guard on the tile's assertions, then the tile signed off again.
