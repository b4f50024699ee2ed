# kollam-imp: 400GbE-to-ODUflex IMP mapper

The IMP mapper carries one 400GbE client into an ODUflex payload by idle mapping. It takes eight 66b blocks per cycle from the PCS on `clk_rx`, buffers them in nine two-clock SRAMs, deletes or inserts idle blocks between packets to follow the ODUflex rate, transcodes the blocks to 256b/257b and packs them into 512-bit payload words on `clk_core` (1.09375 GHz), one word per slot grant. A 32-bit AHB-Lite port on `clk_fab` holds the configuration, the resize ramp and the counters. The block is hardened flat in ASAP7 with a clock trunk and four regional clock gates; the die carries four copies.

![Placement after the clock tree, cells by unit, SRAMs outlined, trunk, taps and regional gates marked, run R18 (release 1.5)](runs/r18_placed.png)

The block is **signed off at release 1.5**. Release 1.5 mends one design bug of release 1.4 in the RTL: a stall's moves read client words into R0 and R1 while A2 held a local fault word, so a second client stop in the same pause of grants let `rd_active` rise with no local fault word between the two clients and joined them in the payload. Now `rd_active` rises only when, in addition, R0 and R1 hold no word (release notes, section 1; specification, section 5.3). The directed run `stop_in_stall` fails on release 1.4 and passes on release 1.5 at every `ADJ_PER_WORD` (`make bench_directed`). Run R17 laid the mended RTL out first and its trunk report failed, with three buffers before the xcode gate's enable (`runs/r17_release_1_5.rst`); the tree stage now holds the regional gates' enable chains (commit 680a4ac). Run R18 laid the block out again: `make closure` on a clone moved to 680a4ac, the views committed at bb5a432, `signoff run signoff/imp_mapper.toml --record` on that commit (SIGNOFF PASS, 28 passed, figures committed at 480da9a), and on 480da9a `make signoff SIGNOFF_FLAGS=--release` in the same clone found the closure done and gave **SIGNOFF PASS** (29 passed, rebuilt 11 of 11, record 16 of 16) with both modes at SS, TT and FF against the locked limits; every project check passed and the make exited 0 (`runs/r18_release_1_5.rst`). A second `make signoff SIGNOFF_FLAGS=--release`, as one command from an empty build in a clean clone of cb62b2c (moved to bb5a432 and to 480da9a before its sign-off step, since they add only the views and the record), rebuilt the block to the same final DEF, byte for byte, and exited 0 after 5 h 28 min beside other runs: SIGNOFF PASS (29 passed, rebuilt 11 of 11, record 16 of 16) and every own check passed.

Release 1.4 (run R16, `runs/r16_release_1_4.rst`) is `rtl/` at commit d6617f6 with the views of commit 6378464; it mended the empty stages that a stall held (release notes, section 2). Release 1.3 (run R15, `runs/r15_release_1_3.rst`) is `rtl/` at commit 1722701 with the views of commit 982af27. Release 1.2 was a metal-only ECO on the routed block of release 1.1 (release notes, section 4). Its files (`eco/`, `signoff/imp_mapper_eco1.toml`, `views/eco1/`) stay in the tree outside the build and CI, since the later layouts no longer need them; they run at commit c745c29, where `make signoff` builds release 1.1 and applies the ECO. Run R13 signed it off (`runs/r13_eco1.rst`).

The table gives every target against the release 1.5 block of run R18 (views committed at bb5a432, release run on 480da9a) and the RTL figures of the CI run of 680a4ac, whose RTL is that of R18.

| Target | Value | Measured | Run | State |
|---|---|---|---|---|
| Throughput `blocks_per_cycle` | at least 5.71 | 5.7145 | R18 release run, bench `workload` | met |
| Bench runs; mutants; coverage | all pass; 26 of 30 and 14 of 20; 90% | 17 of 17 items; 27 of 30 and 17 of 20 (survivors 19, 23, 30, 90, 105 and 108); coverage 3 of 3 items | R18 release run | met |
| Bench runs at 25 seeds | all pass | 300 of 300 | CI run of 680a4ac, `make bench_seeds` | met |
| Directed runs of the seven mends of releases 1.3 to 1.5, `ADJ_PER_WORD` 1 to 4 | all pass | 28 of 28 | CI run of 680a4ac, `make bench_directed` | met |
| Gate-level runs; equivalence of netlist and RTL | all pass; proved | 24 of 24; 6 of 6 | R18 release run | met |
| Setup, func, SS / TT / FF | at least 0 | +7.9 / +125.6 / +167.1 ps | R18 release run | met |
| Hold, func, SS / TT / FF | at least 0 | +27.1 / +15.7 / +10.0 ps | R18 release run | met |
| Setup and hold, shift, SS / TT / FF | at least 0 | setup over 4.8 ns; hold +27.1 / +15.7 / +10.0 ps | R18 release run | met |
| Slew, capacitance, fanout | within limits | no pin over, both modes, every corner (electrical 13 of 13) | R18 release run | met |
| `clk_core` insertion and skew at SS | at most 350 ps and 80 ps | 321.8 ps and 67.8 ps (derated skew 110.2 ps) | R18 block, own clock report | met |
| `clk_rx` insertion and skew at SS | at most 350 ps and 80 ps | 214.7 ps and 48.7 ps (derated skew 76.9 ps) | R18 block, own clock report | met |
| Regional gates | four single gates, tap at most 120 ps | four, taps 76.5 to 91.9 ps | R18 block, trunk report | met |
| Gate enables | setup met in both modes; flop beside the gate with wire between | 504.6 to 562.4 ps in func, over 9.5 ns in shift; each flop 2.0 to 2.6 um from its gate with one inverter between | R18 block, trunk report | met |
| Gated `clk_core` flops | at least 90% | 94.9% (6,687 of 7,045) | R18 block, trunk report | met |
| SLVT share | at most 25% of instances | 6.0% with fill and decap (9,320 of 155,322), 6.4% without (4,184 of 65,396) | R18 block | met |
| Port registers | within 5% of the period of the mean arrival | within 23.6 ps (`clk_core`), 29.0 ps (`clk_rx`) | R18 block, own clock report | met |
| Scan chains | 16 within 5%, `clk_rx` on own chains | 16, 551 to 578 (4.90%), 3 `clk_rx` chains, 8,906 of 8,906 flops; shift simulation through all 16 | R18 block, scan report | met |
| A1 latency | at most 11 cycles with grants | 11 (16 at the ODUflex grant rate) | probe on the RTL of c7805cb, in a clone of 680a4ac | met |
| Die area | at most 22,478 um2 | 22,478 um2 (188.352 x 119.340 um) | R18, goal | met |
| Static IR drop | at most 1.5% per rail, the block's share | 1.49% VDD (10.5 mV), 1.46% VSS (10.2 mV), fed at assumed M8 crossings | R18 release run | met |
| DRC, LVS, routing | clean | DRC 3 of 3 items (46 of 228 windows); LVS 7 of 7; routing 6 of 6 | R18 release run | met |
| Views against the flat block | within tolerance | 0 misses at SS, TT and FF | R18 block, views check | met |
| Spare cells | clusters over datapath and control | 12 clusters, 120 cells | R18 | met |
| Model, script, latency probe and views tests | all pass | 65 passed | CI run of 680a4ac | met |
| Flow through scan stitching, `signoff --early` | pass | 4 checks passed (sdc 22 of 22 items among them) | CI run of 680a4ac | met |
| Power, workload at TT | none | 88.0 mW (88.022) | R18 release run | figure |

Against release 1.4's block (R16), setup at SS is 1.8 ps higher, hold at FF the same, the `clk_core` skew 10.8 ps higher, the synthesised netlist 122 cells larger and the workload power the same (88.022 against 88.045 mW) (R18 record, section 8). Run R18's record is `runs/r18_release_1_5.rst`, and `runs/runs.rst` lists every run.

## Clock figures

The project's clock report (`scripts/clock_report.py`) reads every clock pin of a clock, register and SRAM pins alike, from the routed block with its extracted parasitics at SS, one corner loaded. A pin's latency is the midpoint of its early and late arrival. **Insertion** is the latest late arrival of any pin of the clock. **Skew** is the spread of the latencies, latest minus earliest. The **derated skew** beside it is the latest late arrival minus the earliest early arrival, with the constraints' 5% early and late derates on cells and wires; it is reported and not held to a limit. The targets, 350 ps of insertion and 80 ps of skew, apply to `clk_core` and `clk_rx`.

## Open items

`signoff/pending` holds no row. Open:

- **`make signoff` from a clean checkout of release 1.2** (commit c745c29): never run to its end.
- **The one-command release run of release 1.5** (above) passed, but its clone was moved between commits during the run, so no single commit stood from its start to its end.
- Mutants 19 and 105 of the sign-off's draw, both in the stall's logic of release 1.4, survive every bench and directed run, `stop_in_stall` among them (R18 record, section 7).
- The CI run of 680a4ac took 55 minutes (3,316 s, exit 0) with a layout run beside it, against an aim of 20 minutes; earlier CI runs took 31 to 42 minutes. Its pytest part alone took 13.7 minutes.
- The known weaknesses below.

**RTL freeze.** The RTL of release 1.5 is `rtl/` at commit c7805cb (R0 and R1 empty for the rise of `rd_active`); later commits change no RTL. The RTL of release 1.4 is `rtl/` at commit d6617f6 (the stall's moves over empty stages). The RTL of release 1.3 is `rtl/` at commit 1722701. The outline is that of release 1.1: die 188.352 x 119.340 um (22,478 um2), core 184.032 x 115.020 um (21,167 um2), 1.6:1. Release 1.1's RTL is `rtl/` at 31655c9, and release 1.2's is that RTL with `eco/eco1.patch`.

## Known weaknesses

- Each regional gate's enable passes one inverter after its flop, since the scan flops have only an inverted output; the plan asks for wire alone. The enables' setup slack is 504.6 ps and more on the R18 block, over 10% of the period, so the inverter stays and is listed here. The enable flops' outputs also feed other logic and scan inputs, and on R17's block the repairs had put three buffers between the xcode flop and its inverter; since release 1.5 the tree stage moves those other loads behind a buffer of their own (`enable_fanout_*`) and holds the chain's nets, so those loads see the flop's output one buffer later.
- OpenROAD's setup repair re-times the whole block after each move once the tree is built, about 5 s a move with the slow corner alone and no progress with both corners loaded. Setup is repaired on the tree with SS alone (capped at 300 iterations) and closed after routing by Vt swaps (`flow/eco_vt.tcl`; 3,080 and 0 cells in R16's two rounds).
- The placement estimate of clock wires is what lost the most between the tree and the routed block (the latest `clk_core` sinks moved 30 ps later); the signal wire RC of the platform matches the extraction within 4.5 ps on average (`make calibrate`, R05 record section 8). The clock ECO round mends the tree after routing rather than at the tree stage.
- Clock nets are given M5 to M7 at global route, but the routed leaf nets still ran 10,409 um on M2 and M3 on the R15 block (clock routing picture of R15, `runs/r15_clock_route.png`); the clock nets' own layer lengths were not read on R16's block (its picture is `runs/r16_clock_route.png`).
- On the R15 block the earliest `clk_core` sinks are `u_transcoder.t2_word[203]` and `[260]` at 226.8 and 227.0 ps on the transcoder branch, 32 ps under the mean of 259.2 ps; the buffers that drive them were not traced. On R10's block the three earliest (216 to 222 ps) hung directly on level-5 buffers of the pack and transcoder branches.
- Two mutants change no output and no test can catch them; both are listed with their reason in the specification, Table 12. The A1 latency is measured by a probe outside the bench (`tests/latency/`), since the bench also runs on netlists.
- Bench seeds 65, 70 and 103 of `pause` and 95 of `reset_rx` failed with "idle block inserted inside a packet". The checker was at fault. Idles carry no tag, and after whole client words are lost (dropped on a full buffer or cleared by the reset handshake) the first kept word's own idles matched no expected block. The checker now holds such idles and judges them at the next block, which must be a tagged block after a loss with that many kept idles ahead of it. Every run passes at the default seed and at seeds 1 to 20, 65, 70, 95 and 103 (`make bench_seeds`, 300 runs, part of `make ci`), and the 252 runs that passed before print the same output; the former checker fails `pause` at seed 65 under the same script. Two cases stay unchecked: whole idle-only words next to a loss cannot be told apart from inserted ones, and when none of the first kept word's idles leave, their deletion is not caught. Seed 95 also showed that a reset handshake completed inside a stall leaves the packet state set and puts no local fault word between the clients; release 1.2 corrects it, and its patched bench requires a local fault word between the clients of every handshake and checks the new client's first gap, so `reset_rx` fails on the 1.1 RTL at every seed. Of this allowance for idles after a loss, the patched bench drops the part that let the cut packet pass (idles decoded inside the old client's packet ahead of the next client's block now fail). The `gaps` run's grant rate was lowered to 64.8% of cycles, 0.4% over its 90% client, after seeds 6 and 17 ran the buffer dry at the former 72%, which lies outside the rate range of the specification.
- The timing models carry scalar setup and hold checks, taken at the input slews that the constraints' drivers give, and their output tables follow the load alone. A top whose drivers give other slews, or whose clock pins see another slew, gets arcs from the block's own conditions. The reset, scan and `rx_align` inputs carry arcs that reproduce their flat slack, although the constraints bound them by exceptions.
- The flow's two shift sessions read the shift SDC through the same six lines in `flow/repair_hold.tcl` and `flow/eco.tcl` (found by `duplicates`); folding them into `flow/shift_case.tcl` changes both files and so reruns the flow from the hold stages; release 1.5 reruns those stages but takes no change beyond its mend and the enable chains, so it stays.
- The netlists, SPEF, DEF and GDS of the hand-off are built by `make views gds` and not committed; the GDS of release 1.4 is 91.3 MB (13.9 MB compressed), and the release notes give its SHA-256 from R16. The GDS of release 1.1 holds its write time, so its checksum in the release notes cannot be reproduced; the GDS writer writes no time since then.
- The trunk's statistical skew (integration notes, section 3.3) at its 99.7% quantile with the 5% derate taken as one sigma is 86.0 ps on the release 1.5 block of R18 (73.6 ps at three sigma), over 80 ps; it was 74.9 ps on R16's block, 90.9 ps on R15's, 91.4 on R10's, 82.9 on R07's, so it moves with each layout by more than its margin. In release 1.1 the nominal `clk_core` skew rose from 67.0 to 75.8 ps in the rebuild, since the latest sinks (`u_idle_adapt.decided_lanes` on the adapt branch) arrive 7.8 ps later than R07's latest pin. The cause is in the first global route (R10 record, section 4): the branch's level-2 net keeps to M5 and M6 and detours around a full M6 row (82.2 um against 43.4 um), where R07's route of it broke the clock layer range on M2 to M4, and a signal net now runs beside the gate's output on M5. Only the shift hold netlist differs ahead of that route, so the change comes from the router's congestion settling over the whole block. The kit has no statistical data to settle the sigma. The reference on combining an H-tree with a buffer tree carries no title in the copy that was read, so it is cited by its section heading.
- With grants withheld, `rd_active` (`STATUS` bit 0) stays 0 after a client reset, an alignment loss or a change of `ENABLE` or `FORCE_LF` unless the last word decided before the grants stopped was a local fault word and no client word has been read since, and client words meanwhile are discarded without a count (design review, ER-2). A bring-up sequence that waits for that bit before it grants can hang, as the integration notes say. The cases in which `rd_active` rises with no grant (after a core reset or an `ENABLE` cleared while grants flowed) are judged only by the directed run `stop_in_stall`, not by the sign-off's bench runs.
- The bench judges a client change only at `rst_rx_n`, `rx_align`, a stopped `clk_rx` and `CONTROL` writes through its register task; `STATUS` bits 0 and 1 are judged only in the phases with grants withheld, since elsewhere they race the handshake. The rise after grants return is bounded at 200 ns by one `STATUS` read.
- The floorplan check judges a placed database before fill. On a routed one it counts the fill into the utilization and its chain trace stops at the shift hold buffers (tried on the final databases of release 1.1 and of the ECO of release 1.2: the same five failures on each), so `make check` runs it on the placed database.
- The rule on grant runs after a stall (specification, section 6.2) holds once the stall has filled R1 to T1, which takes up to six of its edges, one every second cycle. A pause of fewer than about 13 cycles that follows a gap in which the buffer ran empty can leave empty stages, and a run of grants right after it can find staging short while the buffer holds the few words that arrived during the pause. No bench run judges such short pauses.
- The directed run `grant_runs` runs one seed with fixed period lengths (ten rounds at 72.2% and ten at 70.0%), so it meets twenty pauses. In its rounds at 70.0% the buffer still reads 0 or 1 word in `STATUS` before each pause, as at 72.2%, so they do not reach a pause with words left in the buffer. While it runs, the bench's check against local fault words without a cause is off, replaced by its count of whole underrun words, and the lost-block check is off from each pause to 400 cycles after its run of grants, as in `drain`.
- The stage holds of the stall put a hold multiplexer on about 2,400 flops of A2 to T1 and on the A1 state: the synthesised netlist has 64,642 cells against 59,132 for release 1.3 (run R16). At global route 72 endpoints of `u_idle_adapt.decided_lanes` and 9 of `decided_insert`, which end in the A2 hold multiplexer, missed setup by up to 32.2 ps before the first Vt round closed them; that round swapped 3,080 cells, against 1,470 in R15.
- The placer put `u_packer.grant_q` 63 um west and 87 um south of the `odu_grant` pin on the R16 block, and its clock on the ungated branch arrives about 63 ps after the packer registers that it feeds; the first Vt round closed the paths. A try that held the register beside its pin through the timing-driven placement gave no better setup at global route (-49.9 against -53.9 ps) and was dropped (R16 record, section 1).
- With `FILL_LOW` and `FILL_HIGH` at most 50, the deletion capacity bounds the rate offset that the block tracks: a rate offset that needs more deletions than the gaps offer (specification, section 7.3), such as jumbo packets with the shortest gaps at grants 1% slower than the client, or 1,518-byte packets with gaps of two or three idle blocks at 2% slower, overflows the buffer and drops client words, which `CNT_DROPPED` counts.
- The reference model has no pipeline, no `active_echo` and no handshake, so the five mends of release 1.3 in those parts, the stall's moves of release 1.4 and the condition of release 1.5 on R0 and R1 for the rise of `rd_active` are judged by the bench and its directed runs alone. The model has no R0 and R1; its rise waits for a local fault word made after each fall, which meets the same rule.
- The restart of the 12-cycle rest of the reset handshake while `clk_rx` is stopped is not checked by any bench run; a mutant that drops the restart survives the project's own trials.
- The mend of the configuration handshake shows at the ports only as local fault words during a register-block reset; the directed run `snap_reset` judges it there.
- The directed run `stop_in_stall` runs one seed with six fixed sets of delays (specification, section 10). Its client is silent from the first stop until `STATUS` shows `rd_active` at 1, not at line rate, so that the two words that the stall reads are known and end inside a packet; the design discards words sent in that time in any case. Whether R0 and R1 hold words and whether the stall is set is inferred from the payload and from the grants withheld, not observed. The bench's check that idles are adjusted in the new client's first gap does not fire on release 1.4 in this run, since words dropped at the full buffer raise its count of client idles; the local fault count and the packet state check catch the failure there. Eight local fault blocks between the clients are counted as blocks, not checked as one aligned word.
- The bench takes `ADJ_PER_WORD` as a parameter only when built with the define `IMP_TB_ADJ_PER_WORD`, as `tests/directed/run.sh` builds it; the sign-off's bench runs build it at the design's default.
- `duplicates` on the changes of release 1.4 finds one shape shared by `run_grant_runs` and `run_drain` in the bench; on those of release 1.3 it finds the AHB address-phase shape twice in the bench, the verdict shape of `tests/directed/run.sh` and `tests/seeds/run.sh`, and a repeated test shape in `tests/test_model.py`; they were left as they are.
- The read-data select of `u_block_buffer.rd_blocks` fans out to 1,120 pins along the three SRAM channels; a buffer tree serves it within the slew limit, and a register duplicated per channel (an RTL change) would shorten it.

- Three sign-off figures of the release 1.5 block have little margin: func setup at SS is +7.9 ps (`u_packer.grant_q` to `p1_data` before the Vt rounds), the static IR drop is 1.49% on VDD and 1.46% on VSS against 1.5%, and func hold at FF is +10.0 ps (R18 release run). The sign-off command's notes on closing report hold inside a block 4 to 6 ps worse in flat timing at a top than alone; the top's flat timing of this block has not been run.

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
| `views/` | hand-off views of release 1.5 (LEF, early and late Liberty at SS, TT and FF, SDC, scan description) from run R18, generated by `make views_commit`, and those of release 1.2 in `views/eco1/` |
| `eco/` | the ECO of release 1.2: the patch, the design file of the patched copy, the stage scripts and their make rules; outside the build and CI, they run at commit c745c29 |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from it signs the block off.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs the sign-off checks lock, design, bench, coverage and mutants on the RTL in `rtl/`, the flow through scan stitching with the floorplan and scan checks and `signoff --early`, the scan report, the four-state simulation, every bench run at 25 seeds, the directed runs at `ADJ_PER_WORD` 1 to 4, and the model, script and A1 latency tests (55 minutes on 680a4ac in a clean clone, with `env -i`, the system `PATH` and an empty `HOME`, beside a layout run of 8 threads) |
| `make place` | synthesis to detailed placement |
| `make cts`, `make route_global`, `make route_detail` | the tree, its setup and hold repairs, and routing |
| `make closure` | routing and the ECO rounds on the routed block (Vt, clock, func, shift, Vt, func, Vt; once for each routed database and set of ECO files), then the GDS and the views |
| `make signoff` | the whole flow, the sign-off command on `signoff/imp_mapper.toml` and the project's own checks (clock and trunk reports, trunk Monte Carlo, floorplan, scan report and simulations, four-state simulation, views check and its failing cases) |
| `make views`, `make views_check`, `make views_commit` | hand-off views, the model against the flat block, and the copies in `views/` |
| `make pictures`, `make calibrate` | layout pictures; placement wire RC against the routed extraction |
| `make bench_seeds`, `make bench_directed`, `make shift_probe` | every bench run at the default seed and 24 others; the seven directed runs at `ADJ_PER_WORD` 1 to 4; scan input hold paths and the number of hold checks in a shift session, with the shift SDC as it stands and as the flow's shift sessions read it |

Stages keep their databases under `build/imp_mapper/STAGE/`, and each stage starts from the one before it. A stage is redone when the content of its inputs changes.
