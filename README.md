# Scatter-add engine

The scatter-add engine sorts a batch of up to 4,096 FP32 updates by 13-bit
destination key and adds each update into its destination's sum. Sixteen
lanes count their updates per key range, scatter them into their own
256 x 64 SRAM bank, and read the banks back range by range through a 16 x 16
crossbar to the lane that owns each destination, which adds the record into a
scratchpad held in flops and drains the sums. It is built in ASAP7 at
800 MHz as eight copies of a hardened two-lane tile (`sae_tile`) around a
spine (`sae_engine`) with the 16 banks, the crossbar, the pass sequencer, a
register port, MBIST and an IEEE 1149.1 TAP.

![sae_engine routed](runs/img/sae_engine_run24.png)

The routed engine of run 24: tiles in two columns, the SRAM banks beside
their lanes' tiles, and the crossbar's wiring in the spine between them. The routed tile
is pictured in [run 24](runs/24_link_reset_layout.rst) too.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the scan chains in
[doc/scan.rst](doc/scan.rst), what chip integration receives in
[doc/integration.rst](doc/integration.rst), and the review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst). The
runs that decided something are recorded in [runs/](runs/README.rst).

## Status

The RTL under `rtl/` is that of commit 48f1b8b. Since the first sign-off
three changes went into the tile's RTL, and the engine's RTL is unchanged.
`upd_ready` stays high through a pass until the lane has taken its count,
and a record reaches the adder's operand register five cycles after its
bank read (commits 5805d1d and 028b20d,
[run 23](runs/23_update_ready_and_latency.rst)). The `upd_ready` and
`drn_valid` flops are cleared from the tile's `rst_n` input, a cycle ahead
of the rest of the lane, so that no transfer completes at the edge that
clears the lane (commit 48f1b8b, [run 24](runs/24_link_reset_layout.rst)).

The engine is not signed off on the committed flow. The last layout that
finished and signed off is run 24's: both levels were laid out from this
RTL by `make -k -j4 signoff SIGNOFF_FLAGS=--release` from an empty `build/`
on a clean checkout of commit 48f1b8b, and make went on in the same folder
on commit 395e1f0, which added the tile's flavour swaps on its routed
database, and on commit ccfebea, whose mend route ran on a copy of the
build's repaired database before make took its result; the run record
gives each start and the inputs that make was told to take as unchanged.
Both levels are signed off on that layout with `signoff run ... --record`:
`SIGNOFF PASS sae_tile` (26 checks passed) and `SIGNOFF PASS sae_engine`
(28 checks passed), in every mode at the slow, typical and fast corners.
Make at the head has not rebuilt that layout. Since run 24 the flow reads
the router's marker reports with the escaped names of split bus bits kept,
so the repair step takes off the wires of such nets, which run 24's repair
step left on (commit 92168e1), and the mend stage passes the layout on
when the trim leaves no marker on a signal net (commit 44335d2). Two
builds from a clean checkout of those commits have not finished: run 25
(commit 92168e1) stopped in the repair's route, and run 26 (commit 44335d2) was stopped by the end of its session in the engine's main route. The tile
signed off in both with run 24's figures (`SIGNOFF PASS sae_tile`, 27
checks passed); the engine of run 25 had parted from run 24 before the
repair step (clock-tree insertion 494.3 against 493.3 ps at SS, 21 markers
after the main route against 8).

The figures below, and those in `runs/signoff.csv` against which a release
is judged, are run 24's. Three of the project's targets stay open: the
engine's sign-off on a layout of the committed flow, flat timing, which
fails on the clock tree's slew, and one `make signoff`, which takes longer
than five hours. All three stand in [signoff/pending](signoff/pending) with
the attempts made on them. No release has been made: the sign-off runs of
run 24 were made with `--record`, not with the release bars.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Uniform batch, from the rise of `reg_req` of the `CTRL.START` write to the last drain transfer | at most 1,800 cycles | 1,376 cycles (1,454 before commit 5805d1d) | bench `+test=workload`, run 23 | met |
| Updates to one bucket back to back | never stall | `upd_ready` stays high from the first ready cycle of a pass until the count is taken, checked in every bench run, with one idle cycle after the first transfer of each pass in `one_key_gap` | bench, run 23 | met |
| Bank read to adder input | at most 5 cycles | 5 cycles (7 before commit 5805d1d) | `make latency`, run 23 | met |
| Link transfers in reset | none from the edge that clears the lanes until a new `START` | none; the last can complete at the second `clk` edge after `rst_n` is asserted, checked in every bench run and with `rst_n` at a random phase in each pass in `reset_links` | bench, run 24 | met |
| Testbench on the RTL and netlists | every run passes | engine bench 17 of 17 on the current RTL; tile bench 11 of 11 and gate simulation 16 of 16, engine gate simulation 24 of 24, on the final netlists | `signoff run`, run 24 | met |
| Coverage, lines and branches | 90% | tile 100% and 100%; engine 99.6% and 99.6% | run 24 | met |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 of 30 and 20 of 20; engine 30 of 30 and 20 of 20 | run 24 | met |
| Tile instances | estimate 26,000 | 25,819 synthesized, 28,842 cells in the final netlist | [run 01](runs/01_trial_synthesis.rst), run 24 | E set to 40 |
| Top instances | estimate 18,000, size check 54,000 | 39,796 synthesized, 50,462 cells in the final netlist | run 24 | over the estimate |
| Tile shape and utilization | 1.6:1, 58% | 1.593:1, 57.4% placed, 65.9% after the tree and hold cells; outline 66.096 x 105.300 um, 6,959.9 um2 against 7,100 | [run 03](runs/03_placement.rst), run 24 | met |
| Engine outline, top channels | 106,500 um2, channels at most 10 um | 225.072 x 455.220 um (102,457 um2), channels at most 9.0 um | floorplan check, run 24 | met |
| SLVT share | at most 35% a level | tile 3.3% (947 of 28,842 cells); engine 8.5% (4,272 of 50,462) | `scripts/slvt_share.py`, run 24 | met |
| Scan chains | 32, within 2% | 1,512 to 1,513 flops, 34 lockup latches; all 32 chains shift on the final netlists | `scripts/chain_lengths.py`, `scripts/shift_sim`, run 24 | met |
| Tile setup and hold, every mode, SS, TT and FF | no negative slack | +7.5 ps setup at SS, +15.0 ps hold at FF, after 93 cells to SL and 268 to R on the routed tile | [run 24](runs/24_link_reset_layout.rst) | met |
| Tile clock tree | inside the engine's 595 ps and 100 ps | 206.4 ps insertion and 21.3 ps skew at SS; sign-off's worst clock-pin slew 31.0 ps | run 24 | met |
| Tile power and static IR drop | 0.5% share | 4.52 mW on the accumulate pass, 0.11% | run 24 | met |
| Tile DRC, LVS, routing | clean | 0 markers, LVS passed, 0 router violations | run 24 | met |
| Engine clock insertion and skew, SS | 595 ps, 100 ps over every flop and SRAM | flat: 439.6 to 523.9 ps, 84.3 ps of skew over 48,371 sinks; sign-off's clocks check (latency, skew, port skew, clock-pin slew) passes, 38 of 38, with 473.0 ps mean latency and 85.1 ps skew | `scripts/flat_timing`, `signoff run`, run 24 | met |
| Engine setup, every mode and corner | no negative slack | +8.6 ps at SS in sign-off, +7.5 ps in flat timing | run 24 | met |
| Engine hold, every mode and corner | no negative slack | sign-off: +8.2 ps at FF (shift and capture), every mode passes; flat timing: +1.7 ps at FF (capture) | run 24 | met |
| Engine clock-tree slew | 60 ps | sign-off's clock-pin slew items pass (51.5 ps at TT, run 24); flat timing reads 160.4 ps at SS in run 24 and read 127.0 ps at SS in run 14 at a leaf buffer's input, 100 um from its driver, with 192 of the engine's 9,523 tree pins over in run 13 on the same tree (run 09's); the tile's own tree reads 75.4 ps at SS at a leaf buffer's input, all on its clock gates' branch, which eight gates a leaf buffer take from 57.4 to 36.4 ps at global route (run 21, not routed); a split of the long engine nets, routed, left 98 markers (run 15); on nets over 55 ps the route was clean but a split buffer's input reads 77.7 ps (run 16); ten changes inside the clock-tree stage, judged at global route, leave the worst tree pin at 96.1 ps at best (133.3 ps before), with skew 85.1 ps (run 22, not routed) | runs 13 to 16, 21, 22 and 24 | open |
| Engine signal slew | 320 ps | no pin over in any mode or corner, worst 307 ps at SS | run 24 | met |
| Engine routing, DRC, LVS | clean | 0 router violations after the mend stage (11 left by the repair's route and the trim), LVS passes, DRC passes on the 212 windows that sign-off samples | run 24 | met |
| Static IR drop, engine | 1.9% share | VDD 4.38 mV (0.70%) and VSS 4.78 mV (0.76%), on 134.7 mW for the accumulate pass (an estimate, the SRAM's power is not modelled) | run 24 | met |
| Engine sign-off in every mode | `SIGNOFF PASS` | `SIGNOFF PASS` with 28 passed on run 24's layout, built in parts on commits 48f1b8b, 395e1f0 and ccfebea; none on a layout of the committed flow, whose builds stopped in the repair's route (run 25) and the engine's main route (run 26) | runs 24 to 26 | open |
| Engine gate simulation | every run passes | 24 of 24 on the final netlists | run 24 | met |
| MBIST through the TAP, final netlists | every bank passing, each fault class found | 16 banks pass; 14 fault classes each reported at the bank and address the algorithm must find; 150,033 clk cycles, 187.5 us at 800 MHz | `scripts/mbist_sim`, run 24 | met |
| Four-state check, final netlists | no control output unknown after reset | passed (147 s) | `scripts/xcheck`, run 24 | met |
| Flat timing across both levels | pass | setup, hold and skew pass in every mode; clock-tree slew misses as above | `scripts/flat_timing`, run 24 | open |
| Hand-off set and its trial | builds from the final databases, agrees with sign-off | 52 files; OpenSTA on the hand-off folder alone gives sign-off's worst setup and hold in every mode at SS and FF at both levels (every difference 0.00 ps at two decimals), GDS and LEF agree on outline and pins | `make handoff`, `scripts/handoff_trial --signoff` on the `--record` sign-off folders, run 24 | met |
| One `make signoff` from an empty `build/` | within 5 hours | not run in one go; stage times add up to about 9.2 hours on the first machine and an estimated 6.5 to 7 hours on run 19's machine, where the build reached the repair's route in 4.2 hours (run 19, fifth part); and the release build runs in parts (its first part: the tile in 1.4 hours, the engine to its main route's end in 2.4 more; the ECO's route took 6,988 s, and the repair's route stopped three times on pins without an access point before it was given a full start); an ECO in one route with a second round for its markers took 2.8 hours of routing against 3.6 hours, and left 9 pins over the slew limit (run 17); routability-driven placement cut the strip's overflow by a fifth at global route, not routed (run 18); run 24's build came to about 6.9 hours of machine time in parts, with the mend stage's route of 2,491 s after the repair's route; the build of run 25 from a clean checkout ran its routes at about half run 24's speed (tile route 3,310 s, engine main route 9,345 s, the ECO's route 8,390 s) and stopped with the session in the repair's route; run 26's build from a clean checkout ran at the same speed (tile route 3,430 s) and was stopped with its session in the engine's main route, 3.4 hours after its start | runs 06, 09, 11, 13, 14, 17 to 20 and 24 to 26 | open |

Open items stand in [signoff/pending](signoff/pending), each with its
figure and cause. The SRAM's timing view is typical-only (derated by 10%
in the constraints), so every timing figure that crosses an SRAM pin is an
estimate. Shift hold at the engine rests on static timing: Icarus takes
the routed cell delays of the tile, but no wire delays, and an engine run
with its cell delays did not end in two hours.

## Using it

The project needs these tools on the path: Yosys (with `read_slang`),
OpenROAD with OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout,
Python 3, and the installed sign-off command `signoff`, which is the
project's sign-off (only its `SIGNOFF PASS` verdict signs a level off). The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | the test command: the checks below, which CI runs on every landing |
| `make model` | checks the reference model's adder, writes `tests/cases/`, counts the MBIST coupling coverage |
| `make tile` | `sae_tile` from RTL to GDS, its timing views and abstract, IR estimate and floorplan check |
| `make engine` | `sae_engine` likewise, on the routed tile's views |
| `make -k -j4 signoff` | both levels to GDS, `signoff run` on each, then the project's own checks below, the tile's sign-off and the engine's checks side by side |
| `make -k -j4 signoff SIGNOFF_FLAGS=--release` | the release build: the same, with the release bars, against the figures in `runs/signoff.csv` |
| `make handoff` | the views for chip integration in `build/handoff/` (see the integration notes) |
| `make handoff-trial` | the hand-off set loaded in OpenSTA on its own and compared with sign-off's slacks, GDS against LEF |
| `signoff run signoff/sae_engine.toml --only lock,design,bench` | the testbench on the RTL |
| `make latency` | the uniform batch on the RTL with a probe of the first record's bank read and adder operand register load, held to 5 cycles (`scripts/latency`; it read 7 on the RTL before commit 5805d1d and failed) |

The project's own checks, each run by `make signoff` and each seen to fail
on a bad input:

| Make target | Script | What it checks |
|---|---|---|
| `flat-timing` | `scripts/flat_timing` | both routed netlists with their parasitics in one session for each mode and corner: setup and hold, clock insertion (595 ps at SS) and skew (100 ps) at every flop and SRAM, clock-tree slew (60 ps) |
| `chain-lengths` | `scripts/chain_lengths.py` | 32 chains within 2% of each other, from the chain hand-off files |
| `shift-sim` | `scripts/shift_sim` | a pattern shifted through every chain of the final netlists from the chain definition file, every cell read; the tile again with its routed cell delays at SS and FF |
| `mbist-sim` | `scripts/mbist_sim` | MBIST started and read through the TAP on the final netlists, every bank passing, then a fault of each class planted in one bank and found at its address |
| `xcheck` | `scripts/xcheck` | four-state Icarus run of the final netlists: no control output unknown after reset |
| `slvt-share` | `scripts/slvt_share.py` | SLVT at most 35% of each level's cells |
| `floorplan-final` | `scripts/check_floorplan.tcl` | tile utilization at placement, channels, pin sides, macro orientation, chains, routing layers |
| `engine-sources` | `scripts/power_sources.tcl` | the engine configuration's feed points equal the straps under the bump pads |

Every result is rebuilt from committed files under `build/`, which is
not committed. Stages write their checkpoints to `build/<level>/` and their
reports to `build/<level>/reports/`. `THREADS` sets the thread count of the
tools (4 by default), and the stages whose results depend on it are pinned
in the Makefile to the counts that their results were built with. The tile's detailed
route needs about 12 GB of memory and the engine's (and its ECO's) about 31 GB: keep large
simulation builds off the machine while they run.

The test command runs the sign-off command's lock, design, bench, coverage
and mutant checks at both levels, the tile's flow through placement with its
floorplan check, the early constraint check of both levels, and
`make latency`. It prints a
line `N passed, N failed` and fails when any step fails.
