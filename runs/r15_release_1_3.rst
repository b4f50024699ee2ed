.. ============================================================================
.. r15_release_1_3.rst : run R15, the layout of release 1.3
.. ============================================================================

=========================================
Run R15: layout of release 1.3
=========================================

1 Purpose and inputs
====================

Release 1.3 mends five design bugs of release 1.2 in the RTL (issue 22), so
the block is laid out again from the mended RTL with the flow of release
1.1. The floorplan, the SRAM places, the trunk and the margins are those of
release 1.1.

R15 took four tries. The first ran ``make closure`` on a clean clone of
commit cd289ba, whose ``rtl/``, constraints, flow scripts and
``design.json`` are those of commit 1722701, and stopped in the clock ECO
round on DRT-1231 (section 5). The second and third ran the rounds again
from the first try's routed database with changed ECO stages; both were
lost with the machine before they ended. The fourth, which this record
gives, ran ``make closure`` from an empty ``build/`` on a clean clone of
commit 913ca0b, whose RTL, constraints and flow scripts are those of
cd289ba except the ECO stage of commit 9557c9b, with 8 threads for the
routing and ECO stages and 4 for the tree and scan stages, as
``flow/config.mk`` and ``flow/finish.mk`` pin them. Up to the first Vt
round its every stage report equals the first try's.

The views it wrote were committed at 982af27 (``make views_commit``), and
the sign-off ran on that commit in the same clone.

2 Stages
========

.. table:: Table 1. Stages of the fourth try, run times and results

   ==================== ========= ===============================================
   Stage                Time (s)  Result
   ==================== ========= ===============================================
   synth                67        59,132 cells
   floorplan, pdn       39
   place_global         165
   scan                 17
   place_detail         58        SS setup WNS -43.1 ps, TNS -1,385.6 ps
   cts                  263       trunk 6 drivers, 5 taps, 4 gates
   repair_tree          66        SS setup +19.9 ps, hold -38.8 ps (repaired next)
   hold_func            428       SS setup +20.1 ps, hold +21.3 ps; FF hold +10.1 ps
   hold_shift           159       SS hold +21.3 ps, FF hold +12.0 ps
   route_global         170       no overflow on any layer; SS setup -37.0 ps,
                                  TNS -875.2 ps; FF hold -16.8 ps
   route_detail         1,187     0 router violations, 0 antenna nets
   eco_vt (round 1)     89        1,470 swaps; SS setup -43.6 ps before,
                                  +15.9 ps after; SS hold -17.0, FF hold -20.1
   eco, clock round     1,592     3 tree buffers split; one DRT-1231 retry;
                                  SS setup +13.1, SS hold -36.4, FF hold -31.5
   eco, func round      2,241     275 hold buffers at 273 endpoints, 574 nets
                                  routed again, one DRT-1231 retry; SS setup
                                  -2.4, SS hold +25.0, FF hold +7.0
   eco, shift round     613       5 hold buffers; shift SS hold -4.3 before,
                                  +27.1 after
   eco_vt (round 2)     109       205 swaps; SS setup -2.4 before, +13.8 after;
                                  SS hold +20.3, FF hold +5.8
   views, four sessions 522       SS and FF extraction, then one model session
                                  a corner (SS 157, TT 167, FF 172)
   gds                  7         88.3 MB
   ==================== ========= ===============================================

The slacks are those of each stage's own report on its database, with the
estimated or extracted parasitics of the stage. Before each ECO round the
SS and FF extractions ran again (about 61 s each, not in the table). The
whole ``make closure`` took 2 h 25 min, from 19:11 to 21:36 UTC. The last
Vt round's report equals the sign-off's figures (section 6) to 0.1 ps.

3 Worst paths
=============

At global route the worst SS setup path ran from the block buffer's read
data to the adaptation unit's insert decision::

   Startpoint: u_block_buffer.rd_blocks[100]$_SDFFE_PP0P_
   Endpoint:   u_idle_adapt.decided_insert[18]$_SDFF_PP0_
               -37.0   slack (VIOLATED)

The first Vt round closed it. In the sign-off's timing at SS (func mode,
``timing/func/SS/setup.rpt`` of the record run), the worst path is in the
packer, from the read slot select to the first payload stage::

   Startpoint: u_packer.read_slot[2]$_SDFFE_PP0P_
   Endpoint:   u_packer.p1_data[296]$_SDFF_PP0_
   launch clock at the flop      0.2652 ns (pack branch, 5 buffer levels)
   hold14230 (HB2xp67, SL)       0.0370 ns, put in by the func round
   select fanout place8082       37 loads, 0.0615 ns
   data arrival time             1.1013 ns
   data required time            1.1151 ns
                                 0.0138 ns slack (MET)

The next four paths start at the same flop and end at other bits of
``p1_data`` (+15.5 to +16.3 ps). A hold buffer of the func round sits on
this path; the second Vt round swapped the path's buffers to SLVT to pay
for it. The worst FF hold path is inside the packer::

   Startpoint: u_packer.p1_data[326]$_SDFF_PP0_
   Endpoint:   u_packer.p1_data[266]$_SDFF_PP0_ (SI, scan path)
               0.0058   slack (MET)

4 Congestion and layout
=======================

Global route, final congestion report::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      340613     168248   49.40%      0 / 0 / 0
   M3      646958     242441   37.47%      0 / 0 / 0
   M4      540343     164787   30.50%      0 / 0 / 0
   M5      539635      60441   11.20%      0 / 0 / 0
   M6      366433      64522   17.61%      0 / 0 / 0
   M7      368630       1582    0.43%      0 / 0 / 0
   Total  2802612     702021   25.05%      0 / 0 / 0

The placement picture (``runs/r15_placed.png``, drawn from the tree stage's
database by ``scripts/picture_placement.py`` in the first try, whose tree
stage equals the fourth's) shows the floorplan of release 1.1: the nine
SRAMs in three columns on the west side, the adaptation unit in the middle
and the packer on the east side, the trunk from the north edge to the four
regional gates.

The clock routing picture of the final block (``runs/r15_clock_route.png``,
``scripts/picture_clock_route.py`` on the final DEF) draws 1,255 clock nets
over each 5 um tile's worst layer use. No tile's layer is over 80% of its
tracks; the most used are M4 (70.2% at worst) and M3 (56.6%), in the middle
of the block. Clock wire: M2 4,560 um, M3 5,849,
M4 919, M5 3,272, M6 2,957, M7 17.

5 The DRT-1231 stops
====================

In the first try, the clock round split three level-5 buffers of the
adaptation branch (16, 17 and 16 loads, 10.2 to 32.1 ps of wire) and
legalised the six new or moved cells with every other cell locked (maximum
move 3.2 um). The router's pin access found every standard cell pin with an
access point before routing, but at 70% of the first iteration it stopped
with::

   [ERROR DRT-1231] Pin u_idle_adapt.inserted_lanes\[77\]$_SDFF_PP0_/SE
   does not have access point

The pin's net, ``net8774``, was not among the 12 nets that the round routed
again. The sign-off command's notes on closing describe this stop on nets
that an ECO did not touch, and routing the net again clears it. The ECO
stage (``flow/eco.tcl``) now catches the stop, takes the pin from the
router's message, removes the wires of its net, routes the net again
globally and runs the detailed route again, at most three times; any other
error, a pin that names no instance of the block, or a fourth stop still
ends the stage. A try that gave each cell placed by the round one clear
site on each side was stopped when this cause was found, and its change was
taken out.

In the fourth try the clock round stopped once at the same pin and routed
after the retry; the func round stopped once at
``u_transcoder.t2_word\[398\]$_SDFF_PP0_/SI`` (net ``net11826``) and
routed after the retry. Neither net was among the round's own.

6 Sign-off
==========

The sign-off ran in the clone at commit 982af27: first
``signoff run signoff/imp_mapper.toml --record`` (SIGNOFF PASS, 28 passed,
12.6 minutes, 14 figures written to ``runs/signoff.csv``), and 3 minutes and
20 seconds later, beside it, ``make signoff SIGNOFF_FLAGS=--release``, which
ran the sign-off command with ``--release`` and then the project's own
checks. The release run ended::

   PASS  slack        36 of 36 items passed, 321 s
   PASS  ir           2 of 2 items passed, 599 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_blocks_per_cycle=5.7145 synth_cells=59132 die_area_um2=22478
     core_area_um2=21167 cell_area_um2=8472.9 wire_length_um=4.1139e+05
     power_mw=86.899 period_ns=0.91429 setup_slack_ns=0.013821
     hold_slack_ns=0.005849 timed_endpoints=38123 exceptions=33
     excepted_endpoints=560 max_delays_ns=10.914
   SIGNOFF PASS imp_mapper: 29 passed; not applicable: lock, frozen, antenna,
     levels, faults

(The figures line is wrapped here.) ``lock`` reads not applicable because
the clone has no lock beside it; the limits of ``signoff/imp_mapper.toml``
are the copied lock's. Every own check passed, and ``make signoff`` exited
0 after 21 minutes.

After the documents were brought up to date, the same clone was moved to
commit c1c0ec1 (the views and the new ``runs/signoff.csv`` in place, no
change to the design's inputs), and ``signoff run signoff/imp_mapper.toml
--release`` ran once more on the built block: SIGNOFF PASS, 29 passed,
record 16 of 16, with the same figures, in 13 minutes. In the checkout with
the locked copy beside it, ``signoff run --only lock`` passed (2 of 2) on
the same commit.

.. table:: Table 2. Sign-off figures, func mode, in ps

   ========================= ======== ======== ========
   Figure                    SS       TT       FF
   ========================= ======== ======== ========
   setup                     +13.8    +149.5   +202.4
   hold                      +20.3    +10.8    +5.8
   output setup              +347.8   +404.5   +435.9
   output hold               +80.5    +53.9    +36.6
   ========================= ======== ======== ========

Shift mode: setup +4,875.4 ps at SS, hold as in func (the same path). No pin
over its slew or capacitance limit in either mode at any corner (worst slew
288.5 ps at SS against 320). Static IR drop 1.49% on VDD (10.4 mV at SRAM
lane 0) and 1.41% on VSS, within 1.5% per rail. DRC: 0 violations in the
judged rules, 46 of 228 windows by the command's draw; LVS 7 of 7; routing
0 opens, 0 shorts, 0 violations over 61,592 signal nets. Power on the
workload at TT 86.9 mW. Mutants: survivors 21 and 111, within the limit.

7 The project's own checks
==========================

From the same ``make signoff`` run, on the final block at SS:

.. table:: Table 3. Clock figures, in ps

   ========= ====== ======== ========== ====== ========== ============
   Clock     Sinks  Mean     Insertion  Skew   OCV skew   Port window
   ========= ====== ======== ========== ====== ========== ============
   clk_core  7,050  259.2    324.2      73.4   115.4      14.2 of 45.7
   clk_rx    1,741  156.3    222.6      71.9   98.9       24.1 of 64.0
   clk_fab   130    68.4     77.0       2.9    16.9       1.3 of 100.0
   ========= ====== ======== ========== ====== ========== ============

- Regional gates: four single ICGs; tap delays 72.0 (ctrl), 77.6 (adapt),
  85.6 (xcode) and 88.9 ps (pack), limit 120; enable setup 487.4 to
  558.3 ps in func and over 9.5 ns in shift; gated share 95.0% (6,687 of
  7,041 ``clk_core`` flops).
- SLVT share: 2.6% of instances (3,877 of 149,804) with fill, decap and
  taps; 3.0% (1,819 of 61,474) without; limit 25%.
- Floorplan check on the placed database: 91 passed, utilization 47.2% of
  the core.
- Scan: 16 chains of 551 to 578 flops (4.9% apart, limit 5%), 3 ``clk_rx``
  chains, every one of 8,902 flops on a chain; the shift simulation passed
  through all 16 chains.
- Four-state simulation passed; its planted unknown grant fails it.
- Views check: 0 misses at SS, TT and FF; largest differences at SS +3.8 ps
  (input setup), -4.0 (input hold), -1.7 (output max), +3.5 (output min).
  Every planted views case is caught.
- Trunk Monte Carlo (an estimate beside the clock report): 99.7% quantile of
  the ``clk_core`` sink skew 90.9 ps with the 5% derate taken as one sigma,
  over the 80 ps target, and 78.6 ps at three sigma.
- A1 latency probe on the RTL (``tests/latency/run.sh`` in the clone): 11
  cycles with a grant in every cycle, 16 at the ODUflex grant rate; A1 PROBE
  PASS.

8 Against release 1.2
=====================

.. table:: Table 4. Release 1.3 block (R15) against release 1.2 (R13)

   ================================ ============== ==============
   Figure                           R13            R15
   ================================ ============== ==============
   Setup SS, func                   +8.9 ps        +13.8 ps
   Hold SS / TT / FF, func          +27.6 / +15.8  +20.3 / +10.8
                                    / +9.5 ps      / +5.8 ps
   clk_core insertion, skew         315.1, 75.8 ps 324.2, 73.4 ps
   clk_rx insertion, skew           216.2, 57.7 ps 222.6, 71.9 ps
   Synthesised cells                59,026         59,132
   Placer area (cells and SRAMs)    10,615 um2     10,699 um2
   Wire length                      385,421 um     411,388 um
   Workload power at TT             86.6 mW        86.9 mW
   IR drop VDD / VSS                1.49 / 1.41%   1.49 / 1.41%
   SLVT share with fill             4.3%           2.6%
   ================================ ============== ==============

The ``clk_rx`` skew rose by 14 ps and stays under the 80 ps target. Its
earliest pins are ``u_block_buffer.write_payload`` flops at 134.1 ps and
its latest are 32 ``u_block_buffer.write_tags`` flops between 190 and
206.0 ps (``write_tags[52]``), read from the clock report's dump; R13's
tree was not compared pin by pin. The two Vt rounds swapped 1,470 and 205 cells.

9 What was not run or checked
=============================

- The clean-checkout ``make signoff`` of release 1.2 (issue 16) was not
  run; that issue is closed without it.
- The DRC deck ran on 46 of the die's 228 windows, the command's draw;
  other windows were not checked.
- The ``clk_rx`` skew rise (section 8) was not traced to its cause stage
  by stage.
