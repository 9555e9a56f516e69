Release build of release 1.0
============================

The release build is one ``make -k -j4 signoff SIGNOFF_FLAGS=--release``
and one ``make handoff`` from an empty ``build/`` on a clean checkout of
commit 918a9cb. Its stages add up to about 9.2 hours, longer than a
working session on this machine, so it runs in parts: make is started
again on the same folder and goes on from the first target that is not
built. The thread count of every stage is pinned in the Makefile, so a
part that starts again repeats the stage that was stopped.

First part
----------

The build was first started on commit cb5f094 with
``SIGNOFF_FLAGS="--release --record"``. The tile's sign-off stopped at
once:

::

    signoff run signoff/sae_tile.toml -j 8 --release --record --out build/signoff/sae_tile
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 918a9cb passes ``--release`` alone and changes nothing else but the
Makefile's comment and the README. The checkout was moved to it and make
started again during the engine's clock-tree stage, which ran again from
its start. The first part was stopped at the start of the ECO's route,
which could not have ended within the working session, so the next part
starts there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Tile synthesis to clock tree (engine synthesis beside it)
     - 7 min
   * - Tile route, 8 threads
     - 4,437 s
   * - Tile finish and timing views
     - 3 min
   * - Engine floorplan, grid, placement
     - 15 min
   * - Engine clock tree, 8 threads (after the restart)
     - 818 s
   * - Tile sign-off with the release bars, beside the engine's clock tree
     - 15 min
   * - Engine main route, 12 threads
     - 6,747 s
   * - Engine extraction, scan-mode hold lists, ECO cells
     - 5 min

The tile
--------

The tile's netlist, abstract and three timing views come out byte for
byte the same as those of the signed-off tile (run 06). Its sign-off with
the release bars passed, and its figures agree with ``runs/signoff.csv``:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sae_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup is +44.6 ps at SS and hold +4.7 ps at FF in every mode, as in run
06. The lock check has nothing to compare with in a checkout outside the
project's folder.

The engine
----------

The engine does not repeat run 09's layout exactly. Its placement,
written out as DEF, differs from run 09's in the orientation of three
cells (two flops of lane 9's bank port and one repair buffer), which the
mirroring step after legalization set the other way:

::

    <     - g_lane\[9\].u_bank.port_data_q\[11\]_reg SDFHx1_ASAP7_75t_L + PLACED ( 127062 62640 ) FN ;
    >     - g_lane\[9\].u_bank.port_data_q\[11\]_reg SDFHx1_ASAP7_75t_L + PLACED ( 127062 62640 ) N ;
    <     - wire15849 BUFx4f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 152658 119070 ) FS ;
    >     - wire15849 BUFx4f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 152658 119070 ) S ;

The clock-tree stage then ends with one instance fewer (65,940 against
65,941), and the tiles' clock pins at FF reach 171.4 ps against 171.3 ps.
The flow's code for these stages is unchanged since run 09. The
clock-tree stage was also run a second time from the release build's own
placement, at the same 8 threads. It flipped three other cells
(``u_tap.c3276_``, ``u_tile_7_clock_7`` and ``wire15849``) and moved the
tiles' clock pins at FF by 0.1 ps, so the stage does not repeat from one
run to the next at 8 threads, and the pinned thread counts alone do not
make the engine's rebuild exact. (This record first named the mirroring
step, ``optimize_mirroring``, as the step that does not repeat; run 20
found that step repeats on its own, and that the placement and clock-tree
stages repeat at 1 thread.) The
release engine is therefore a layout of its own, and its figures will come
from this build, not from run 14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09's main route and run 11's ECO
     - Release build
   * - Main route time
     - 7,707 s
     - 6,747 s
   * - Router markers after ten rounds
     - 79
     - 71
   * - Setup at SS on the main route's extraction
     - -185.1 ps
     - -177.8 ps
   * - Hold at FF on the main route's extraction
     - -14.6 ps
     - -26.6 ps
   * - ECO cells step
     - 2,534 setup swaps, 1,274 hold swaps, 359 hold cells at 297 endpoints
     - 2,469 setup swaps, 1,525 hold swaps, 652 hold cells at 504 endpoints

Tile route and thread count
---------------------------

While the first part was stopped, the tile's route was run again from the
release build's clock-tree database at 14 threads instead of the 8 that
the Makefile pins. It took 2,757 s against 4,437 s, and its database,
written out as DEF, is byte for byte the same as the 8-thread route's, so
this router's result does not depend on its thread count here. The
Makefile keeps 8 threads for the release build.

Second part
-----------

The second part started make again on the same folder at 00:35 on
2026-12-28, from the ECO's route. The tile's sign-off, a phony target, ran
again beside it with the same result (``SIGNOFF PASS sae_tile``, 27
passed, record 17 of 17).

The ECO's route of the cells step's changes took 6,988 s at twelve
threads, with a peak of 30.7 GB, and ended with 14 markers, as run 10's
did:

.. list-table::
   :header-rows: 1

   * - Detailed route, markers after round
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
   * - Run 11, the ECO's route
     - 36,483
     - 13,149
     - 12,587
     - 2,337
     -
     - 457
     -
     -
     -
     -
     - 60
   * - Release build, the ECO's route
     - 37,003
     - 13,778
     - 12,745
     - 2,117
     - 626
     - 226
     - 104
     - 65
     - 42
     - 40
     - 14

The flavour swaps on the new extraction, then a session for each scan
mode:

::

    routed_setup_SS               -62.9 ps, TNS -686.0 ps
    routed_hold_FF                -5.3 ps, TNS -6.0 ps
    setup_SS               5.5 ps, TNS 0.0 ps
    hold_FF                -5.8 ps, TNS -5.8 ps
    setup_swaps            228 to SL
    hold_swaps             369 to R
    slew_swaps             7 to SL
    slew_left              27 pins over the limit

The repair step on the routed database then took the marked nets and the
last hold misses:

::

    marker_nets_ripped     17 of 19
    clock_slew_before      189 of 9002 tree inputs over 60 ps, worst 125.8 ps, extracted
    clock_split            0 buffers, 0 drivers upsized, 0 routed nets changed
    hold_cells             94 at 94 endpoints
    hold_tile_inputs       91
    slew_upsized           46
    slew_buffers           10
    slew_left              4 pins over 290 ps, estimated from placement
    nets_to_route          448

The repair's route stopped 12 minutes in, during its first round, and make
ended the second part at 03:00 with the flow's error:

::

    Completing 60% with 2331 violations.
    [ERROR DRT-1231] Pin g_lane\[14\].u_rd_issue.entry_q\[28\]_reg/SE does not have access point
    Error: eco.tcl, 873 DRT-1231
    make: *** [Makefile:216: build/sae_engine/6_repair_routed.odb] Error 1

The pin is a scan flop's enable on ``net16009``, a branch of ``scan_en``
with 78 pins that the repair did not touch. Commit e214012 adds a step
(``flow/pin_access.tcl``) that reads the pins named so in the route's log
and takes the wires of their nets off the repair's database, and the
Makefile runs the route again after it, three times at most. The step
fails on a log that names no such pin:

::

    Error: pin_access.tcl, 26 pin_access: /tmp/bad.log names no pin without an access point

The checkout was moved to commit e214012, which differs from 918a9cb in
this step, the tile route's thread count (14 instead of 8, which gives the
same database, see above) and the run records. The step was run once by
hand on the stopped route's log, as the Makefile runs it after a stop, and
make was started again at 03:11 (the third part):

::

    pin_access: g_lane\[14\].u_rd_issue.entry_q\[28\]_reg/SE on net net16009, 78 pins
    pin_access: wires of 1 nets taken off 6_repair_cells.odb: net16009

The route under make stopped again 25 minutes in, on another scan
flop's SE pin, of another scan-enable branch:

::

    Completing 80% with 3087 violations.
    [ERROR DRT-1231] Pin g_tile\[0\].u_link.tile_count\[6\]_reg/SE does not have access point

The first pin's flop had no new cell beside it, and the second's net
still had its wires when the route began, so the cause is not a cell of
the repair. As both stops fell on SE pins, commit 9ce1cbb makes the step
take the wires of every scan-enable branch off once the route names an SE
pin (136 nets with 8,347 pins, 135 of them with wires), and the checkout
was moved to it while the route ran. Make's loop ran it after the second
stop:

::

    pin_access: g_tile\[0\].u_link.tile_count\[6\]_reg/SE on net net16105, 53 pins
    pin_access: wires of 134 more scan-enable branches taken off
    pin_access: wires of 135 nets taken off 6_repair_cells.odb

The next attempt passed its first round and stopped 50 minutes in, in
its second, on a data pin of a net with two pins that neither the repair
nor the step had touched:

::

    [ERROR DRT-1231] Pin g_lane\[0\].u_rd_issue.entry_q\[106\]_reg/D does not have access point
    pin_access: g_lane\[0\].u_rd_issue.entry_q\[106\]_reg/D on net g_lane\[0\].u_rd_issue.entry_next\[106\], 2 pins

So the stops are not tied to the scan-enable branches. The reading here,
not proven, is that the router meets a pin without an access point when it
rips up a kept net to mend a marker, on whatever net that is. The ECO's
route, which takes every wire off and routes the whole database again, has
not stopped so in any run, and the sign-off command's closing notes
(``signoff help closing``) report a route with every wire taken off and
the guides kept as clean. The third attempt was stopped by hand at 04:34,
and commit c9810fe gives the repair's route that start: a step (``flow/unwire.tcl``) takes every signal
wire off the repair's database and keeps the guides, and the pin-access
loop stays behind it. The step fails on a database with a net
that has no guides, as it did on the clock-tree stage's database::

    Error: unwire.tcl, 31 unwire: 52977 nets of two pins or more have no guides in 5_cts.odb

``flow/eco.tcl``'s comment on the repair route, that the router holds the
kept wires, no longer holds; the file was left as it is, since a change to
it would make make build the ECO's stages again.

::

    unwire: wires of 53204 nets taken off 6_repair_cells.odb, guides kept

Make was started again on commit c9810fe at 04:34 (the fourth part). The
repair's database that it starts from is the repair step's, less the
wires that the pin-access steps took off, which the new step takes off
too, so the route starts as it would in a build of that commit.

The fourth part's route was still in its first round when the machine
that ran it was shut down, and the build folder was lost with it. The
release build therefore starts again from an empty ``build/`` on a new
machine of the same kind.

Fifth part, from an empty build/
--------------------------------

Commit 8ebd213 gives the engine's legalization and clock-tree stages one
thread, where two runs from one database give the same result byte for
byte (run 20), so that this build can be repeated exactly; it costs about
9 minutes. Make was started on a clean checkout of that commit at 04:52
on 2026-12-28 with ``make -k -j4 signoff SIGNOFF_FLAGS=--release``.

This machine routes faster than the one before it. The stages so far:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Tile synthesis to clock tree (engine synthesis beside it)
     - 6 min
   * - Tile route, 14 threads
     - 1,887 s
   * - Tile finish and timing views
     - 3 min
   * - Engine floorplan, grid and global placement, 8 threads
     - 11 min
   * - Engine legalization, 1 thread
     - 239 s
   * - Engine clock tree, 1 thread
     - 905 s
   * - Tile sign-off with the release bars, beside the engine's placement
     - 12 min
   * - Engine main route, 12 threads
     - 5,677 s
   * - Engine extraction, scan-mode hold lists, ECO cells
     - 5 min

The tile passes again with the release bars and agrees with the record:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sae_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

At one thread the engine's clock-tree stage ends with 65,941 instances,
as run 09's did (65,940 in the first part at 8 threads). The main route
ends with 19 markers after ten rounds, against 71 in the first part, and
the ECO cells step reads:

::

    routed_setup_SS        -176.9 ps, TNS -35449.7 ps
    routed_hold_FF         -25.3 ps, TNS -533.1 ps
    setup_swaps            2441 to SL
    hold_swaps             1406 to R
    hold_cells             500 at 415 endpoints
    slew_upsized           194
    slew_buffers           44, 25 beside their drivers

The ECO's route took 4,644 s and ended with 34 markers (after rounds 0 to
10: 36,997, 13,138, 12,549, 2,449, 1,072, 443, 276, 138, 77, 50, 34). The
swaps on its extraction, then the scan modes and the repair step:

::

    routed_setup_SS        -37.6 ps, TNS -314.6 ps
    routed_hold_FF         -0.6 ps, TNS -0.6 ps
    setup_SS               9.5 ps, TNS 0.0 ps
    hold_FF                -1.6 ps, TNS -1.6 ps
    setup_swaps            203 to SL
    hold_swaps             561 to R
    slew_left              24 pins over the limit
    shift: hold_swaps      8 to R
    capture: hold_swaps    0 to R

    marker_nets_ripped     29 of 32
    clock_slew_before      190 of 9002 tree inputs over 60 ps, worst 124.5 ps, extracted
    hold_cells             92 at 92 endpoints
    hold_tile_inputs       62
    slew_upsized           36
    slew_buffers           8
    nets_to_route          449
    unwire: wires of 53173 nets taken off 6_repair_cells.odb, guides kept

The repair's route started at 09:07 with every wire taken off and was in
its tenth and last round at 10:45, with 2,687 markers after its third. The part
ends there, at the end of the working session, and the next part starts
with that route again. The engine's sign-off, its own checks and the
hand-off follow it.

Sixth part, on the mended RTL
-----------------------------

The fifth part's folder was lost with its machine. Before the build was
started again, the tile's RTL changed for Requirement 2 (run 23), so the
release build now starts from an empty ``build/`` on commit 2c7aea7. Two
earlier starts on the mended RTL were stopped once their tile had shown a
fault: commit 5805d1d at the tile's route (setup -7.2 ps at SS at global
route after the repair), and commit 028b20d after the tile's sign-off
(94 slew pins and a die over the outline), both recorded in run 23.

The start on commit 2c7aea7 at 20:41 ran the tile to its finish in
about 35 minutes, its route in 1,419 s at 14 threads. Make's own sign-off of
the tile was stopped for a run with ``--record``, since the tile's figures
had moved (runs/signoff.csv, commit 84059e2), and the run with the release
bars then passed: ``SIGNOFF PASS sae_tile``, 27 passed, record 17 of 17.
Make's ``engine-sources`` check failed, since the smaller tile moved the
engine's bump straps, and the engine configuration's feed points were
written again from the build's grid (commit 3ef16a7); the check runs again
at the end of the build. The engine's main route started at 21:38.

The engine of commit 2c7aea7 reached its finish at 01:15, about four hours
after its floorplan: main route 1.1 hours, the ECO's route 1.2 hours, the
repair's route 1.0 hour. The repair's route left 30 markers, the trim
removed 20 grid stacks and left 10 signal-to-signal markers in the
crossbar's middle, and the swaps left one channel net's load at 343.2 ps
against 320 ps. The engine's sign-off was under way when the session ended;
of the checks that finished, lvs failed on two shorts (net11359 to net8632
to net9908, net10549 to net15724) and electrical on that pin, and the rest
passed, setup +6.3 ps at SS and hold +5.8 ps at FF among them. Flat timing
failed on clock-tree slew alone (137.6 ps at SS). The RTL then changed
again (run 24), and the build started afresh there.
