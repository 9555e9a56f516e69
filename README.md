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

![sae_engine routed](runs/img/sae_engine_final.png)

The routed engine: tiles in two columns, the SRAM banks beside their lanes'
tiles, and the crossbar's wiring in the spine between them. The routed tile
is pictured in [run 06](runs/06_tile_signoff.rst).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the scan chains in
[doc/scan.rst](doc/scan.rst), what chip integration receives in
[doc/integration.rst](doc/integration.rst), and the review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst). The
runs that decided something are recorded in [runs/](runs/README.rst).

## Status

RTL freeze: the RTL under `rtl/` is frozen at commit 84acc45, the last commit
that changed it; the runs below were made on that RTL. A later RTL change
needs its reason from a report, a review or a failing test.

The tile is signed off: `signoff run signoff/sae_tile.toml` gave
`SIGNOFF PASS sae_tile` on its GDS, in every mode at the slow, typical and
fast corners ([run 06](runs/06_tile_signoff.rst)). The engine is not signed
off. It is routed, has its GDS and has had its first whole sign-off run
([run 08](runs/08_engine_closure.rst)), which ended `SIGNOFF FAIL`: setup
passes in every mode and corner after a threshold-swap ECO, but hold
misses in shift and capture on the register port's inputs, 232 signal pins
break the slew limit, the VSS drop is 4.19% against a 1.9% share, the
router's last 19 markers stand (8 of them shorts), and the gate simulations
stop on tile assertions that fire before reset reaches the tiles. The
crossing and netlist checks that failed in that run for want of entries in
the configuration pass with them. On the final netlists the shift
simulation passes through all 32 chains and MBIST through the TAP reports
every bank passing; flat timing misses hold by 5.8 ps at FF and finds
208 ps of slew on the clock tree.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Uniform batch, START to last drain | at most 1,800 cycles | 1,454 cycles | bench `+test=workload` | met |
| Testbench on the RTL | every run passes | 12 of 12 runs pass | `signoff --only lock,design,bench` | met |
| Coverage, lines and branches | 90% | tile 97.8% and 97.5%; engine passed | run 06; `signoff --only coverage` | met |
| Mutants caught | 26 of 30, 14 of 20 control | tile 30 of 30 and 20 of 20; engine passed | run 06; CI | met |
| Tile instances | estimate 26,000 | 25,891 synthesized, 28,906 placed cells at the end | [run 01](runs/01_trial_synthesis.rst), run 06 | E set to 40 |
| Top instances | estimate 18,000, size check 54,000 | 39,820 synthesized | engine synthesis | over the estimate |
| Tile shape and utilization | 1.6:1, 58% | 1.59:1, 57.3% placed, 65.8% after 3,453 hold cells | [run 03](runs/03_placement.rst), run 06 | met at placement |
| Top channels | at most 10 um | 8.0 um widest | floorplan check | met |
| SLVT share | at most 35% a level | tile 2.6% (743 of 28,906 cells); engine 9.5% (4,669 of 49,076) after the ECO | `scripts/slvt_share.py`, runs 06 and 08 | met |
| Scan chains | 32, within 2% | 1,525 to 1,526 flops, 34 lockup latches; all 32 chains shift on the final netlists | `scripts/chain_lengths.py`, `scripts/shift_sim`, run 08 | met |
| Tile setup and hold, every mode, SS, TT and FF | no negative slack | +44.6 ps setup at SS, +4.7 ps hold at FF | [run 06](runs/06_tile_signoff.rst) | met |
| Tile clock tree | inside the engine's 595 ps and 100 ps | 211.1 ps insertion, 26.7 ps skew, 38.9 ps clock-pin slew | run 06 | met |
| Tile power and static IR drop | 0.5% share | 4.47 mW on the accumulate pass, 0.12% | run 06 | met |
| Tile DRC, LVS, routing | clean | 0 markers, LVS passed, 0 router violations | run 06 | met |
| Engine clock insertion and skew, SS | 595 ps, 100 ps over every flop and SRAM | sign-off's latency and skew items pass; flat: 390.5 to 488.7 ps, 98.2 ps over 48,803 flops and SRAMs; the flow's own figure over the engine's flops 106.5 ps | `scripts/flat_timing`, [run 08](runs/08_engine_closure.rst) | met |
| Engine setup, every mode and corner | no negative slack | every setup item passes at sign-off; +17.4 ps at SS after the ECO (-206.2 ps before it) | run 08 | met |
| Engine hold, every mode and corner | no negative slack | func and mbist pass at sign-off; -354.8 ps at SS in shift and capture on the register port's inputs; flat timing -5.8 ps at FF on tile-to-bank paths | run 08 | open |
| Engine clock-tree slew | 60 ps | 75.2 ps at TT on 84 clock pins at sign-off; 208.2 ps at one leaf buffer's input in flat timing | run 08 | open |
| Engine signal slew | 320 ps | 232 pins over at SS, worst 493 ps | run 08 | open |
| Engine routing, DRC, LVS | clean | no global-route overflow; 19 router markers after ten rounds, in the crossbar's middle, which sign-off's routing check counts too (8 shorts); 7 shorts in LVS; sign-off's DRC passes (its deck ran on 212 of the die's 1,058 windows) | run 08 | open |
| Static IR drop, engine | 1.9% share | VDD passes; VSS 4.19% at the clock root's delay buffers in a channel | run 08 | open |
| Engine sign-off in every mode | `SIGNOFF PASS` | `SIGNOFF FAIL` on the first whole run | run 08 | open |
| Shift simulation of 32 chains, MBIST through the TAP, four-state check on the final netlists | pass | shift 32 chains passed (1,041 s), MBIST 16 banks passed (413 s), no control output unknown (141 s) | `scripts/shift_sim`, `scripts/mbist_sim`, `scripts/xcheck`, run 08 | met |
| Flat timing across both levels | pass | hold and clock slew miss as above | `scripts/flat_timing`, run 08 | open |

Open items stand in [signoff/pending](signoff/pending). The SRAM's timing
view is typical-only (derated by 10% in the constraints), so every timing
figure that crosses an SRAM pin is an estimate.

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
| `make -k signoff` | both levels to GDS, `signoff run` on each, then the project's own checks below |
| `make handoff` | the views for chip integration in `build/handoff/` (see the integration notes) |
| `signoff run signoff/sae_engine.toml --only lock,design,bench` | the testbench on the RTL |

The project's own checks, each run by `make signoff` and each seen to fail
on a bad input:

| Make target | Script | What it checks |
|---|---|---|
| `flat-timing` | `scripts/flat_timing` | both routed netlists with their parasitics in one session for each mode and corner: setup and hold, clock insertion (595 ps at SS) and skew (100 ps) at every flop and SRAM, clock-tree slew (60 ps) |
| `chain-lengths` | `scripts/chain_lengths.py` | 32 chains within 2% of each other, from the chain hand-off files |
| `shift-sim` | `scripts/shift_sim` | a pattern shifted through every chain of the final netlists |
| `mbist-sim` | `scripts/mbist_sim` | MBIST started and read through the TAP on the final netlists, every bank passing |
| `xcheck` | `scripts/xcheck` | four-state Icarus run of the final netlists: no control output unknown after reset |
| `slvt-share` | `scripts/slvt_share.py` | SLVT at most 35% of each level's cells |
| `floorplan-final` | `scripts/check_floorplan.tcl` | tile utilization at placement, channels, pin sides, macro orientation, chains, routing layers |
| `engine-sources` | `scripts/power_sources.tcl` | the engine configuration's feed points equal the straps under the bump pads |

Every result is rebuilt from committed files under `build/`, which is
not committed. Stages write their checkpoints to `build/<level>/` and their
reports to `build/<level>/reports/`. `THREADS` sets the thread count of every
tool (4 by default); runs repeat exactly at a fixed count. The tile's detailed
route needs about 12 GB of memory and the engine's about 31 GB: keep large
simulation builds off the machine while they run.

The test command runs the sign-off command's lock, design, bench, coverage
and mutant checks at both levels, the tile's flow through placement with its
floorplan check, and the early constraint check of both levels. It prints a
line `N passed, N failed` and fails when any step fails.
