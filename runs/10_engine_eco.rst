Engine ECO reordered on run 09's route
======================================

Run 09's ECO chose its threshold swaps on the extracted route and then
rerouted every net of the engine, so the swaps no longer met setup at
sign-off (-33.2 ps). It had also repaired hold in the functional mode only,
and slew by driver upsizing alone. This run keeps run 09's floorplan,
placement, clock tree and detailed route (79 router markers) and replaces
the ECO. The tile's last two assertions (``upd_in``, ``drn_out``) gained the
reset guard that run 08 had given the others.

Tile and gate simulation
------------------------

The guard leaves both netlists as they were. The tile was signed off again
on it, with ``--record``:

::

    SIGNOFF PASS sae_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

An ``--only gatesim`` run of the engine on run 09's netlists with the
guarded RTL then passed every item, and its open row was taken out:

::

    FAIL  gatesim      24 of 25 items passed, 709 s
            fail pending/*: nothing fails under the pending row sae_engine:gatesim: remove the row

ECO in steps
------------

The ECO now runs as a sequence of sessions:

1. Extract run 09's route.
2. List the hold misses of the scan modes, a session for each of shift
   and capture with that mode's constraints. Both list 832 endpoints under
   the 15 ps margin. All but one also miss in the functional mode by the
   same amount. The register port's request into its synchronizer, which
   the functional mode does not time, reads -37.5 ps at FF.
3. Cells: setup swaps to SLVT and hold swaps to RVT, driver upsizing for
   slew, then as many delay cells in front of each endpoint still under the
   margin in any mode as its miss needs (an HB2xp67 adds about 16 ps at
   FF), a buffer among the far loads of each net still over the slew limit,
   and each clock buffer whose loads see more than 55 ps of slew moved to
   their centre. A scan-mode miss is carried over with the change that the
   swaps made to the functional slack at its endpoint.
4. Route the result.
5. Extract it, and swap flavours for setup and hold on those wires, which
   no later step moves.

The cells step read:

::

    eco pass 1: 2415 cells to SL, setup -60.2 ps, TNS -457.0 ps
    eco pass 2: 119 cells to SL, setup 5.9 ps, TNS 0.0 ps
    eco hold pass 1: 1212 cells to R, hold 23.9 ps at SS and -15.1 ps at FF
    eco slew pass 1: 28 drivers upsized, 59 pins over the limit
    eco slew pass 2: 0 drivers upsized, 59 pins over the limit
    eco: 28 clock buffers over 55 ps at a load
    eco: 359 delay cells, 12 slew buffers, 28 drivers upsized, 212 cells moved

The hold swaps leave -15.1 ps at FF because the worst paths start in a
tile, whose cells the engine cannot swap; those endpoints took delay cells.
The margin went from 12 to 15 ps, as flat timing had read tile-launched
hold up to 11.8 ps worse than the tile's views on run 08's layout and
-15.0 ps on run 09's.

A route of the changed nets only
--------------------------------

The first try routed only the nets of new, resized and moved cells and the
61 nets in the main route's markers. The routed database keeps every net's
global-route guides, and the detailed router takes each net with a guide
as one to route: run 09's ECO read 593,177 guides and routed all 52,999
nets again. With the guides of every other net cleared after the
incremental global route, the router read 16,850 guides for 1,185 nets and
ended after 30 rounds in 4,432 s (peak 46.6 GB at twelve threads) with 22
markers:

::

    Number of violations: 1950 210 119 93 93 93 93 93 93 93 24 20 20 20 20 20 20 25 25 22 22 22 22

A second session that routed the 16 nets in those markers again ended with
11. Its extraction was then far too small (17 MB of SPEF against 106 MB
for run 09's route), and a count of the wires on the database showed why:

::

    build/sae_engine/6_route.odb: nets with wire 52978, without 21
    build/sae_engine/6_eco_cells.odb: nets with wire 17602, without 35768

The router had written 35,766 of the held nets back without their wires.
The layout was discarded. The cells step's placement stands, and the ECO
now routes that layout in full (step 4), which costs one full route of
about two hours, as run 09's did, but in the right order.

Full route of the ECO's layout
------------------------------

The route step took the cells step's placement, removed every signal
wire, and routed it from the start at twelve threads, as the main route
does. Global route left no overflow, and the detailed route ended after
ten rounds in 7,320 s with 14 markers, the fewest of any engine route so
far:

.. list-table::
   :header-rows: 1

   * - Detailed route, markers after round
     - 0
     - 1
     - 2
     - 3
     - 5
     - 10
   * - Run 08
     - 36,187
     - 13,596
     - 12,832
     - 2,113
     - 303
     - 19
   * - Run 09, main route
     - 34,192
     - 11,978
     - 11,584
     - 2,321
     - 407
     - 79
   * - Run 10, the ECO's route
     - 35,271
     - 13,371
     - 12,431
     - 2,001
     - 174
     - 14

The 14 markers (12 M3 spacing, 2 shorts) lie in the crossbar's middle
again, twelve of them within x 110 to 130 um and y 214 to 231 um, and one
at y 289 um.

Swaps on the final wires
------------------------

On the new route's extraction the swaps step read setup -75.8 ps at SS and
hold -21.0 ps at SS and -35.4 ps at FF, and after 472 swaps to SLVT and
699 to RVT:

::

    setup_SS               7.3 ps, TNS 0.0 ps
    hold_SS                2.1 ps, TNS 0.0 ps
    setup_FF               308.5 ps, TNS 0.0 ps
    hold_FF                -27.7 ps, TNS -374.4 ps
    clock_SS               549.5 ps, skew 127.3 ps over 8069 sinks
    clock_FF               362.3 ps, skew 93.9 ps over 8069 sinks
    clock_pin_slew         54.6 ps

The hold misses are scan links inside the read issuers, for example
``g_lane[4].u_rd_issue.entry_q[8]_reg`` to ``entry_q[0]_reg/SI``, whose
capture clock now runs through ``clkbuf_5_18_0_clk`` (54.2 ps, 56.4 fF)
and ``clkbuf_leaf_18_clk`` (57.8 ps) and arrives 86 ps after the launch.
The cells step had moved 28 clock buffers to the centre of their loads to
cut their loads' slew, with no rebalancing after. One of them was
``clkbuf_5_18_0_clk``, which went from x 119.6 um to 146.2 um, 46 um away
from ``clkbuf_leaf_18_clk`` at x 100.1 um, while the launching leaf's
branch stayed. The register tree's
skew at SS rose from 114.2 ps (run 09) to 127.3 ps by the flow's count.
The hold cells had been sized on the tree before the moves. A clock
buffer's place belongs in the clock-tree stage, where the tree is
balanced after it; the ECO should not move one.

.. image:: img/sae_engine_run10.png

Checks on run 10's layout
-------------------------

``signoff run signoff/sae_engine.toml -j 8 --only slack,clocks,electrical``
on the final GDS:

::

    OPEN  electrical   17 of 25 items passed, 808 s
            fail slew/func/SS: 83 pins over; worst _41842_/A 0.3937 ns (at most 0.32), _41611_/A 0.3935 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst eco_slew_1120846/A 0.3335 ns (at most 0.32), place11734/A 0.329 ns (at most 0.32)
    PASS  clocks       38 of 38 items passed, 2737 s
    FAIL  slack        76 of 85 items passed, 810 s
            fail pending/setup/*: nothing fails under the pending row sae_engine:slack:setup/*: remove the row
            fail hold/func/FF: -0.027672 ns (at least 0), g_lane[4].u_rd_issue.entry_q[8]_reg/QN to g_lane[4].u_rd_issue.entry_q[0]_reg/SI; 31 of 19357 endpoints miss, by 0.3744 ns in all
            fail hold/shift/FF: -0.027672 ns (at least 0), g_lane[4].u_rd_issue.entry_q[8]_reg/QN to g_lane[4].u_rd_issue.entry_q[0]_reg/SI; 32 of 19362 endpoints miss, by 0.3809 ns in all

Setup passes in every mode and corner, and the request synchronizer's
hold in the scan modes is repaired. Sign-off's clocks check (latency, skew
and port skew at the port registers, clock-pin slew) passes; flat timing,
which takes the skew over every flop and SRAM of both levels, does not. Flat timing over both netlists:

::

    func     SS  setup       7.3 ps  hold       2.1 ps  insertion 422.2 to 549.5 ps skew 127.3 ps over 48803 sinks  clock slew 118.8 ps  FAIL: skew 127.3 ps over 100 ps, clock slew 118.8 ps over 60.0 ps
    func     FF  setup     303.1 ps  hold     -27.7 ps  60 endpoints  clock slew 105.3 ps  FAIL: hold slack -27.7 ps, clock slew 105.3 ps over 60.0 ps
    shift    FF  setup     639.3 ps  hold     -27.7 ps  56 endpoints  FAIL: hold slack -27.7 ps

Chain lengths (1,525 to 1,526 flops) and the SLVT share (engine 9.2%)
pass.

.. list-table::
   :header-rows: 1

   * - Engine, SS unless stated
     - Run 09
     - Run 10
   * - ECO
     - swaps, cells, full reroute, 7,841 s
     - cells 4,432 s (incremental route included), full route 7,320 s, swaps 208 s
   * - Router markers at the end
     - 210
     - 14
   * - Setup, sign-off and flat timing
     - -33.2 ps, 12 endpoints
     - +7.3 ps
   * - Hold at FF, sign-off
     - -4.5 ps (func), -43.4 ps (scan modes)
     - -27.7 ps, 31 to 32 endpoints in every mode
   * - Register-tree skew, flat timing
     - 98.0 ps
     - 127.3 ps
   * - Clock slew, flat timing
     - 125.6 ps
     - 118.8 ps
   * - Signal slew over 320 ps
     - 56 pins, worst 380 ps
     - 83 pins, worst 394 ps
   * - SLVT share
     - 8.3%
     - 9.2%

The cells step's time includes the incremental route that was discarded;
without it the step takes a few minutes.

Not run on run 10's layout in this session: the whole sign-off run, DRC
and LVS, routing, IR, shift simulation, MBIST and the four-state check on
the new netlists, ``make handoff`` and its trial.

For the next run: leave the clock buffers where the tree put them (or
move them in the clock-tree stage, which balances after), size the slew
buffers on the new route and repair the slew left there, and put hold
cells in after the ECO's route as well, which needs a route of only the
changed nets that keeps the other wires.
