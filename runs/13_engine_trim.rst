Engine repair with the grid's vias trimmed
==========================================

Run 12's repair left three open items at sign-off: 17 router markers, all
on M3 between a signal wire and a via stack of the grid, the 2 LVS shorts
among them, and 7 pins over the slew limit on three nets where the repair
had put a small buffer beside a BUFx24 driver. This run changes the repair
step for both and runs it again on the same database, run 11's ECO
database (``6_eco.odb``), with the flow of commit 747745a. Placement, clock
tree, main route and the ECO's route are run 09's and run 11's.

Slew buffers
------------

Where a pin is over the 290 ps target and its driver is a buffer already
at its largest size, the wire itself is too long. The step now moves the
loads over the target onto a buffer placed halfway from the driver to
their centre, and once the buffers are placed, upsizes any whose own wire
is too long for it. The first try of this run put the buffer at the
loads' centre. On the reset net of ``u_tile_2`` and ``u_tile_3``, whose only
load over the target was run 11's buffer at (3, 62) um, 308 um from its
BUFx24 driver, that put the new buffer beside that load, and the estimate
read 657 ps at its input. The step was stopped before its route and
changed:

::

    slew pass 1: 40 drivers upsized, 37 pins over the limit
    slew pass 6: 3 drivers upsized, 22 pins over the limit
    slew pass 1: 1 drivers upsized, 5 pins over the limit
    repair: 86 delay cells at 85 endpoints, 40 drivers upsized, 8 slew buffers, 1 upsized after, 409 nets to route

The five pins left over 290 ps by the placement estimate are on nets that
keep their routed wires, where the extraction reads them under 320 ps.

Route and trim
--------------

The repair's route of the 409 touched nets took 5,826 s at twelve threads
(run 12: 3,465 s), with a peak of 30.4 GB. Its first two rounds took 21
and 20 minutes over the whole die, and its ninth 24 minutes, in which the
markers fell from 48 to 3:

.. list-table::
   :header-rows: 1

   * - Markers after round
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
   * - Run 12
     - 3,217
     - 456
     - 321
     - 129
     - 41
     - 37
     - 22
     - 20
     - 19
     - 19
     - 17
   * - Run 13
     - 3,441
     - 558
     - 381
     - 181
     - 90
     - 83
     - 54
     - 48
     - 48
     - 3
     - 3

All three markers left are M3 spacing between a signal wire and the M3 pad
of a via stack that joins an M2 rail to an M5 strap, as were all 17 of
run 12. The engine's M2 rails meet every M5 strap of their net through such
a stack, every 1.35 um along each rail, so the spine's M3 tracks are broken
there. A new step of the flow (``STEP=trim``) removes the stack under each
marker between one signal net and one supply net on M3 or M4: the vias
from M2 to M5 and the M3 patch at that crossing. The rail keeps the stacks
at the next straps of its net, 1.35 um away. The step then runs the
router's checker in a box 2 um round each marker:

::

    trim: VSS stack at 116.130 216.540 removed
    trim: VSS stack at 109.380 239.220 removed
    trim: VDD stack at 110.922 240.030 removed
    trim: 3 stacks removed for 3 markers, 0 markers left, 0 other markers in their areas

The trim and its check were tried first on run 12's routed database. The
checker found the route's markers in the first two areas before the trim,
and none of the 17 after it in a new session. The checker keeps the copy
of the layout that it first reads, so a check after a trim in the same
session reads the old layout; the step runs the checker only after the
trim. Around one of run 12's markers the checker also reported five
markers on one net's wire end (``net10651``, M3) and one M6 corner
spacing that the router's own report did not hold; the sign-off check
leaves such checker markers at its tiles' edges out, and it did not report
them in run 12.

Swaps and finish
----------------

The swaps ran on the trimmed database's extraction, with the tile views
scaled:

::

    setup_SS               10.1 ps, TNS 0.0 ps
    hold_FF                4.6 ps, TNS 0.0 ps
    eco slew: 0 drivers to SL, 0 pins over the limit
    eco hold pass 1: 187 cells to R, hold 12.7 ps at SS and 3.7 ps at FF
    setup_SS               10.0 ps, TNS 0.0 ps
    hold_FF                3.7 ps, TNS 0.0 ps

No pin is over the slew limit in the flow's count. Setup is +10.0 ps at
SS, against +17.6 ps in run 12, as the new route laid some of the
allocator's paths longer. The shift session swapped three cells, capture
none.

.. image:: img/sae_engine_run13.png

Sign-off
--------

``signoff run signoff/sae_engine.toml -j 10 --record`` on the final GDS,
with the open list's rows for routing, LVS and slew removed before it
started (4,143 s):

::

    PASS  electrical   25 of 25 items passed, 991 s
    PASS  slack        84 of 84 items passed, 994 s
    PASS  lvs          7 of 7 items passed, 1233 s
    PASS  ir           2 of 2 items passed, 2038 s
    PASS  clocks       38 of 38 items passed, 3067 s
    PASS  drc          3 of 3 items passed, 3832 s
            note: the deck ran on 212 of the die's 1058 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 4143 s
    SIGNOFF PASS sae_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +10.0 ps at SS (func, capture and mbist) and hold +7.7 ps at FF
(shift and capture; +12.1 ps in func), IR drop 0.73% on VDD and 0.68% on
VSS, the accumulate pass 134.2 mW, clock-pin slew 42.0 ps at TT. The
router's checker, run afresh by the routing check with every wire, finds
no marker, and the trace finds no open or short. The verdict is on this
layout, which stages of runs 09, 11 and 13 built in turn; ``make signoff``
from an empty ``build/`` would run today's ECO cells step, which has
changed since run 11, so it would not give this layout exactly.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 12
     - Run 13
   * - Verdict
     - ``SIGNOFF FAIL``, 25 passed
     - ``SIGNOFF PASS``, 29 passed
   * - Router markers (routing shorts)
     - 17 (4)
     - 0 (0)
   * - LVS shorts
     - 2
     - 0
   * - Pins over 320 ps at SS, worst
     - 7, 482.4 ps
     - 0
   * - Setup at SS, hold at FF
     - +17.6 ps, +7.7 ps
     - +10.0 ps, +7.7 ps
   * - IR drop, VDD and VSS
     - 0.73%, 0.68%
     - 0.73%, 0.68%

Project checks
--------------

Flat timing over both netlists and their parasitics, each mode and
corner:

::

    func     SS  setup 10.0 ps  hold  9.6 ps  insertion 415.8 to 505.6 ps skew 89.7 ps over 48803 sinks  clock slew 127.1 ps  FAIL: clock slew 127.1 ps over 60.0 ps
    func     FF  setup 322.8 ps  hold -4.9 ps  41 endpoints  clock slew 121.2 ps  FAIL
    shift    FF  setup 629.9 ps  hold -4.6 ps  35 endpoints  FAIL: hold slack -4.6 ps
    capture  FF  setup 323.0 ps  hold -5.2 ps  44 endpoints  FAIL: hold slack -5.2 ps

The worst hold paths are run 12's, from ``upd_value`` through an input
buffer into ``u_tile_4``'s update registers, which the repair did not
touch. Sign-off times the worst of them at +12.1 ps through the tile's
view. On run 12's layout, where the two read +11.2 ps and -5.3 ps, 8.5 ps
of the difference is the port reference:
the SDC takes the input delay at the mean clock arrival of the registers
that the session sees, a spine register at 274.5 ps at FF with the views
and a tile register at 266.0 ps in the flat netlist. The other 9 to 10 ps
is the view's hold requirement at the tile pin, 59.2 ps, where the flat
netlist's paths give 69.2 ps: the view carries no OCV derate on the tile's
121 ps of internal clock path and 60 ps of internal data path. The flow's
scale of the views' early arcs (0.88) acts on delay arcs and leaves this
check arc as it is.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Shift simulation, 32 chains of the engine, zero-delay cells
     - passed (1,260 s); the tile's 4 chains also with its routed cell
       delays at SS and FF
   * - MBIST through the TAP
     - passed: 16 banks pass, each of the 14 fault classes reported at
       its bank and address; 150,033 clk cycles, 187.5 us at 800 MHz
   * - Four-state check
     - passed (133 s)
   * - Chain lengths
     - 1,525 to 1,526 flops, passed
   * - SLVT share
     - engine 8.9% (4,419 of 49,897), tile 2.6%, passed
   * - Floorplan check, engine sources
     - passed


Clock tree at the clock tree stage
----------------------------------

Flat timing's clock-slew check reads every pin of the trees at SS and FF
against 60 ps. On run 12's layout, 192 of the engine's 9,523 tree pins
are over at SS: the inputs of leaf buffers up to 100 um from their
fifth-level BUFx12f drivers, the ten loads of the clock port's net
(94 ps, behind the SDC's BUFx4 driving cell), and the TAP's clock gate
(``u_tap.c2706_``, 111 ps). Five variants of the tree were built from
run 09's placement at one thread each while the route ran, and measured
with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Pins over 60 ps
     - Worst, ps
     - Skew at SS, ps
   * - Run 09's tree
     - 201
     - 115.6
     - 77.1
   * - ``set_max_transition 60 -clock_path`` before the builder
     - 202
     - 116.0
     - 77.1
   * - ``repair_clock_nets -max_wire_length 50`` after the builder
     - 100
     - 110.6
     - 144.9
   * - ``-distance_between_buffers 40``
     - 148
     - 110.6
     - 79.0
   * - the same with ``-tree_buf BUFx24_ASAP7_75t_L``
     - 146
     - 110.6
     - not read
   * - ``-distance_between_buffers 40``, clusters within 20 um
     - 188
     - 128.5
     - not read

``-distance_between_buffers 20`` stopped with an error in the step that
hangs the SRAMs on the tree, and ``-branching_point_buffers_distance 20``
or ``-sink_clustering_levels 2`` beside a distance of 40 um did not help.
The wire-length repair halves the count but is not balanced afterwards.
None of these is in the flow. The next tree needs a buffer at the clock
port, a buffer after the TAP's clock gate, and the level-five nets split
before the tree is balanced.

The hand-off set was built again from this layout (54 files), and
``make handoff-trial`` read the same worst setup and hold as sign-off in
every mode at SS and FF at both levels (within 0.005 ps), and found the
GDS and LEF in agreement.

Stage times
-----------

The stages after the ECO ran in sequence at the flow's pinned thread
counts, with the project's checks beside sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Repair cells (second try, beside two clock-tree trials)
     - 237 s
   * - Repair route, 409 nets, 12 threads
     - 5,858 s
   * - Trim and its check
     - 28 s
   * - Extraction
     - 47 s
   * - Swaps, then the shift and capture sessions
     - 267 s
   * - Finish (fill, extraction, GDS, picture)
     - 458 s
   * - Timing views, three corners side by side
     - 87 s
   * - ``signoff run`` with flat timing, simulations and small checks beside it
     - 4,161 s
   * - Whole chain
     - 11,143 s

Not run
-------

``make signoff`` from an empty ``build/`` was not run, and no release
build was made.
