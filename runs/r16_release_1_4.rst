.. ============================================================================
.. r16_release_1_4.rst : run R16, the layout of release 1.4
.. ============================================================================

=========================================
Run R16: layout of release 1.4
=========================================

1 Purpose and inputs
====================

Release 1.4 mends one design bug of release 1.3: a stall held the empty
stages that an empty buffer had left among R0 to T2, and a run of grants
after the pause could find staging short while the buffer held client words
(release notes, section 2.1). The mend (commit d6617f6) lets the adaptation
gate open on every second cycle of a stall to move words up over empty
stages, with hold multiplexers on A2, A3, A4 and T1 (specification, section
6.2). The block is laid out again from the mended RTL with the flow,
floorplan, trunk and margins of release 1.3.

R16 ran ``make signoff SIGNOFF_FLAGS=--release`` from an empty ``build/`` on
a clean clone of commit 6c486dd, whose RTL, constraints and flow scripts are
those of d6617f6 (the later commits change the bench, the latency probe and
documents), with 8 threads for the routing and ECO stages and 4 for the
tree and scan stages, as ``flow/config.mk`` and ``flow/finish.mk`` pin
them. It started at 00:14 UTC, and a watcher stopped it at 02:12, when
``make closure`` had ended and the sign-off command began, since the
checkout still held release 1.3's views and record. The views it wrote were
committed at 6378464 (``make views_commit``), and the sign-off ran in the
same clone on that commit (section 6).

A second try, started at 01:01 on a branch that placed the grant register
beside its pin before the timing-driven placement, reached global route at
-49.9 ps, no better than the first try's -53.9 ps, with the grant register's
clock still at 322.7 ps. It was stopped there and its branch removed; the
flow of release 1.3 stands.

2 Stages
========

.. table:: Table 1. Stages, run times and results

   ==================== ========= ===============================================
   Stage                Time (s)  Result
   ==================== ========= ===============================================
   synth                85        64,642 cells (59,132 in R15)
   floorplan, pdn       46
   place_global         176
   scan                 16
   place_detail         60        SS setup WNS -39.9 ps, TNS -2,152.2 ps
   cts                  381       trunk 6 drivers, 5 taps, 4 gates
   repair_tree          476       SS setup -7.1 ps, hold -32.6 ps (repaired next)
   hold_func            359       SS setup -7.8 ps, hold +16.3 ps; FF hold +11.2 ps
   hold_shift           197       SS hold +16.2 ps, FF hold +12.0 ps
   route_global         166       no overflow on any layer; SS setup -53.9 ps,
                                  TNS -5,431.0 ps; SS hold -7.3, FF hold -11.0
   route_detail         1,312     0 router violations, 0 antenna nets
   eco_vt (round 1)     107       3,080 swaps; SS setup -67.2 ps before,
                                  +6.0 ps after; SS hold -10.9, FF hold -19.9
   eco, clock round     509
   eco, func round      778       SS setup +6.1, SS hold +20.6, FF hold +10.0
   eco, shift round     632       7 hold buffers, 14 nets routed again; shift
                                  SS hold -10.6 before, +27.2 after
   eco_vt (round 2)     101       0 swaps; SS setup +6.1, SS hold +27.2, FF
                                  hold +10.0
   views, four sessions 728       SS and FF extraction, then one model session
                                  a corner (SS 196, TT 230, FF 227)
   gds                  10
   ==================== ========= ===============================================

The slacks are those of each stage's own report on its database. Before each
ECO round the SS and FF extractions ran again (about 70 to 85 s each, not in
the table). The stage folders of the ECO rounds are reused from round to
round, so only the last round's reports stay; the clock round's figures were
not read before the func round replaced them, and the table leaves them out.
``make closure`` took 1 h 58 min, from 00:14 to 02:12 UTC, while other runs
shared the machine.

3 Worst paths
=============

At global route the worst SS setup paths ran from the grant register to the
first payload stage of the packer, whose logic release 1.4 does not
change::

   Startpoint: u_packer.grant_q$_SDFF_PP0_
   Endpoint:   u_packer.p1_data[344]$_SDFF_PP0_
   launch clock at the flop      313.5 ps (ungated branch)
   capture clock                 250.8 ps (pack branch)
   take fanout place9813         99 loads, 129.2 ps of wire to the next cell
                                 -53.9 ps slack (VIOLATED)

Of the 387 endpoints under 0 there, 287 were ``u_packer.p1_data``, 72
``u_idle_adapt.decided_lanes`` (worst -32.2 ps) and 9
``decided_insert`` (worst -29.1 ps), which now end in the hold
multiplexer of A2, and 15 ``u_rate_ctrl.credit_q``. The placer had put the
grant register at x 125, y 17.6 um, where R15 had it at x 173, y 65 um
beside the packer; its clock came 63 ps later than the packer's. The first
Vt round closed these paths with 3,080 swaps. In the sign-off's timing at
SS (func mode, record run), setup is +6.1 ps and hold at FF +10.0 ps.

4 Congestion and layout
=======================

Global route, final congestion report::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      340534     175513   51.54%      0 / 0 / 0
   M3      646958     242787   37.53%      0 / 0 / 0
   M4      540343     152482   28.22%      0 / 0 / 0
   M5      539635      67301   12.47%      0 / 0 / 0
   M6      366433      67717   18.48%      0 / 0 / 0
   M7      368630       1876    0.51%      0 / 0 / 0

The placement picture (``runs/r16_placed.png``, ``make pictures`` on the
tree stage's database) shows the floorplan of release 1.1: the nine SRAMs in
three columns on the west side, the adaptation unit in the middle and the
packer on the east side, the trunk from the north edge to the four regional
gates. The clock routing picture of the final block
(``runs/r16_clock_route.png``) draws 1,273 clock nets over each 5 um tile's
worst layer use; no tile's layer is over 80% of its tracks, the most used
being M4 (65.2% at worst) and M3 (55.6%).

5 Sign-off
==========

The sign-off ran in the clone moved to commit 6378464 (the views in place,
no change to the design's inputs): first ``signoff run
signoff/imp_mapper.toml --record`` at 02:30 (SIGNOFF PASS, 28 passed, 14
figures written to ``runs/signoff.csv``, committed at 12542c2), and at 02:34,
beside it, ``make signoff SIGNOFF_FLAGS=--release``, whose make found the
closure up to date and ran the sign-off command with ``--release`` and then
the project's own checks. The release run ended::

   PASS  slack        36 of 36 items passed, 334 s
   PASS  ir           2 of 2 items passed, 690 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_blocks_per_cycle=5.7145 synth_cells=64642 die_area_um2=22478
     core_area_um2=21167 cell_area_um2=8856.6 wire_length_um=4.1502e+05
     power_mw=88.045 period_ns=0.91429 setup_slack_ns=0.00605
     hold_slack_ns=0.009986 timed_endpoints=38147 exceptions=33
     excepted_endpoints=560 max_delays_ns=10.914
   SIGNOFF PASS imp_mapper: 29 passed; not applicable: lock, frozen, antenna,
     levels, faults

(The figures line is wrapped here.) ``lock`` reads not applicable because
the clone has no lock beside it. Every own check passed, and ``make
signoff`` exited 0.

.. table:: Table 2. Sign-off figures, in ps

   ========================= ======== ======== ========
   Figure                    SS       TT       FF
   ========================= ======== ======== ========
   setup, func               +6.1     +138.1   +191.2
   hold, func and shift      +27.2    +15.7    +10.0
   setup, shift              +4,874.8 +4,893.9 +4,905.2
   ========================= ======== ======== ========

Static IR drop 1.497% on VDD and 1.499% on VSS (10.5 mV), within 1.5% per
rail. DRC: 0 violations in the judged rules, 46 of 228 windows by the
command's draw; LVS 7 of 7; routing 0 violations. Power on the workload at
TT 88.0 mW, of which the nine SRAMs 52.7 mW. Coverage 99.2% of lines and
98.9% of branches. Mutants 27 of 30 and 18 of 20 caught (section 7).

6 The project's own checks
==========================

From the same ``make signoff`` run, on the final block at SS:

.. table:: Table 3. Clock figures, in ps

   ========= ====== ======== ========== ====== ========== ============
   Clock     Sinks  Mean     Insertion  Skew   OCV skew   Port window
   ========= ====== ======== ========== ====== ========== ============
   clk_core  7,054  269.9    323.8      57.0   98.7       24.0 of 45.7
   clk_rx    1,741  167.5    209.8      48.1   73.5       22.9 of 64.0
   clk_fab   130    67.4     75.6       2.5    16.5       1.5 of 100.0
   ========= ====== ======== ========== ====== ========== ============

- Regional gates: four single ICGs; tap delays 79.5 (adapt), 79.8 (ctrl),
  83.6 (xcode) and 87.2 ps (pack), limit 120; enable setup 333.4 to
  529.4 ps in func and over 9.4 ns in shift; gated share 94.9% (6,687 of
  7,045 ``clk_core`` flops).
- SLVT share: 9.4% of instances (14,726 of 155,934) with fill, decap and
  taps; 10.0% (6,604 of 65,990) without; limit 25%.
- Floorplan check on the placed database: 91 passed, utilization 49.0% of
  the core.
- Scan: 16 chains of 551 to 578 flops (4.90% apart, limit 5%), 3 ``clk_rx``
  chains, every one of 8,906 flops on a chain; the shift simulation passed
  through all 16 chains.
- Four-state simulation passed; its planted unknown grant fails it.
- Views check: 0 misses at SS, TT and FF; largest differences at SS +4.8 ps
  (input setup), -5.0 (input hold), -1.9 (output max), +3.6 (output min).
  Every planted views case is caught.
- Trunk Monte Carlo (an estimate beside the clock report): 99.7% quantile of
  the ``clk_core`` sink skew 74.9 ps with the 5% derate taken as one sigma,
  within the 80 ps target, and 62.5 ps at three sigma.
- A1 latency probe on the RTL (``tests/latency/run.sh``, in the checkout):
  11 cycles with a grant in every cycle (478 words), 16 at the ODUflex grant
  rate (9,000 words, 12.70 on average), at most 10 grants; A1 PROBE PASS.

7 Mutants
=========

The sign-off's mutation check left five survivors, within its limits:
23 (the reset value of ``decided_valid``, specification, Table 12), and four
in the stall's new logic: 19 (``~hold_t1`` stuck at 1 in a lane's emit), 30
(the stall's gain terms stuck at 0, so that no word moves in a stall), 90
(``inserted_valid`` stuck at 0 in ``hold_a3``) and 105 (``~compacted_valid``
stuck at 0 in ``gain_a3``). Each was planted by hand in a copy of the RTL
and run through the directed runs ``grant_runs`` and ``drain`` at
``ADJ_PER_WORD`` 1 to 4. ``grant_runs`` catches 30 (an underrun in grant
run 1) and 90 (an idle block inside a packet) at every ``ADJ_PER_WORD``;
both pass ``drain``. Mutants 19 and 105 pass both runs. Mutant 19 acts only
when A4 holds 8 blocks while T1 waits in a stall, which no run was seen to
reach. Mutant 105 leaves at most one empty stage at A3 when all others are
full; staging covers one edge without a write, and the empty stage keeps
the deletion room clear, so no port was seen to show it. Neither has a test
that catches it.

8 Against release 1.3
=====================

.. table:: Table 4. Release 1.4 block (R16) against release 1.3 (R15)

   ================================ ============== ==============
   Figure                           R15            R16
   ================================ ============== ==============
   Setup SS, func                   +13.8 ps       +6.1 ps
   Hold SS / TT / FF, func          +20.3 / +10.8  +27.2 / +15.7
                                    / +5.8 ps      / +10.0 ps
   clk_core insertion, skew         324.2, 73.4 ps 323.8, 57.0 ps
   clk_rx insertion, skew           222.6, 71.9 ps 209.8, 48.1 ps
   Synthesised cells                59,132         64,642
   Placer area (cells and SRAMs)    10,699 um2     11,083 um2
   Wire length                      411,388 um     415,018 um
   Workload power at TT             86.9 mW        88.0 mW
   IR drop VDD / VSS                1.49 / 1.41%   1.497 / 1.499%
   SLVT share with fill             2.6%           9.4%
   Trunk skew, 99.7%, one sigma     90.9 ps        74.9 ps
   ================================ ============== ==============

The stall's holds and moves add 5,510 cells. The first Vt round swapped 3,080
cells against 1,470 in R15, which shows in the SLVT share. The static drop
on VSS rose by 0.09 points and is now the thinner of the two rails.

9 What was not run or checked
=============================

- A second ``make signoff SIGNOFF_FLAGS=--release``, as one command from
  an empty build on a clean clone of 6378464, which holds the views, ran
  from 02:30 to 04:52 and exited 0: SIGNOFF PASS, 29 passed, rebuilt 11 of
  11, record 16 of 16, the same figures, and every own check passed. Its
  final DEF equals the first run's byte for byte. At 02:53, during its tree
  repair, the clone was moved to 12542c2, which adds only the record's
  ``runs/signoff.csv``, so no single commit stood from its start to its
  end.
- The DRC deck ran on 46 of the die's 228 windows, the command's draw;
  other windows were not checked.
- The clock ECO round's own reports were not kept (section 2).
- Mutants 19 and 105 have no catching test (section 7).
