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

The engine's flops spread over 100 ps at the slow corner, against 63 ps on
the earlier placement of run 05. Clusters of 20 sinks within 20 um, tried to
bring the slew down, gave 122 ps of skew and 273 ps of slew before repair,
so clusters stay at 30 within 30 um. 4,852 hold cells were added, nearly all
on scan links.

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

Setup repair over all 628 endpoints ran for over 20 minutes without ending
its first pass and was stopped. The route now mends the worst paths only
(``-repair_tns 0``) and the detailed router stops after five rounds.

@@RESULT@@
