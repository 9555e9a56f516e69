Engine repair with the clock split limited to nets over 55 ps
=============================================================

Run 15's split of every clock net with a load over 45 ps moved the root's
nets, which were under the limit, and the route ended with 98 markers
beside the clock root. This run takes only nets with a load over 55 ps,
5 ps under the kit's 60 ps, and still moves their loads over 45 ps onto
the new buffers (commit 59f919e, with three passes). It runs the repair
step again on run 11's ECO database, started while run 15's trim step
ran.

Repair
------

::

    repair: clock slew 185 of 9002 tree inputs over 60 ps, worst 127.1 ps, extracted
    clock split pass 1: 29 nets over 55 ps, 105 buffers, 1 drivers upsized
    clock split pass 2: 2 nets over 55 ps, 109 buffers, 1 drivers upsized
    repair: clock split 109 buffers, 1 drivers upsized, 28 routed nets changed; 0 of 9111 tree inputs over 60 ps, worst 54.6 ps, changed nets estimated
    repair: 217 hold endpoints, 79 of them tile inputs under the tile margin alone, 0 short of setup slack
    repair: 218 delay cells at 217 endpoints, 40 drivers upsized, 8 slew buffers, 1 upsized after, 1504 nets to route

``clknet_0_clk`` and the other nets under 55 ps keep their wires. The
flow's clock figures after the split, with the split nets estimated, read
90.9 ps of skew over the engine's 8,069 sinks at SS (run 15: 107.2 ps;
run 14's final layout: 105.6 ps), and the tiles' clock pins at 262.2 to
300.9 ps.

Route
-----

The route of the 1,504 touched nets took 6,487 s at twelve threads (run
15's ran without other work beside it; this one had run 15's later stages, a
check of the repair step and a CI run beside it for part of the time). It ended with 2
markers, both M3 spacing between a signal wire and a grid via stack, as
in runs 13 and 14:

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
   * - Run 14
     - 3,467
     - 565
     - 329
     - 151
     - 110
     - 77
     - 59
     - 56
     - 56
     - 1
     - 1
   * - Run 15
     - 12,092
     - 2,132
     - 1,638
     - 751
     - 486
     - 289
     - 224
     - 212
     - 178
     - 140
     - 98
   * - Run 16
     - 10,452
     - 1,555
     - 1,151
     - 386
     - 167
     - 69
     - 60
     - 59
     - 59
     - 2
     - 2

So leaving the root's nets alone took the route from 98 markers to 2.

The trim step removed the two grid via stacks and left no marker:

::

    trim: 2 stacks removed for 2 markers, 0 markers left, 0 other markers in their areas

Swaps
-----

::

    setup_SS               -18.9 ps, TNS -49.2 ps
    hold_FF                -2.8 ps, TNS -8.5 ps
    eco slew: 5 drivers to SL, 21 pins over the limit
    eco pass 1: 19 cells to SL, setup 5.5 ps, TNS 0.0 ps
    eco hold pass 1: 444 cells to R, hold 16.6 ps at SS and -0.9 ps at FF
    setup_SS               5.5 ps, TNS 0.0 ps
    hold_FF                -0.9 ps, TNS -0.9 ps

Against run 14 (-2.1 ps of setup before the swaps, +16.6 ps after, hold
+3.8 ps at FF and no pin over the slew limit in the same session), this
layout leaves 21 pins over the slew limit that the swaps cannot fix, hold
at FF 0.9 ps under in the flow's session, which times the tiles' early
arcs scaled by 0.88, and 11.1 ps less setup margin. The shift session
swapped 53 cells, capture none. The slew pins were not traced in this
session.

Finish and flat timing
----------------------

The finish step read setup +5.5 ps at SS and hold +6.8 ps at FF. The
layout has 66,657 cells on 7,949.6 um2.

.. image:: img/sae_engine_run16.png

Flat timing over both netlists and their parasitics (``scripts/flat_timing``):

::

    func     SS  setup 5.5 ps    hold -0.8 ps (1 endpoint)  insertion 421.7 to 513.0 ps skew 91.3 ps  clock slew 77.7 ps  FAIL
    func     FF  setup 326.1 ps  hold 0.4 ps   insertion 258.9 to 334.6 ps skew 75.7 ps  clock slew 73.8 ps  FAIL
    shift    SS  setup 286.4 ps  hold 0.1 ps   pass
    shift    FF  setup 629.3 ps  hold -0.3 ps (1 endpoint)  FAIL
    capture  SS  setup 5.5 ps    hold -3.0 ps (1 endpoint)  FAIL
    capture  FF  setup 327.0 ps  hold -0.3 ps (1 endpoint)  FAIL
    mbist    SS  setup 5.5 ps    hold -0.8 ps (1 endpoint)  FAIL
    mbist    FF  setup 326.1 ps  hold 0.4 ps   pass

.. list-table::
   :header-rows: 1

   * - Flat timing, func
     - Run 14
     - Run 15
     - Run 16
   * - Clock-tree slew at SS, worst pin
     - 127.0 ps, engine leaf buffer
     - 75.4 ps, in the tile
     - 77.7 ps, ``eco_clock_7320954/A``
   * - Skew at SS over 48,803 sinks
     - 89.7 ps
     - 103.4 ps
     - 91.3 ps
   * - Hold, SS and FF
     - +9.9 ps, +5.5 ps
     - -5.1 ps, -10.7 ps
     - -0.8 ps (1 endpoint), +0.4 ps; -3.0 ps at SS in capture
   * - Setup at SS
     - +16.6 ps
     - -983.0 ps (markers)
     - +5.5 ps

The worst tree pin is now the input of one of the split's own buffers,
77.7 ps at SS and 73.8 ps at FF, where the split's own timing, with its
nets estimated, put every tree input at 54.6 ps or less: this pin reads at
least 23 ps worse extracted than estimated, within the error measured on
these nets before the split (run 15). Which net it is and why was not
traced in this session. Skew stays under 100 ps without the root's nets
moved. Hold misses by 0.3 to 3.0 ps on one endpoint in each failing mode,
where run 14 had 5.5 ps of margin, and setup has lost 11 ps. With the tile's own tree at 75.4 ps, flat timing's slew check
fails at both levels.

What it decided
---------------

The split works where it leaves the root alone, but the placement estimate
is too coarse on these nets to steer either the split or the hold repair:
a split net came out at least 23 ps over the estimate, and hold lost its
margin. A
next attempt needs the split's nets routed and extracted before the hold
repair and before the split's own check, that is a route between the
split and the repair, and the tile's tree repaired at its own level. The
split stays off in the flow.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Repair cells, with the split
     - 696 s
   * - Repair route, 1,504 nets, 12 threads
     - 6,520 s
   * - Trim and its check
     - 19 s
   * - Extraction
     - 37 s
   * - Swaps, then the shift and capture sessions
     - 276 s
   * - Finish (fill, extraction, GDS, picture)
     - 465 s
   * - Timing views, three corners side by side
     - 98 s

Not run
-------

``signoff run`` was not run on this layout: the route ended too late in
the session for its 72 minutes. ``make signoff`` from an empty ``build/``
was not run. The split is off in the flow (see run 15).
