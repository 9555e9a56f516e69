Engine to GDS
=============

The engine was placed again on the routed tile's abstract and views (``make
THREADS=8 engine-place``, setup +2.6 ps at placement), given its clock tree
(``flow/cts.tcl``, as in run 05, trial C) and routed on M1 to M7
(``flow/route.tcl``) at 14 threads.

Clock tree
----------

The tree was built on the routed tile's views. The flow's estimate from
placement parasitics, after timing repair and legalization::

    clock_SS               504.0 ps, skew 100.4 ps over 8069 sinks
    clock_FF               343.0 ps, skew 86.0 ps over 8069 sinks
    clock_pin_slew         75.1 ps
    tile_clock_SS          273.0 to 279.0 ps at the pins, tile flops 425.6 to 472.4 ps
    setup_SS               1.7 ps, TNS 0.0 ps
    hold_FF                10.6 ps, TNS 0.0 ps

Before repair the engine's flops spread over 105.5 ps at the slow corner,
against 62.8 ps on the placement of run 05. Clusters of 20 sinks within
20 um, tried first to bring the clock-pin slew down, gave 122.0 ps of skew
and 272.6 ps of slew before repair, so clusters stay at 30 within 30 um.
Hold repair added 4,644 cells for 5,202 failing endpoints, nearly all on
scan links.

Global route
------------

Ten rounds of rip-up left 169 gcells over capacity, about a third of them on
three nets that reach the bottom edges of the tiles (the ``rst_n`` buffer
tree) and cross a tile's obstruction, the rest in the crossbar at the
spine's centre::

    Total          4590988       1298605           28.29%             8 /  8 / 169

A first route with fifty rounds had reached round 30 after an hour with
overflow left, and was stopped. The engine now goes on after ten rounds.

With global-route parasitics the crossbar's allocator paths fail by up to
213 ps at the slow corner (628 endpoints), against +1.7 ps with placement
parasitics. The worst path after two rounds, from a read issuer's grant to a
crossbar output register, runs through x1 gates that drive long wires::

    5   18.0  205.1  123.5  806.0 v _34274_/Y (AO21x1_ASAP7_75t_R)
    4    8.1  170.4  154.6  960.6 ^ _38723_/Y (NAND2x1_ASAP7_75t_R)
    ...
    1   12.3  190.7  100.6 1680.4 ^ _40526_/Y (OR3x1_ASAP7_75t_R)
                                    -97.8   slack (VIOLATED)

Repair at global route runs single-threaded in this OpenROAD. Setup repair
over all 628 endpoints ran for over 20 minutes without ending its first
pass, and so did a second try on the worst path alone (``-repair_tns 0``,
12 minutes); hold repair then sat 10 minutes on the five endpoints that
missed hold (-11.4 ps at FF). Each was stopped. The route now writes a
checkpoint after global route (``6_1_groute.odb``), and at the engine goes
from it to detailed routing without repair; ``FROM_GROUTE=1`` starts a run
again from that checkpoint, as this one did. The detailed router stops
after five rounds at the engine, and what is left goes to repair on the
routed database.

Detailed route
--------------

The detailed route was started from the checkpoint (``FROM_GROUTE=1``, 14
threads). Its first round took 27.5 minutes and 29 GB at its peak::

    [INFO DRT-0199]   Number of violations = 30535.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    543      0    917      0    247      0    153      0
    EOL                  0      0    928      0    282      0    392      0     93      0     34      0     19
    Metal Spacing      233      0    387      0   3092      0    623      0    365      0     88      0     36
    Recheck              2      0   2845      0   2378      0   1350      0    602      0    158      0     31
    Short                0      1    978     40    773     52    945     96   1462     24    364     17    118
    eolKeepOut           0      0   6024      0    933      0   1957      0    615      0    266      0     72
    Total wire length = 751158 um.

The second round, which ran beside a CI run, took 35.5 minutes and 32 GB at
its peak and brought the markers down to 8,401::

    [INFO DRT-0199]   Number of violations = 8401.

The route was in its third round when this pass ended, so the engine has no
routed database, GDS or sign-off run yet. For comparison, the tile's
first round left 7,720 violations and reached none in its fifth.

Open after this run, and the next steps they point to:

* the crossbar allocator paths, 213 ps short with global-route parasitics:
  keep the allocator and its read issuers compact by placement, or add a
  register stage on the grant (an RTL change, with this run as its reason);
* the ``rst_n`` buffer tree into the tiles' bottom edges, which global route
  takes over the tiles: one driver for each tile in the channel below it;
* the engine's flops 100.4 ps apart at SS before routing, against 63 ps on
  the placement of run 05;
* repair at global route, which runs single-threaded: reach global route
  with margin, and repair on the routed database.

Not run on the engine: detailed routing to the end, finishing and GDS,
sign-off, flat timing, the scan shift and MBIST through the TAP on its final
netlist, and its views for the chip.
