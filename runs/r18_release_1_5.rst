.. ============================================================================
.. r18_release_1_5.rst : run R18, the layout of release 1.5
.. ============================================================================

==============================
Run R18: layout of release 1.5
==============================

1 Purpose and inputs
====================

Release 1.5 mends one design bug of release 1.4: a stall's moves read
client words into R0 and R1 while A2 held a local fault word, so a second
client stop in the same pause of grants let ``rd_active`` rise with no local
fault word between the two clients (release notes, section 1.1). The mend
(commit c7805cb) adds R0 and R1 empty to the condition for the rise
(specification, section 5.3). Run R17 laid the mended RTL out first, and
its trunk report failed: three buffers stood between the xcode gate's enable
flop and its inverter (R17 record, section 6). R18 lays the same RTL out
again with the flow of commit 680a4ac, whose tree stage holds the enable
chains:

- A buffer anywhere on a chain from the enable flop to ENA is bypassed, and
  kept for its other loads if it has any. On this placement the xcode
  chain was taken off ``place10020``, which placement repair had put before
  the inverter.
- The other loads of each chain net go behind a buffer of their own
  (``enable_fanout_<region>_<n>``, BUFx2): four loads of ``en_adapt`` and
  two of the adapt flop's QN, and one, one and three loads of the ctrl,
  pack and xcode flops' QN, six buffers in all.
- The chain nets are dont_touch from then on, so no later repair can put a
  cell on them. Global route's electrical repair no longer lifts that hold
  after it runs.

The closure recipe is that of commit 6e60e06, with the second func round and
Vt round (R17 record, section 3).

R18 ran ``make closure`` from an empty ``build/`` in a clone of the repository,
with 8 threads for the routing and ECO stages and 4 for the tree and scan
stages, as ``flow/config.mk`` and ``flow/finish.mk`` pin them. The clone was
made at fe6551d and the make started at about 08:54 UTC; it was stopped in
the tree stage at about 09:05, the two flow files of 680a4ac were put in,
and ``make closure`` started again from the tree stage at about 09:07, with
the clone moved to 680a4ac a few minutes later (its files equal to those
the make ran). The synthesis and
placement stages before the tree are those of the first start, and their
inputs did not change. A CI run of 680a4ac (09:11 to 10:06) and the A1 latency
probe (10:21 to 10:35) ran beside it, and a second build of the release from
10:37 (section 5), so the stage times below are longer than on an idle
machine.

2 Stages
========

.. table:: Table 1. Stages, run times and results

   ==================== ========= ===============================================
   Stage                Time (s)  Result
   ==================== ========= ===============================================
   synth                180       64,764 cells (as R17)
   floorplan, pdn       96
   place_global         439
   scan                 47
   place_detail         129       SS setup WNS -39.3 ps, TNS -354.2 ps
   cts                  663       trunk 6 drivers, 5 taps, 4 gates; xcode chain
                                  taken off place10020; 6 enable fanout buffers
   repair_tree          435       SS setup +19.2 ps, hold -31.3 ps (repaired next)
   hold_func            777       SS setup +19.2 ps, hold +25.4 ps; FF hold +9.6 ps
   hold_shift           273       SS hold +22.2 ps, FF hold +11.8 ps
   route_global         368       no overflow on any layer; SS setup -65.9 ps,
                                  TNS -8,434.9 ps; SS hold -9.6, FF hold -29.7
   route_detail         2,509     0 router violations, 0 antenna nets
   eco_vt (round 1)     277       3,796 swaps; SS setup -65.6 ps before,
                                  +6.9 ps after; SS hold -11.2, FF hold -37.5
   eco, clock round     1,405     1 tree buffer split (``clk_rx``); FF setup
                                  +189.6, other slacks unchanged
   eco, func round      1,720     805 hold buffers, 1 slew buffer, 1,628 nets
                                  routed again; SS setup +7.9, SS hold +27.1,
                                  FF hold +9.8
   eco, shift round     1,547     2 hold buffers; shift SS hold +21.5 before,
                                  +27.1 after
   eco_vt (round 2)     173       0 swaps; FF hold +9.8
   eco, func round 2    1,396     7 endpoints under the 10 ps margin, 8 hold
                                  buffers, 2 slew buffers, 23 nets routed
                                  again; FF hold +9.8 before, +10.0 after
   eco_vt (round 3)     266       0 swaps; SS setup +7.9 ps, SS hold +27.1 ps,
                                  FF hold +10.0 ps
   views, seven stages  1,719     extraction and model at SS, TT and FF (sum)
   gds                  15
   ==================== ========= ===============================================

The slacks are those of each stage's own report on its database; every
round's reports were copied aside when it ended. Before each ECO round the
SS and FF extractions ran again (not in the table). ``make closure`` ended
at 12:58 and the views and GDS at 13:27.

3 Worst paths
=============

At global route the worst SS setup paths ran from the grant register to the
first payload stage of the packer, as in R16 and R17::

   Startpoint: u_packer.grant_q$_SDFF_PP0_
   Endpoint:   u_packer.p1_data[422]$_SDFF_PP0_
   launch clock at the flop      310.5 ps (ungated branch)
   capture clock                 247.9 ps (pack branch)
   place8586 (BUFx24)            178 loads
                                 -65.9 ps slack (VIOLATED)

Of the 419 endpoints under 0 there, 369 were ``u_packer.p1_data``, 26
``u_packer.slot``, 15 ``u_rate_ctrl.credit_q``, 4 ``u_rate_ctrl.snap_data``,
3 ``u_idle_adapt.decided_insert`` and 2 ``u_block_buffer.read_pointer``. The
grant register stands at x 173.1, y 67.0 um, as in R17. The first Vt round
closed these paths with 3,796 swaps. The first func round's hold repair left
FF hold at +9.8 ps, under its 10 ps margin, and the second func round
brought it to +10.0 ps with 8 hold buffers.

4 Congestion and layout
=======================

Global route, final congestion report::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      340640     176427   51.79%      0 / 0 / 0
   M3      646958     252052   38.96%      0 / 0 / 0
   M4      540343     166433   30.80%      0 / 0 / 0
   M5      539635      69179   12.82%      0 / 0 / 0
   M6      366433      67576   18.44%      0 / 0 / 0
   M7      368630       3238    0.88%      0 / 0 / 0

The placement picture (``runs/r18_placed.png``, from the tree stage's
database) shows the floorplan of release 1.1: the nine SRAMs in three
columns on the west side, the adaptation unit in the middle and the packer
on the east side, the trunk from the north edge to the four regional gates.
The clock routing picture of the final block (``runs/r18_clock_route.png``)
draws 1,283 clock nets over each 5 um tile's worst layer use; no tile's
layer is over 80% of its tracks, the most used being M4 (69.3% at worst)
and M3 (56.7%). Both pictures were drawn by running the picture scripts by
hand on the clone's databases, since ``make pictures`` in the clone would
have run beside the sign-off's make.

5 Sign-off
==========

After ``make closure`` the views were committed at bb5a432 (``make
views_commit``) and the clone moved to it. ``signoff run
signoff/imp_mapper.toml --record``, with its own output folder, ran from
14:19 to 14:52 and ended::

   PASS  slack        36 of 36 items passed, 496 s
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  rebuilt      11 of 11 items passed, 5 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_blocks_per_cycle=5.7145 synth_cells=64755 die_area_um2=22478
     core_area_um2=21167 cell_area_um2=8834.2 wire_length_um=4.3172e+05
     power_mw=88.022 period_ns=0.91429 setup_slack_ns=0.007905
     hold_slack_ns=0.010018 timed_endpoints=38147 exceptions=33
     excepted_endpoints=560 max_delays_ns=10.914
   SIGNOFF PASS imp_mapper: 28 passed; not applicable: lock, frozen, antenna,
     levels, faults, record

(The figures line is wrapped here.) The csv was committed at 480da9a.

.. table:: Table 2. Sign-off figures, in ps

   ========================= ======== ======== ========
   Figure                    SS       TT       FF
   ========================= ======== ======== ========
   setup, func               +7.9     +125.6   +167.1
   hold, func and shift      +27.1    +15.7    +10.0
   setup, shift              +4,867.8 +4,889.1 +4,901.4
   ========================= ======== ======== ========

Static IR drop 1.49% on VDD (10.5 mV) and 1.46% on VSS (10.2 mV), within
1.5% per rail. DRC 3 of 3 items, on 46 of 228 windows by the command's draw;
LVS 7 of 7; routing 6 of 6; gate-level runs 24 of 24; equivalence 6 of 6.
Power on the workload at TT 88.0 mW.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on 480da9a in
the same clone, started at 14:55; its make found the closure up to date,
ran the sign-off command with ``--release`` and then the project's own
checks, and exited 0 after 2,390 s. The command ended::

   PASS  slack        36 of 36 items passed, 485 s
   PASS  ir           2 of 2 items passed, 1177 s
   PASS  rebuilt      11 of 11 items passed, 4 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS imp_mapper: 29 passed; not applicable: lock, frozen, antenna,
     levels, faults

``lock`` reads not applicable because the clone has no lock beside it. Its
figures equal the record run's, and every own check passed (section 6). A second, one-command ``make signoff
SIGNOFF_FLAGS=--release`` started at 10:37 from an empty build in a clean
clone of cb62b2c, whose flow is that of 680a4ac; it was moved to bb5a432
at 14:20, while it routed its ECO rounds, and to 480da9a at 14:54, before
its sign-off step, since those commits add only the views and the record.
The one-command run exited 0 after 19,683 s (the other runs beside it
slowed it): SIGNOFF PASS, 29 passed, rebuilt 11 of 11, record 16 of 16, and
every own check passed. Its final DEF equals the first clone's byte for
byte.

6 The project's own checks
==========================

Run by hand in the clone on the final block, before the release run:
``make clock_reports_final``, ``make trunk_mc``, ``make views_check``,
``make scan_report`` and ``make check``. At SS:

.. table:: Table 3. Clock figures, in ps

   ========= ====== ======== ========== ====== ========== ============
   Clock     Sinks  Mean     Insertion  Skew   OCV skew   Port window
   ========= ====== ======== ========== ====== ========== ============
   clk_core  7,054  264.6    321.8      67.8   110.2      23.6 of 45.7
   clk_rx    1,741  169.2    214.7      48.7   76.9       29.0 of 64.0
   clk_fab   130    68.2     78.1       5.1    19.2       2.4 of 100.0
   ========= ====== ======== ========== ====== ========== ============

- Regional gates: four single ICGs; tap delays 76.5 (adapt), 83.0 (xcode),
  88.1 (pack) and 91.9 ps (ctrl), limit 120; enable setup 504.6 to 562.4 ps
  in func and over 9.5 ns in shift; each enable flop 2.0 to 2.6 um from its
  gate with the one inverter between (``trunk report: pass``); gated share
  94.9% (6,687 of 7,045 ``clk_core`` flops).
- SLVT share: 6.0% of instances (9,320 of 155,322) with fill, decap and
  taps; 6.4% (4,184 of 65,396) without; limit 25%.
- Floorplan check on the placed database: 91 passed, 0 failed.
- Scan report: 16 chains of 551 to 578 flops (4.90% apart, limit 5%), 3
  ``clk_rx`` chains, every one of 8,906 flops on one chain.
- Views check: 0 misses at SS, TT and FF; largest differences at SS +4.6 ps
  (input setup), -4.8 (input hold), -1.5 (output max), +3.4 (output min).
- Trunk Monte Carlo (an estimate beside the clock report): 99.7% quantile of
  the ``clk_core`` sink skew 86.0 ps with the 5% derate taken as one sigma,
  over the 80 ps target, and 73.6 ps at three sigma; its planted cut dump is
  refused.
- A1 latency probe on the RTL (``tests/latency/run.sh``, in a clone of
  680a4ac): 11 cycles with a grant in every cycle (478 words), 16 at the
  ODUflex grant rate (9,000 words, 12.70 on average); A1 PROBE PASS.

The release run ran these again with the same figures, and also: the scan
shift simulation through all 16 chains (674 edges, 0 mismatches; its broken
chain case caught), the four-state simulation (its unknown grant caught),
and the views cases (every planted case caught).

7 Mutants
=========

The record run's mutation check passed: 27 of 30 caught in the first draw
and 17 of 20 in the second, mutant 106 set aside by the command's rule.
Survivors: 19 (``~hold_t1`` stuck at 1 in a lane's emit), 23 (the reset
value of ``decided_valid``), 30 (the stall's gain terms stuck at 0), 90
(``inserted_valid`` stuck at 0 in ``hold_a3``), 105 (``~compacted_valid``
stuck at 0 in ``gain_a3``) and 108 (``ramp_rate_q > ramp_target_q`` stuck
at 1, equivalent, specification Table 12). As in R16, ``grant_runs``
catches 30 and 90; 19 and 105 have no catching test, and ``stop_in_stall``
does not catch them.

8 Against release 1.4
=====================

.. table:: Table 4. Release 1.5 block (R18) against release 1.4 (R16)

   ================================ ============== ==============
   Figure                           R16            R18
   ================================ ============== ==============
   Setup SS, func                   +6.1 ps        +7.9 ps
   Hold SS / TT / FF, func          +27.2 / +15.7  +27.1 / +15.7
                                    / +10.0 ps     / +10.0 ps
   clk_core insertion, skew         323.8, 57.0 ps 321.8, 67.8 ps
   clk_rx insertion, skew           209.8, 48.1 ps 214.7, 48.7 ps
   Synthesised cells (record)       64,642         64,755
   Wire length                      415,018 um     431,720 um
   Workload power at TT             88.045 mW      88.022 mW
   IR drop VDD / VSS                1.497 / 1.499% 1.49 / 1.46%
   SLVT share with fill             9.4%           6.0%
   Trunk skew, 99.7%, one sigma     74.9 ps        86.0 ps
   ================================ ============== ==============

The ``clk_core`` skew rose by 10.8 ps and the trunk's statistical skew by
11.1 ps; the clock report's nominal figure stays within 80 ps. The cause
was not traced.

9 What was not run or checked
=============================

- The one-command release run's clone was moved between commits during
  the run, so no single commit stood from its start to its end (section 5).
- The DRC deck ran on 46 of the die's 228 windows, the command's draw;
  other windows were not checked.
- The clock nets' own layer lengths were not read.
- Mutants 19 and 105 have no catching test (section 7).
