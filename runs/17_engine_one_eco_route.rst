Engine ECO in one route
=======================

Runs 11 to 14 built the signed-off engine with two routes after the main
one: the ECO's cells step was routed in full (7,007 s in run 11), and the
repair step's changes on that route were routed again (5,913 s in run 14).
Both routes sweep the whole die in their first rounds, whatever the number
of nets, and together they made up 3.6 of the 9.2 hours that one ``make
signoff`` adds up to. This run puts the ECO's changes in on the main
route's own extraction and routes only the nets that they touch, so that
one of the two routes goes (commits 3ccc8ba and 765f6e8). It starts from
run 09's main route, which the committed flow still builds: no stage up to
the main route has changed since.

The ECO's cells step now:

- swaps flavours on the main route's wires (setup to SLVT, hold paths to
  RVT at 15 ps), before incremental global routing starts, so that the
  swaps touch no wire;
- takes the signal nets in the main route's markers off;
- upsizes drivers and buffers nets whose pins are over 290 ps of slew;
- puts delay cells in front of each endpoint under 5 ps of hold, 25 ps at
  the tiles' inputs, with the scan modes' misses listed from their own
  sessions;
- legalizes incrementally and lets incremental global routing guide the
  nets that these changes touch; the route step lays only the nets without
  wires, holding every other wire.

Incremental legalization
------------------------

The first start of the step left 37,181 nets to route, about as many as a
full route. Probes of the step, each in a session of its own on run 09's
database, found the cause:

.. list-table::
   :header-rows: 1

   * - Probe
     - Nets without wires after incremental global routing
   * - The step as written
     - 37,181
   * - Without the swaps
     - 37,253
   * - Swaps in a session of their own, the rest in a second
     - 37,197
   * - Without layer adjustments, or with them at 0
     - 37,253
   * - ``-congestion_iterations 1``
     - 37,253
   * - Marker nets only: no upsizing, no delay cells, no slew buffers
     - 36,360
   * - Incremental global routing started and ended with no change
     - 0

A full legalization (``detailed_placement``) of run 09's routed database
moves no cell but turns 20,555 cells that the clock-tree stage mirrored
(``optimize_mirroring``, MY and R180) back to their rows' orientation, and
the placement's HPWL grows from 629,923 um to 635,469 um. Every turned cell
marks its nets for incremental global routing, which takes their wires
off. Legalization with ``-incremental`` turns none:

::

    total displacement          0.0 u
    original HPWL          629922.6 u
    legalized HPWL         629922.6 u

With it, the cells step reads:

::

    eco pass 2: 119 cells to SL, setup 5.9 ps, TNS 0.0 ps
    eco hold pass 5: 0 cells to R, hold 7.5 ps at SS and -27.7 ps at FF
    eco: 63 nets in the route's markers, 61 taken off
    slew pass 6: 6 drivers upsized, 143 pins over the limit
    eco: 393 hold endpoints, 9 of them from the scan modes alone, 128 tile inputs under the tile margin alone, 0 short of setup slack
    eco: 470 delay cells at 393 endpoints, 105 drivers upsized, 26 slew buffers, 7 upsized after, 1260 nets to route

The ECO's full legalization in runs 10 and 11 had turned the same cells,
and their full route then laid all nets again; the mirroring of the
clock-tree stage now stays.

Route
-----

The route of the 1,260 nets took 5,083 s at twelve threads and left 79
markers:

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
     - 8,834
     - 1,849
     - 1,365
     - 579
     - 434
     - 245
     - 153
     - 120
     - 108
     - 94
     - 79
   * - Minutes
     - 21.8
     - 19.8
     - 4.0
     - 5.4
     - 4.3
     - 3.1
     - 3.5
     - 3.1
     - 3.4
     - 4.0
     - 8.2

Of the 79 markers (16 shorts, 24 metal spacing, 28 end-of-line keep-out,
7 end-of-line spacing, 4 cut spacing; 41 on M2 and 30 on M3), 70 lie
within 2 um of one of the main route's 79 markers, in the crossbar's
middle at x 100 to 120 um and y 200 to 320 um: the nets taken off there
were laid again through the same places. In run 14 the repair's route of
the full ECO route's 42 marker nets ended with 1 marker, after a
stubborn-tiles round (56 to 1 in 21.5 minutes) that this route, still
falling at round 10, did not reach.

The ECO gained a second round for this (commit 765f6e8): the signal nets of
the route's markers lose their wires again and the router lays them on
their guides, with every other wire held. On this route it takes 51 of
the 54 nets in the markers; the other three are the two supplies and one
signal net that the round did not take off, which was not traced.

Second round
------------

The second round took 4,862 s, most of it in the rounds that cover the
whole die (0 and 1, 44.9 minutes) and in a stubborn-tiles round (14.2
minutes), and left 2 markers:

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
     - 2,460
     - 650
     - 528
     - 276
     - 201
     - 104
     - 27
     - 24
     - 24
     - 3
     - 2
   * - Minutes
     - 23.8
     - 21.1
     - 2.3
     - 3.3
     - 2.5
     - 1.9
     - 1.6
     - 3.0
     - 3.2
     - 14.2
     - 0.2

Both were M3 spacing between a signal wire and a grid via stack, as in
runs 13, 14 and 16, and the trim step removed the two stacks:

::

    trim: VSS stack at 114.780 220.320 removed
    trim: VDD stack at 110.922 237.870 removed
    trim: 2 stacks removed for 2 markers, 0 markers left, 0 other markers in their areas

Swaps
-----

On the extraction of the trimmed layout:

::

    routed_setup_SS               -15.8 ps, TNS -63.7 ps
    routed_hold_FF                1.0 ps, TNS 0.0 ps
    eco slew: 2 drivers to SL, 9 pins over the limit
    eco pass 1: 51 cells to SL, setup 11.2 ps, TNS 0.0 ps
    eco hold pass 1: 6 cells to RVT, hold 24.0 ps at SS and 1.0 ps at FF

The shift session swapped 12 cells to RVT, capture none. Setup closes at
+11.2 ps (run 14: +16.6 ps), hold at FF at +1.0 ps in the flow's session,
which scales the tiles' early arcs by 0.88 (run 14: +3.8 ps). Nine pins
stay over the kit's 320 ps slew limit, on two nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Worst load slew
   * - ``net10500``
     - ``place10500``, BUFx4 in SLVT
     - 11, 8 of them over the limit
     - 366.4 ps
   * - ``net13720``
     - ``place13720``, BUFx10 in SLVT
     - 2, 1 over the limit
     - 357.0 ps

``net10500`` was in the first round's markers and was laid again in the
second; ``net13720`` was in neither route's markers, and why it came out
long was not traced. The flavour swaps cannot fix either: both drivers are
already in the fastest flavour, and a larger driver or a buffer changes
the placement, which takes another route.

Finish
------

The finish step read setup +11.2 ps at SS and hold +5.3 ps at FF, the
engine's clock at 518.5 ps at SS with the flow's 113.8 ps of skew over its
8,069 sinks and the tile pins (run 14: 521.3 ps and 105.6 ps), and 47.6 ps
at the worst clock pin. The layout has 66,413 cells on 7,904.8 um2 (run
14: 66,546 on 7,920.8 um2).

.. image:: img/sae_engine_run17.png

Flat timing
-----------

Flat timing over both netlists and their parasitics (``scripts/flat_timing``):

::

    func     SS  setup 11.2 ps   hold 21.8 ps  insertion 404.7 to 502.6 ps skew 97.9 ps  clock slew 119.5 ps  FAIL
    func     FF  setup 293.0 ps  hold 3.5 ps   insertion 256.0 to 325.5 ps skew 69.5 ps  clock slew 114.5 ps  FAIL
    shift    SS  setup 259.5 ps  hold 11.7 ps  pass
    shift    FF  setup 615.1 ps  hold 3.5 ps   pass
    capture  SS  setup 11.2 ps   hold 13.3 ps  pass
    capture  FF  setup 293.1 ps  hold 3.5 ps   pass
    mbist    SS  setup 11.2 ps   hold 21.8 ps  pass
    mbist    FF  setup 293.0 ps  hold 3.5 ps   pass

Setup and hold pass in every mode with the same delay-cell margins as run
14 (+3.5 ps at FF against +5.5 ps), and skew passes at 97.9 ps (run 14:
89.7 ps). The clock tree is run 09's, untouched by the ECO, and its slew
fails as in run 14 (119.5 ps at SS against 127.0 ps; the ECO changed the
loads on some of its nets).

Sign-off
--------

``signoff run signoff/sae_engine.toml -j 10`` without ``--record``, in a
folder of its own, with flat timing and the chain-length and SLVT checks
beside it (4,474 s):

::

    FAIL  electrical   13 of 25 items passed, 1396 s
            fail slew/func/SS: 9 pins over; worst _36310_/C2 0.3565 ns (at most 0.32), _35764_/A1 0.3563 ns (at most 0.32)
            fail slew/func/FF: 7 pins over; worst place13719/A 0.3421 ns (at most 0.32), _36310_/C2 0.3393 ns (at most 0.32)
    PASS  slack        84 of 84 items passed, 1398 s
    PASS  clocks       38 of 38 items passed, 3118 s
    PASS  lvs          7 of 7 items passed, 1274 s
    PASS  drc          3 of 3 items passed, 3555 s
    PASS  routing      6 of 6 items passed, 4474 s
    SIGNOFF FAIL sae_engine (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 14
     - Run 17
   * - Setup at SS, every mode
     - +16.6 ps
     - +11.2 ps
   * - Hold at FF, every mode
     - +7.7 ps
     - +5.3 ps
   * - Pins over 320 ps of slew
     - none
     - 9 at SS, 7 at TT and FF, on two nets
   * - Static IR drop, VDD
     - 0.73%
     - 0.73%
   * - Power on the accumulate pass
     - 134.2 mW
     - 134.1 mW

Everything else passes: routing, DRC on the sampled windows, LVS, the
grid, the clocks (insertion, skew, port skew, clock-pin slew), IR, gate
simulation (24 of 24), crossings, equivalence and RTL against netlist.
The chain-length check passed on the new netlist (1,525 to 1,526 flops),
and the SLVT share is 8.3% (4,164 of 49,894 cells; run 14: 8.8%).

What it decided
---------------

The ECO's changes can go in on the main route's own wires, and the route
of the touched nets alone keeps every other wire, once legalization in
the step is incremental. It does not remove a route, though: the main
route's markers in the crossbar's middle come back after the ECO's route
at the same places, and their second round costs as long as the route
itself, since both sweep the whole die in their first two rounds (41 and
45 minutes). The two routes took 2.8 hours against run 14's 3.6, and the
second round left a rerouted net over the slew limit, which only a
placement change and a third route could fix. The flow went back to run
14's ECO (commit b2459db), which builds the signed-off layout of run 14,
and ``build/`` holds that layout again.

The next attempt at the engine's build time is the crossbar's middle
itself, where every route since run 07 has left its markers: with no
markers after the main route, the ECO's route would be the last. A slew
target under 290 ps on the nets of the main route's markers, ahead of the
ECO's route, would cover their detours.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Cells step, 1,260 nets to route
     - 115 s
   * - Route of the touched nets, 12 threads
     - 5,083 s
   * - Second round, 51 nets, 12 threads
     - 4,862 s
   * - Trim and its check
     - 21 s
   * - Extraction
     - 35 s
   * - Swaps, then the shift and capture sessions
     - 297 s
   * - Finish (fill, extraction, GDS, picture)
     - 540 s
   * - Timing views, three corners side by side
     - 93 s
   * - ``signoff run`` with flat timing and small checks beside it
     - 4,474 s

Not run
-------

``make signoff`` from an empty ``build/`` was not run, and no release
build was made. The shift simulation, MBIST simulation and four-state
check were not run on this layout's netlist; the hand-off set was not
built from it.
