Engine repair on the routed database
====================================

Run 11 ended with the router's 60 markers in the crossbar's middle, 19 pins
over the slew limit at SS and flat timing's hold 8.9 ps short at FF on
tile-to-bank paths. Each of these needs cells or wires changed after the
route, and each full route of the engine costs about two hours. This run
adds a repair step that changes the routed database in place and routes
only what it touched. It starts from run 11's ECO database
(``6_eco.odb``, made by the flow at commit 69ec81a); placement, clock tree,
main route and the ECO's route are run 09's and run 11's. The repair, its
route, the swaps and the finish ran with the flow of commit 1f0548e.

The repair step
---------------

One session reads the ECO's database with its extraction and:

- takes the wires off the nets in the ECO route's markers (40 of the 42
  nets named there; the other two are the supply nets),
- upsizes the drivers of pins over 290 ps, one size a pass, and puts a
  buffer beside each driver whose net is still over,
- scales the tile views' early arcs by 0.88 and puts delay cells in front
  of every endpoint under 5 ps of hold,
- legalizes, and lets incremental global routing take the wires off every
  net whose pins moved and guide it again.

The scale comes from run 11. A tile view holds one arc for each pin, from
the late path, and the engine times hold with it too: the view gives
171 ps from the tile's clock pin to ``bank_wr_data[62]`` where the flat
netlist gives 153 ps at FF. With the scale, hold at FF reads -12.0 ps on
run 11's layout where the unscaled views read +1.0 ps, close to flat
timing's -8.9 ps. Every ECO hold session now applies it.

::

    repair: 42 nets in the route's markers, 40 taken off
    repair slew pass 1: 40 drivers upsized, 37 pins over 290 ps
    repair slew pass 6: 3 drivers upsized, 22 pins over 290 ps
    repair: 86 delay cells at 85 endpoints, 40 drivers upsized, 8 slew buffers, 412 nets to route

The step took 57 s. Every one of the 412 nets without wires had its guides
in the database when it was read again.

Route of the touched nets
-------------------------

The router reads the wires of every other net and holds them in its first
rounds, in which it routes only the nets without wires, and then repairs
its markers as usual. Run 10's route of the changed nets had cleared the
guides of every other net, and the router wrote those nets back without
their wires; here every net keeps its guides. The route took 3,465 s at
twelve threads (a full route of the engine takes about 7,000 s), with a
peak of 30.6 GB. Its first two rounds took 18 minutes each over the whole
die and the rest one to four minutes each:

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
   * - Run 12, the repair's route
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

The 17 markers left are 13 M3 spacing markers and 4 shorts, all on M3
between x 101 and 124 um and y 218 and 289 um, and every one is between a
signal wire and VDD or VSS. The engine's grid has no M3 stripes, but its
M2 rails meet every M5 strap (1.35 um pitch, twice the tile's density)
through a stack of vias with an M3 and an M4 pad at each crossing, so the
spine's M3 and M4 tracks are broken every 1.35 um along every rail. The
crossbar's middle is where the most wires cross them, and the markers of
runs 07 to 11 lie in the same window. The IR drop leaves room to thin these
connections there: 0.74% against the level's 1.9% share in run 11.

A second route of the 16 signal nets in these markers was tried on the
routed database. Its rounds read 647, 152, 85, 47 and 47 markers, and its
sixth round had run 20 minutes at 24 markers when it was stopped for time
after an hour. It is not in the flow.

Swaps and finish
----------------

The swaps ran again on the new extraction, with the tile views scaled:

::

    setup_SS               -0.2 ps, TNS -0.2 ps
    hold_FF                4.6 ps, TNS 0.0 ps
    eco slew: 0 drivers to SL, 7 pins over the limit
    eco pass 1: 6 cells to SL, setup 17.6 ps, TNS 0.0 ps
    eco hold pass 1: 191 cells to R, hold 12.7 ps at SS and 3.7 ps at FF
    setup_SS               17.6 ps, TNS 0.0 ps
    hold_FF                3.7 ps, TNS 0.0 ps

The scan modes' sessions swapped three more cells in shift and none in
capture. Seven pins stay over 320 ps in the flow's count, five of them
worse than before the repair: three of the eight slew buffers stand beside
BUFx24 drivers of long nets and now drive those nets themselves, so their
loads read up to 482 ps (``eco_slew_120836/A``). The step has since been
changed so that the loads of a net whose driver is already the largest
buffer go to a buffer placed among them (commit 564210d); on run 11's
database that leaves 7 of the 22 pins over 290 ps as estimated from
placement. Its route of the 409 touched nets was started at the end of
this session and stopped for time after its eighth round, at 75 markers
(3,224, 451, 316, 134, 109, 80, 75, 75), where run 12's route had 19; its
slew on the routed wires was not read.

.. image:: img/sae_engine_run12.png

Sign-off
--------

``signoff run signoff/sae_engine.toml -j 10 --record`` on the final GDS
(4,733 s):

::

    OPEN  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to _13961_ to net15595, VSS to net8368 to net8674
    OPEN  electrical   13 of 25 items passed
            fail slew/func/SS: 7 pins over; worst eco_slew_120836/A 0.4824 ns (at most 0.32), _33981_/A1 0.4127 ns (at most 0.32)
    PASS  slack        84 of 84 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       38 of 38 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/rule/*: nothing fails under the pending row sae_engine:drc:rule/*: remove the row
    OPEN  routing      4 of 7 items passed
            fail rules/Metal_Spacing/M3: 13 in violations.txt: VDD and _15530_ at 110.869 240.030 um, ...
            fail rules/Short/M3: 4 in violations.txt: VDD and _13961_ at 101.429 226.530 um, ...
    SIGNOFF FAIL sae_engine (not signed off): 25 passed; failed: drc; open: routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

DRC fails only on the open list's row for it: the deck finds no marker in
the rules that it judges on the 212 windows that it samples, and the row is
removed. Setup is +17.6 ps at SS and hold +7.7 ps at FF (shift and capture;
+11.2 ps in func), IR drop 0.73% on VDD and 0.68% on VSS, the accumulate
pass 134.2 mW. Crossings, equivalence, gate simulation, the testbench on
the netlists and the constraints checks pass. The electrical check's seven
pins are the loads of the three weakened nets, at every corner.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 11
     - Run 12
   * - Checks passed
     - 24
     - 25
   * - Router markers (routing shorts)
     - 60 (11)
     - 17 (4)
   * - LVS shorts
     - 7
     - 2
   * - DRC markers judged
     - 6
     - 0
   * - Pins over 320 ps at SS, worst
     - 19, 365.8 ps
     - 7, 482.4 ps
   * - Setup at SS, hold at FF
     - +10.3 ps, +1.0 ps
     - +17.6 ps, +7.7 ps

Project checks
--------------

Flat timing over both netlists and their parasitics, each mode and
corner:

::

    func     SS  setup 17.6 ps  hold  9.6 ps  insertion 415.8 to 505.6 ps skew 89.8 ps over 48803 sinks  clock slew 127.1 ps  FAIL: clock slew 127.1 ps over 60.0 ps
    func     FF  setup 321.9 ps  hold -5.3 ps  46 endpoints  insertion 263.8 to 329.0 ps skew 65.2 ps  clock slew 121.2 ps  FAIL
    shift    FF  setup 630.0 ps  hold -4.6 ps  35 endpoints  FAIL: hold slack -4.6 ps
    capture  FF  setup 321.6 ps  hold -5.0 ps  43 endpoints  FAIL: hold slack -5.0 ps

The tile-to-bank misses of run 11 are gone. The worst five hold paths now
run from ``upd_value`` through an input buffer into ``u_tile_4``'s update
registers, for example ``upd_value[294]`` to
``u_tile_4/g_lane[1].u_lane.u_upd_in.in_value[6]_reg`` at -5.3 ps. Flat
timing launches these inputs at the clock arrival of its reference
register, and ``u_tile_4``'s flops take the clock 66 ps later; the flow's
sessions and sign-off time the same ports from the SDC's own reference
and pass. The other misses were not listed, as the script reports the five
worst paths of each check. The clock-tree slew is unchanged, as the tree
is run 09's.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Shift simulation, 32 chains of the engine, zero-delay cells
     - passed (1,326 s); the tile's 4 chains also with its routed cell
       delays at SS and FF
   * - MBIST through the TAP
     - passed: 16 banks pass, each of the 14 fault classes reported at
       its bank and address; 150,033 clk cycles, 187.5 us at 800 MHz
   * - Four-state check
     - passed (162 s)
   * - Chain lengths
     - 1,525 to 1,526 flops, passed
   * - SLVT share
     - engine 8.9% (4,425 of 49,897), tile 2.6%, passed
   * - Floorplan check, engine sources
     - passed

The hand-off set was built again from this layout (54 files), and
``make handoff-trial`` read the same worst setup and hold as sign-off in
every mode at SS and FF at both levels, and found the GDS and LEF in
agreement.

Not run
-------

``make signoff`` from an empty ``build/`` was not run, and no release
build was made. The repair's second route was stopped, and the slew fix
of commit 564210d was routed only in part. For the next run:

- The grid's via stacks in the crossbar's middle, where the M3 markers
  of every engine route stand: fewer M2-to-M5 connections there, judged
  by IR drop at the grid stage and by the route.
- The repair step with commit 564210d's slew fix, on the same database.
- The ECO's own route as an incremental route of the cells step's
  changes, which would save about an hour of the rebuild.
