Link flops cleared ahead of the lane's reset, and both levels laid out again
==========================================================================

The tile's ``upd_ready`` and ``drn_valid`` flops were cleared by the tile's
reset register like the rest of the lane, so a transfer on either link
could complete at the edge that clears the lane, and be lost (R21 in the
design review). Both flops are now cleared from the tile's ``rst_n`` input,
one edge earlier (commit 48f1b8b). This record covers the test, the new
layout of the tile and of the engine, and four flow changes made on the
way: a flavour-swap stage on the routed tile, a thinner M2-to-M5 grid over
the crossbar, a lower slew target for the engine's repair step, and a mend
stage that routes on from the markers that the repair's route leaves.

The test
--------

A check in every bench run follows the tiles' reset register from the
``rst_n`` pin (the engine's synchronizer, the spine's stage, the tile's
register) and fails any update or drain transfer from the edge at which that
register has been low for one cycle until the next ``START`` request. The
run ``+test=reset_links`` asserts ``rst_n`` at a random phase in the count,
scatter and accumulate passes with ``upd_valid`` and ``drn_ready`` held
high, each followed by a batch checked bit for bit. It is in the tile's
list of bench runs; the engine's list holds the command's limit of 12 runs,
where the check still runs in every run. On the RTL before the change
(commit 0ca65ca)::

    ERROR at 9330.995 ns: drain link transfer on lanes eefe at clk edge 3 after rst_n fell, before a new START
    ERROR at 1622.245 ns: update link transfer on lanes ffff at clk edge 3 ...   (count pass)
    ERROR at 6940.995 ns: update link transfer on lanes ffff at clk edge 3 ...   (scatter pass)
    ERROR at 12997.245 ns: drain link transfer on lanes ffff at clk edge 3 ...   (accumulate pass)
    BENCH FAIL: reset_links

The first line is the engine's ``reset_alone`` run, the others the tile's
``reset_links``, which failed the same way on 24 of 24 seeds. On commit
48f1b8b the engine's bench passes 17 of 17 and the tile's 11 of 11, and
all 24 seeds pass. Every reset in the seed runs had all 16 lanes transfer
at the first two edges after ``rst_n`` fell, so the edge that the interface
still allows is exercised too. The uniform batch still takes 1,376 cycles.

The test does not reach a reset at a pass's changeover, in the last
drained range or during the ``START`` handshake, and its pulse is always the
minimum of four ``clk`` cycles. The check takes the ``START`` request from
the register port, so it ends a few cycles before the engine takes the
start; it can miss a transfer there but never report a false one.

The tile
--------

The build started from an empty ``build/`` on a clean checkout of commit
48f1b8b at 03:26 (``make -k -j4 signoff SIGNOFF_FLAGS=--release``). The
tile synthesized to 25,819 cells (25,747 on commit 2c7aea7) on the same
outline, 66.096 x 105.300 um. Its route met every rule but left setup short
on the c5 path from the hold mask to the adder's operand register::

    global_setup_SS        -64.1 ps, TNS -17035.6 ps   (before the global route's repair)
    setup_SS               -25.6 ps, TNS -102.4 ps     (routed, 11 endpoints)
    fail setup/func/SS: -0.025606 ns (at least 0), g_lane[0].u_lane.hold_entry[5]_reg/QN
         to g_lane[0].u_lane.u_acc.operand_sum_q[4]_reg/D; 11 of 10160 endpoints miss

The tile now has a last stage on its routed database (commit 395e1f0): it
extracts the wires and runs the engine's swap step, which changes cells'
flavours only, so no wire moves. Ninety-three cells on the failing paths
went to SL and took setup to +17.7 ps; the hold pass then moved 268 cells
to R for margin at FF, leaving:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the swaps
   * - Setup at SS
     - -25.6 ps, 11 endpoints
     - +7.5 ps
   * - Hold at SS
     - +27.8 ps
     - +34.0 ps
   * - Hold at FF
     - +10.9 ps
     - +15.0 ps

The swapped tile's abstract is the same as the routed one's, byte for byte,
and its timing views differ in the arcs through swapped cells (an output's
clock-to-output arc by up to 28 ps at SS). The engine's floorplan and
placement take only the abstract, so they were kept; make was stopped
during the engine's clock-tree stage and started again at 04:24 on commit
395e1f0, so that the engine is built from the clock tree on with the
swapped tile's views. That start marks three inputs as unchanged for
the built stages (``make -o``): the tile's bench list
(``designs/sae_tile.json``, which gained a run), ``flow/backend.tcl``
(which gained the repair step's slew target, read by the engine's repair
step only) and the tile's abstract.

The swapped tile passes the sign-off command with ``--record``
(``signoff run signoff/sae_tile.toml -j 6 --record``, 04:28 to 04:44)::

    PASS  slack        60 of 60 items passed, 532 s
    PASS  bench        11 of 11 items passed, 401 s
    PASS  gatesim      16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... synth_cells=25819 die_area_um2=6959.9 cell_area_um2=4302.1 power_mw=4.5175
             setup_slack_ns=0.007533 hold_slack_ns=0.015
    SIGNOFF PASS sae_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The final netlist holds 28,842 cells, 947 of them SLVT (3.3%). Static IR
drop is 0.11% on each rail, clock skew 21.3 ps and the worst clock-pin slew
31.0 ps; coverage is 100% of lines and branches and every mutant (30 of 30,
20 of 20 control) is caught. The figures went into ``runs/signoff.csv``.
Make's own sign-off of the tile, with the release bars, was stopped for
this run, since the recorded figures moved.

.. image:: img/sae_tile_run24.png
   :width: 300

The engine
----------

Every engine route so far left its markers in the strip's middle third,
between the two central tile rows, on M2 to M4 beside the grid's via
stacks. The last release build (commit 2c7aea7) shows it again: the main
route ended with 36 markers at x 109 to 117 um and y 238 to 287 um, the
repair's route with 30, of which the trim step removed 20 at the grid's
stacks and 10 signal-to-signal markers were left (two LVS shorts among
them), and one channel net read 343 ps at SS against the limit of 320 ps.
Two changes went into this build before the engine reached them:

* The grid keeps the M2-to-M5 stacks of only every second M5 strap of each
  net over the crossbar, the strip's middle third between the two central
  tile rows (commit 298ee0e): 3 of 7 VDD and 4 of 8 VSS straps thinned,
  11,324 shapes removed, from x 107.2 to 117.7 um and y 118.3 to 336.9 um.
  Each stack's M3 and M4 pads cut a spine track, and the trim step had
  shown that markers beside them clear once the stack is gone. The static
  drop there was 0.49% (VDD) and 0.57% (VSS) on the last release layout,
  against the engine's share of 1.9%.
* The repair step works to 260 ps of slew, as the ECO does before its
  route, where it worked to 290 ps (commit fbd15fd). The repair's route
  lays every net again from its guides, and the channel net above had
  held under 290 ps on the ECO's wires and read 343 ps after the repair's
  route, on 28.4 against 39.0 fF at the same resistance.

The engine's clock tree on the swapped tile's views gave 493.3 ps of
insertion and 57.2 ps of skew at SS over 8,069 sinks, setup -0.6 ps at SS
on one endpoint and hold +4.5 ps at FF. Global routing found 5,261,587
units of resource against 5,254,411 on the last release build, with no
overflow on either.

The thinner grid shows in each route's markers, against the release build
of commit 2c7aea7 on the same floorplan:

.. list-table::
   :header-rows: 1

   * - Route
     - Commit 2c7aea7
     - This build
     - Time here
   * - Main route
     - 36 markers
     - 8 markers
     - 4,199 s
   * - The ECO's route
     - 40 markers
     - 9 markers
     - 3,666 s

The ECO put in 762 hold cells at 522 endpoints, 2,534 swaps to SL, 189
upsized slew drivers and 75 slew buffers. After its route and swaps, setup
is +0.1 ps at SS and hold -7.1 ps at FF on a few endpoints, with 23 pins
over the slew limit, all for the repair step. The repair put in 66 hold
cells, upsized 102 slew drivers, added 28 slew buffers and took the wires
off 10 of the 12 nets in the ECO route's markers; 21 pins were left over
its target of 260 ps, estimated from placement, and 747 nets went to its
route, which started at 07:07.

The repair's route took 3,324 s at twelve threads and stopped after its
tenth round with 22 markers. The trim took out 11 of the grid's via stacks
(44 shapes) under them and left 11 markers and one other in their areas.
The swaps on the trimmed wires moved 13 cells to SL and 86 to R; the scan
modes' sessions moved none::

    routed_setup_SS        -1.5 ps        setup_SS   8.3 ps
    routed_hold_FF          2.5 ps        hold_FF    2.5 ps
    slew_left              0 pins over the limit

The first sign-off
------------------

``signoff run signoff/sae_engine.toml -j 10 --record`` on that layout
(08:11 to 08:51) passed every item but two::

    PASS  slack        84 of 84 items passed
    PASS  electrical   25 of 25 items passed
    PASS  clocks       38 of 38 items passed
    PASS  ir           2 of 2 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 3 shorts: net11640 to net8539, net11620 to net8337 to net9030 to net9103, net11414 to net11417
    FAIL  routing      4 of 11 items passed
            fail shorts: 5 shorts: net11640 to net8539 on M2 at 102.393 222.939 um, net11414 to net11417 on M2 at 109.899 213.723 um, ...
            fail rules/Metal_Spacing/M3: 1: net11608 and net9113 at 120.969 224.100 um
    figures: ... setup_slack_ns=0.008327 hold_slack_ns=0.008135 power_mw=134.71
    SIGNOFF FAIL sae_engine (not signed off): 26 passed; failed: routing, lvs

The grid's thinning shows here too: for the first time every marker left
is between two signal nets, none beside a via stack of the grid. They lie
at x 102 to 122 um and y 213 to 225 um, in the strip's middle third, and
each is at a cell's pin: the M2 wire of ``net11414`` leaves its pin at
x 109.809 um along the track y 213.723 um and runs over the access of
``net11417``'s pin 0.108 um away on the same track. The router's count was
still falling when its tenth round ended (44, 43, 22 in its last three).

The mend stage
--------------

A last stage on the routed database goes on from there (commit ccfebea,
``flow/mend.tcl``). It takes the wires off the signal nets in the markers
that the trim leaves, holds every other net's wires, and runs the router a
round at a time: one incremental round over the die, which lays only the
nets without wires, then 21 rounds that work only where markers are, with
the costs of the router's own rounds 3 to 24 (its rounds 17 and 25, which
rip up every net of the die, are left out). It starts from a copy of the
repaired database, so that ``flow/pin_access.tcl`` can take more nets off
after a stop on a pin without an access point (DRT-1231), as in the
repair's route. Extraction and the swaps then run again, and the finish
reads the mended database.

On this build the first attempt took the wires off the 11 nets of the 12
markers and stopped 33 s into its first round on
``g_lane[15].u_bank.expect_q[25]_reg/SE``. The step for such pins took off
that pin's scan-enable branch and the 138 others, and the second attempt
laid 150 nets:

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
   * - Markers after it
     - 4,917
     - 1,716
     - 183
     - 65
     - 35
     - 19
     - 13
     - 13
     - 2
     - 2
     - 0
   * - Time
     - 10:50
     - 18:24
     - 4:21
     - 1:01
     - 2:05
     - 1:01
     - 0:22
     - 0:18
     - 0:07
     - 0:00
     - 0:53

The route took 2,491 s with a peak of 33.2 GB at twelve threads and left
no net without wires. This was run on a copy of the build's repaired
database with the committed step, and its database and logs were put into
the build, from which make ran the extraction, the swaps and the finish
(``make build/sae_engine/6_final.gds`` on commit ccfebea). That start
marked as unchanged, beside the three inputs above, ``flow/finish.tcl``
(whose change, the engine's input database, the tile's finish does not
read), and ``flow/mend.tcl`` and ``flow/pin_access.tcl``, the same files
that the copy ran.

The swaps on the mended wires found setup at +8.6 ps at SS and hold
+2.3 ps at FF, moved 11 cells to R for margin and none to SL, and left no
pin over the slew limit; the scan modes' sessions moved none.

Sign-off of the engine
----------------------

``signoff run signoff/sae_engine.toml -j 10 --record`` on the mended
layout (15:41 to 16:27)::

    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   25 of 25 items passed     worst slew place13330/A 0.307 ns at SS (at most 0.32)
    PASS  slack        84 of 84 items passed
    PASS  ir           2 of 2 items passed       VDD 0.70%, VSS 0.76% (at most 1.9)
    PASS  drc          3 of 3 items passed
    PASS  clocks       38 of 38 items passed     clock-pin slew 51.5 ps at TT (at most 60)
    PASS  routing      6 of 6 items passed       0 violations, 0 shorts, 0 of 54063 nets open
    figures: ... die_area_um2=1.0246e+05 cell_area_um2=7484.4 wire_length_um=7.4714e+05 power_mw=134.71
             setup_slack_ns=0.008585 hold_slack_ns=0.008237
    SIGNOFF PASS sae_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worst setup path is the crossbar's allocation, from
``g_lane[13].u_rd_issue.grant_reg`` to ``u_xbar.output_record_q[601]``,
+8.6 ps at SS; the worst hold is +8.2 ps at FF in shift and capture, from
the register port's write data to a chain's lockup latch, and +11.2 ps at
FF in the functional mode. Clock latency at SS is 473.0 ps on average and
skew 85.1 ps; port skew of ``clk`` is 34.4 ps against 62.5 ps. Lines and
branches are 99.6% covered and every mutant is caught (30 of 30, 20 of 20
control). The figures went into ``runs/signoff.csv``. The command found no
lock folder beside the build's clone and compared none in this run; in
the project's checkout, ``--only lock`` passes at both levels (2 of 2 items).

.. image:: img/sae_engine_run24.png
   :width: 300

The project's own checks ran on the final netlists (``make -k -j3
own-checks``, 15:41 to 16:15):

* Shift simulation: all 32 chains of the engine with zero-delay cells
  (1,272 s), the tile's 4 chains with its routed cell delays at SS and FF.
* MBIST through the TAP: 16 banks pass, and each of the 14 fault classes is
  found at the bank and address the algorithm must find (150,033 cycles).
* Four-state check: no control output unknown after reset (147 s).
* Chains: 32 chains of 1,512 to 1,513 flops with 34 lockup latches.
* SLVT share: tile 3.3% (947 of 28,842 cells), engine 8.5% (4,272 of
  50,462).
* Floorplan: every item passes, widest channel 9.0 um; the engine's feed
  points equal the straps under the bump pads.
* Flat timing fails on clock-tree slew alone, as before:

::

    func     SS  setup   7.5 ps  hold 12.8 ps  insertion 439.6 to 523.9 ps skew 84.3 ps  clock slew 160.4 ps (limit 60.0 ps)  FAIL
    func     FF  setup 346.0 ps  hold  1.8 ps  insertion 268.9 to 342.4 ps skew 73.4 ps  clock slew 161.6 ps (limit 60.0 ps)  FAIL
    shift    FF  hold   3.1 ps   capture FF  hold 1.7 ps   mbist FF  hold 1.8 ps          pass

The flat netlist's hold at FF (+1.7 ps) is 6.5 ps under the sign-off
command's (+8.2 ps), which times the tile by its views; the ECO's hold
margin is there for that gap.

Hand-off
--------

``make handoff`` collected 52 files from the final databases (16:15 to
16:24). ``make handoff-trial`` compares with ``build/signoff/<level>``,
where make's own sign-off runs write, and failed 32 of its timing items
there, since those runs had been stopped for the ``--record`` runs, whose
reports are in ``build/signoff/sae_tile_record`` and
``build/signoff/sae_engine_record``. Run as ``scripts/handoff_trial
build/handoff --signoff`` on a folder that links those two, it passed
every item: OpenSTA on the hand-off folder alone gives sign-off's worst
setup and hold in every mode at SS and FF at both levels, every
difference 0.00 ps at two decimals, and GDS and LEF agree on outline and
pins at both levels.

Stage times
-----------

The build's machine time, in parts: the tile 1.0 h to its signed-off
database; the engine 4.1 h from its floorplan to the repaired, swapped
database (main route 4,199 s, the ECO's route 3,666 s, the repair's route
3,324 s); the mend stage 52 minutes with its stopped first attempt; the
extraction, swaps and finish 10 minutes; the engine's sign-off
46 minutes. That is about 6.9 hours, against 5 hours for one
``make signoff``.
