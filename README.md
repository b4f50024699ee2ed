# kollam-imp: 400GbE-to-ODUflex IMP mapper

The IMP mapper carries one 400GbE client into an ODUflex payload by idle mapping. It takes eight 66b blocks per cycle from the PCS on `clk_rx`, buffers them in nine two-clock SRAMs, deletes or inserts idle blocks between packets to follow the ODUflex rate, transcodes the blocks to 256b/257b and packs them into 512-bit payload words on `clk_core` (1.09375 GHz), one word per slot grant. A 32-bit AHB-Lite port on `clk_fab` holds the configuration, the resize ramp and the counters. The block is hardened flat in ASAP7 with a clock trunk and four regional clock gates; the die carries four copies.

![Placement after the clock tree, cells by unit, SRAMs outlined, trunk, taps and regional gates marked, runs R05 and R07](runs/r05_placed.png)

The block is **signed off** by the sign-off command. Release 1.1 gives the top timing models with min and max arcs and the block's derates, and its flow's shift hold repair works from its own analysis of every scan path. Run R10 rebuilt the block of release 1.0 from the shift hold stage with the flow of commit 9ae3194 (RTL frozen at 0d5122f, outline unchanged), and the whole sign-off command with `--release` on commit b6882d5, which holds R10's views, ended SIGNOFF PASS, 30 checks passed. Its record check read the record that a `--record` run beside it had written a moment before; against the R07 record every main figure lies within 2% (cell area -0.6%, wire length +0.4%, power -0.1%, slacks within 1.2 ps). Run R11, the same command on the release commit 31655c9, ended SIGNOFF PASS with the same figures, its record check 16 of 16 within 2% of R10's record, and CI passed on 31655c9. The project's own checks pass on the same block (clock and trunk reports, floorplan, scan report, shift and four-state simulations, views check, each with its failing cases). Run R12, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of 31655c9 with an empty build, rebuilt the whole block from synthesis in 4 h 42 min and ended SIGNOFF PASS with R10's figures (29 passed; the lock check, not applicable in that folder, passed alone there), every committed view byte for byte, and every own check passing (R10 record, section 6). Release 1.0 (commit 582a493, runs R07 to R09) was likewise built by `make signoff` from a clean checkout. The table gives each target against the figure measured, with the run that gave it.

| Target | Value | Measured | Run | State |
|---|---|---|---|---|
| Throughput `blocks_per_cycle` | at least 5.71 | 5.7151 | R10, bench `workload` | met |
| Bench runs; mutants; coverage | all pass; 26 of 30 and 14 of 20; 90% | 12 of 12; 29 of 30 and 19 of 20; 99.1% lines, 98.8% branches | R10 | met |
| Bench runs at 25 seeds | all pass | 300 of 300 | `make bench_seeds`, CI of the release commit 31655c9 | met |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | R10 | met |
| Setup, func, SS / TT / FF | at least 0 | +8.9 / +158.1 / +197.1 ps | R10 | met |
| Hold, func, SS / TT / FF | at least 0 | +27.6 / +15.8 / +9.5 ps | R10 | met |
| Setup and hold, shift, SS / TT / FF | at least 0 | setup over 4.8 ns; hold +27.6 / +15.8 / +9.5 ps, at the scan inputs +32.7 / +21.5 / +12.7 ps | R10 | met |
| Slew, capacitance, fanout | within limits | no pin over, both modes, every corner | R10 | met |
| `clk_core` insertion and skew at SS | at most 350 ps and 80 ps | 315.1 ps and 75.8 ps (derated skew 117.3 ps) | R10 block, own clock report | met |
| `clk_rx` insertion and skew at SS | at most 350 ps and 80 ps | 216.2 ps and 57.6 ps (derated skew 85.0 ps) | R10 block, own clock report | met |
| Regional gates | four single gates, tap at most 120 ps | four, taps 71.9 to 87.9 ps | R10 block, trunk report | met |
| Gate enables | setup met in both modes | 322.6 to 557.4 ps in func, over 9.4 ns in shift | R10 block, trunk report | met |
| Gated `clk_core` flops | at least 90% | 95.0% (6,686 of 7,037) | R10 block, trunk report | met |
| SLVT share | at most 25% of instances | 4.3% with fill and decap (6,347 of 148,973), 4.7% without (2,859 of 61,035) | R10 block | met |
| Port registers | within 5% of the period of the mean arrival | within 18.5 ps (`clk_core`), 31.0 ps (`clk_rx`) | R10 block, own clock report | met |
| Scan chains | 16 within 5%, `clk_rx` on own chains | 16, 551 to 577 (4.7%), 3 `clk_rx` chains | R07 flow, scan report | met |
| Die area | at most 22,478 um2 | 22,478 um2 (188.352 x 119.340 um) | R10, goal | met |
| Utilization | 48% at the floorplan | 47% placed, 50.1% routed (10,615 um2 of 21,167) | R10 | met |
| Static IR drop | at most 3% per rail | 1.49% VDD, 1.41% VSS, fed at assumed M8 crossings | R10 | met |
| DRC, LVS, routing | clean | 0 violations; LVS and routing pass | R10 | met |
| Spare cells | clusters over datapath and control | 12 clusters, 120 cells, listed in the integration notes | R07 flow | met |
| Power, workload at TT | none | 86.6 mW, of which the nine SRAMs 39.2 mW from their view plus 1.5 mW each from the limits | R10 | figure |

The sign-off figures above come from run R10, and the others from the project's own reports on the block of R10. Its record is `runs/r10_release_1_1.rst`, and `runs/runs.rst` lists every run. The timing models against the flat block and the shift hold figures are in the record and the integration notes.

## Clock figures

The project's clock report (`scripts/clock_report.py`) reads every clock pin of a clock, register and SRAM pins alike, from the routed block with its extracted parasitics at SS, one corner loaded. A pin's latency is the midpoint of its early and late arrival. **Insertion** is the latest late arrival of any pin of the clock. **Skew** is the spread of the latencies, latest minus earliest. The **derated skew** beside it is the latest late arrival minus the earliest early arrival, with the constraints' 5% early and late derates on cells and wires; it is reported and not held to a limit. The targets, 350 ps of insertion and 80 ps of skew, apply to `clk_core` and `clk_rx`.

## Open items

`signoff/pending` holds no row: the sign-off command reports nothing open. The items that stay open in the project are the known weaknesses below.

**RTL freeze.** The RTL is frozen at commit 0d5122f, the RTL of the first full pass. The outline is fixed with it: die 188.352 x 119.340 um (22,478 um2), core 184.032 x 115.020 um (21,167 um2), 1.6:1. A later change to the RTL goes through an ECO script on the routed database, with the RTL change as a patch in `eco/`.

## Known weaknesses

- Each regional gate's enable passes one inverter after its flop, since the scan flops have only an inverted output; the plan asks for wire alone. The enables' setup slack is 349 ps and more, over 10% of the period, so the inverter stays and is listed here.
- OpenROAD's setup repair re-times the whole block after each move once the tree is built, about 5 s a move with the slow corner alone and no progress with both corners loaded. Setup is repaired on the tree with SS alone (capped at 300 iterations) and closed after routing by Vt swaps (`flow/eco_vt.tcl`, 2,794 cells).
- The placement estimate of clock wires is what lost the most between the tree and the routed block (the latest `clk_core` sinks moved 30 ps later); the signal wire RC of the platform matches the extraction within 4.5 ps on average (`make calibrate`, R05 record section 8). The clock ECO round mends the tree after routing rather than at the tree stage.
- Clock nets are given M5 to M7 at global route, but the routed leaf nets still run 9,367 um on M2 and M3 (clock routing picture of R10, `runs/r10_clock_route.png`).
- The three earliest `clk_core` sinks (216 to 222 ps) hang directly on level-5 buffers of the pack and transcoder branches.
- Two mutants change no output and no test can catch them; both are listed with their reason in the specification, Table 12. The A1 latency is measured by a probe outside the bench (`tests/latency/`), since the bench also runs on netlists.
- Bench seeds 65, 70 and 103 of `pause` and 95 of `reset_rx` failed with "idle block inserted inside a packet". The checker was at fault. Idles carry no tag, and after whole client words are lost (dropped on a full buffer or cleared by the reset handshake) the first kept word's own idles matched no expected block. The checker now holds such idles and judges them at the next block, which must be a tagged block after a loss with that many kept idles ahead of it. Every run passes at the default seed and at seeds 1 to 20, 65, 70, 95 and 103 (`make bench_seeds`, 300 runs, part of `make ci`), and the 252 runs that passed before print the same output; the former checker fails `pause` at seed 65 under the same script. Two cases stay unchecked: whole idle-only words next to a loss cannot be told apart from inserted ones, and when none of the first kept word's idles leave, their deletion is not caught. Seed 95 also showed that a reset handshake completed inside a stall leaves the packet state set, which the specification now states (section 6.1); the model now keeps the packet state across a handshake that completes while staging is full and clears it in cycles with room for a word while `rd_active` is 0, and two model tests check both cases (each fails on the model without its half). The model's gate follows staging room alone, not the T2 condition of the stall, so its gate can differ from the block's by a cycle or two. The `gaps` run's grant rate was lowered to 64.8% of cycles, 0.4% over its 90% client, after seeds 6 and 17 ran the buffer dry at the former 72%, which lies outside the rate range of the specification.
- The timing models carry scalar setup and hold checks, taken at the input slews that the constraints' drivers give, and their output tables follow the load alone. A top whose drivers give other slews, or whose clock pins see another slew, gets arcs from the block's own conditions. The reset, scan and `rx_align` inputs carry arcs that reproduce their flat slack, although the constraints bound them by exceptions.
- The flow's two shift sessions read the shift SDC through the same six lines in `flow/repair_hold.tcl` and `flow/eco.tcl` (found by `duplicates`); folding them into `flow/shift_case.tcl` changes both files and so reruns the flow from the hold stages, and was left for the next change that reruns it.
- The netlists, SPEF, DEF and GDS of the hand-off are built by `make views gds` and not committed; the GDS is 85.4 MB (13.0 MB compressed). The GDS of release 1.1 holds its write time, so its checksum in the release notes cannot be reproduced; the GDS writer now writes no time, and the release notes give R12's checksum with the time left out.
- The trunk's statistical skew (integration notes, section 3.3) exceeds 80 ps at its 99.7% quantile at both readings of the derate on the block of R10: 91.4 ps with the 5% derate taken as one sigma and 80.9 ps at three sigma (R07's block: 82.9 and 71.7 ps). The nominal `clk_core` skew rose from 67.0 to 75.8 ps in the rebuild, since the latest sinks (`u_idle_adapt.decided_lanes` on the adapt branch) arrive 7.8 ps later than R07's latest pin. The cause is in the first global route (R10 record, section 4): the branch's level-2 net keeps to M5 and M6 and detours around a full M6 row (82.2 um against 43.4 um), where R07's route of it broke the clock layer range on M2 to M4, and a signal net now runs beside the gate's output on M5. Only the shift hold netlist differs ahead of that route, so the change comes from the router's congestion settling over the whole block. The kit has no statistical data to settle the sigma. The reference on combining an H-tree with a buffer tree carries no title in the copy that was read, so it is cited by its section heading.
- The read-data select of `u_block_buffer.rd_blocks` fans out to 1,120 pins along the three SRAM channels; a buffer tree serves it within the slew limit, and a register duplicated per channel (an RTL change) would shorten it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural model of the SRAM macro |
| `model/` | Python reference model of the datapath |
| `tb/` | self-checking top-level testbench |
| `tests/` | model and script tests, the A1 latency probe, scan and four-state simulations, and the bad inputs that each own check must fail on (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with `config.mk` and the margins in `place.mk` and `repair.mk` |
| `scripts/` | report, check and picture scripts |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `views/` | hand-off views (LEF, early and late Liberty at SS, TT and FF, SDC, scan description), generated by `make views_commit` |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from it signs the block off.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs the sign-off checks lock, design, bench, coverage and mutants, the flow through scan stitching with the floorplan and scan checks and `signoff --early`, the scan report, the four-state simulation, every bench run at 25 seeds, and the model, script and A1 latency tests (about 25 minutes) |
| `make place` | synthesis to detailed placement |
| `make cts`, `make route_global`, `make route_detail` | the tree, its setup and hold repairs, and routing |
| `make closure` | routing and the ECO rounds on the routed block (Vt, clock, func, shift, Vt; once for each routed database and set of ECO files), then the GDS and the views |
| `make signoff` | the whole flow, the whole sign-off run and the project's own checks (clock and trunk reports, trunk Monte Carlo, floorplan, scan report and simulations, views check and its failing cases) |
| `make views`, `make views_check`, `make views_commit` | hand-off views, the model against the flat block, and the copies in `views/` |
| `make pictures`, `make calibrate` | layout pictures; placement wire RC against the routed extraction |
| `make bench_seeds`, `make shift_probe` | every bench run at the default seed and 24 others; scan input hold paths and the number of hold checks in a shift session, with the shift SDC as it stands and as the flow's shift sessions read it |

Stages keep their databases under `build/imp_mapper/STAGE/`, and each stage starts from the one before it. A stage is redone when the content of its inputs changes.
