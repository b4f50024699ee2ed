.. ============================================================================
.. r17_release_1_5.rst : run R17, the first layout of release 1.5
.. ============================================================================

==================================================
Run R17: first layout of release 1.5, not released
==================================================

1 Purpose and inputs
====================

Release 1.5 mends one design bug of release 1.4: a stall's moves read
client words into R0 and R1 while A2 held a local fault word, so a second
client stop in the same pause of grants let ``rd_active`` rise with no local
fault word between the two clients (release notes, section 1.1). The mend
(commit c7805cb) adds R0 and R1 empty to the condition for the rise, two
inputs on one AND term of the ``rd_active`` flop (specification, section
5.3). The block is laid out again from the mended RTL with the floorplan,
trunk and margins of release 1.4.

R17 ran ``make closure`` from an empty ``build/`` on a clean clone of commit
c7805cb, with 8 threads for the routing and ECO stages and 4 for the tree
and scan stages, as ``flow/config.mk`` and ``flow/finish.mk`` pin them. It
started at 05:55 UTC. When the closure rounds of release 1.4 had ended at
07:53, FF hold was -6.3 ps (section 3), so a watcher stopped the make before
the views. Commit 6e60e06 adds a second func round and Vt round to the
closure; the clone was moved to it, and ``make eco``, ``make eco_vt`` and
then ``make closure`` ran there, which is the same sequence as the new
recipe of a clean build, from 07:55 to 08:29. The views it wrote were
committed at fe6551d (``make views_commit``), and the sign-off ran in the
same clone on that commit (section 5). The project's trunk report failed on
the xcode gate's enable chain (section 6), so the block was not released;
run R18 lays release 1.5 out again with the enable chains held (R18
record). R17's build was lost when the machine was replaced, so no figure
below was read again after that.

2 Stages
========

.. table:: Table 1. Stages, run times and results

   ==================== ========= ===============================================
   Stage                Time (s)  Result
   ==================== ========= ===============================================
   synth                72        64,764 cells (64,642 in R16)
   floorplan, pdn       47
   place_global         179
   scan                 17
   place_detail         63        SS setup WNS -39.3 ps
   cts                  375       trunk 6 drivers, 5 taps, 4 gates
   repair_tree          224       SS setup +19.1 ps, hold -31.4 ps (repaired next)
   hold_func            404       SS setup +19.1 ps, hold +25.4 ps; FF hold +9.6 ps
   hold_shift           200       SS hold +22.2 ps, FF hold +11.8 ps
   route_global         265       no overflow on any layer; SS setup -74.4 ps,
                                  TNS -9,619.1 ps; SS hold -5.5, FF hold -16.0
   route_detail         1,643     0 router violations, 0 antenna nets
   eco_vt (round 1)     170       3,766 swaps; SS setup -88.4 ps before,
                                  +5.6 ps after; SS hold -10.5, FF hold -25.5
   eco, clock round     909
   eco, func round      836       551 hold buffers, 1,126 nets routed again;
                                  SS setup +5.6, SS hold +26.6, FF hold -6.3
   eco, shift round     611       shift SS hold +16.0 before, +26.6 after
   eco_vt (round 2)     96        0 swaps, 2 slew drivers swapped; FF hold -6.3
   eco, func round 2    659       8 hold buffers, 24 nets routed again; FF hold
                                  -6.3 before, +7.6 after; SS setup +5.6
   eco_vt (round 3)     108       0 swaps; SS setup +5.6, SS hold +26.4, FF
                                  hold +7.6
   views, four sessions --        not read before the build was lost
   gds                  about 7
   ==================== ========= ===============================================

The slacks are those of each stage's own report on its database. Before each
ECO round the SS and FF extractions ran again (about 70 to 110 s each, not in
the table). The stage folders of the ECO rounds are reused from round to
round; the figures of each round were read before the next replaced them,
except the clock round's, which the func round replaced.

3 Worst paths and the added hold round
======================================

At global route the worst SS setup paths ran from the grant register to the
first payload stage of the packer, as in R16::

   Startpoint: u_packer.grant_q$_SDFF_PP0_
   Endpoint:   u_packer.p1_data[422]$_SDFF_PP0_
   launch clock at the flop      310.3 ps (ungated branch)
   capture clock                 249.4 ps (pack branch)
   take fanout wire14199         150 loads, 147.9 ps to the next cell's output
                                 -74.4 ps slack (VIOLATED)

Of the 399 endpoints under 0 there, 364 were ``u_packer.p1_data``, 14
``u_rate_ctrl.credit_q``, 13 ``u_idle_adapt.decided_insert``, 4
``u_rate_ctrl.snap_data``, 2 ``decided_lanes`` and 2 ``decided_held``.
The placer put the grant register at x 173.1, y 67.0 um, beside the packer
(R16: x 125, y 17.6 um), yet its clock still comes 61 ps after the
packer's. The first Vt round closed these paths with 3,766 swaps.

The first func round reported its hold repair done at +10.0 ps, but its own
timing after the routing of the 1,126 changed nets gave -6.3 ps at FF. A
session with the FF corner alone on that database, with the round's
extraction, found one endpoint under the 10 ps margin::

   Startpoint: u_block_buffer.read_pointer[2]$_SDFF_PP0_ (clock 140.9 ps)
   Endpoint:   u_block_buffer.g_lane[2].u_sram.u_macro/raddr_in[2] (rclk 190.1 ps)
   read_pointer[2] -> _064119_ (INVx3) -> place9811 (BUFx5) -> raddr_in[2]
   library hold time 50.0 ps
                                 -6.3 ps slack (VIOLATED)

The input net of ``place9811`` had gained two hold buffers for the other
SRAMs' address pins and was routed again, while the repair judged the
lane-2 pin from its estimate of that net. The Vt round after the shift
round repairs no hold, so the release 1.4 recipe ends with this miss. The
second func round found 10 endpoints under the margin, inserted 8 hold
buffers and routed 24 nets again, and FF hold came to +7.6 ps with setup
unchanged.

4 Congestion and layout
=======================

Global route, final congestion report::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      340642     175822   51.61%      0 / 0 / 0
   M3      646958     251392   38.86%      0 / 0 / 0
   M4      540343     166952   30.90%      0 / 0 / 0
   M5      539635      68902   12.77%      0 / 0 / 0
   M6      366433      67484   18.42%      0 / 0 / 0
   M7      368630       2669    0.72%      0 / 0 / 0

The placement picture (``runs/r17_placed.png``, from the tree stage's
database with the scripts of ``make pictures``) shows the floorplan of
release 1.1: the nine SRAMs in three columns on the west side, the
adaptation unit in the middle and the packer on the east side, the trunk
from the north edge to the four regional gates. The clock routing picture of
the final block (``runs/r17_clock_route.png``) draws 1,284 clock nets over
each 5 um tile's worst layer use; no tile's layer is over 80% of its tracks,
the most used being M4 (67.8% at worst) and M3 (58.0%). The clock nets run
4,733 um on M2, 5,176 um on M3, 972 um on M4, 3,566 um on M5, 2,986 um on
M6 and 8 um on M7.

The pictures were drawn by running the picture scripts by hand on the
clone's databases, since ``make pictures`` in the clone would have run
beside the sign-off's make.

5 Sign-off
==========

``signoff run signoff/imp_mapper.toml --record`` on fe6551d, with its own
output folder, gave SIGNOFF PASS (28 checks passed) and wrote its figures to
the clone's ``runs/signoff.csv``: 64,755 synthesised cells, 8,812.4 um2 of
cell area, 430,120 um of wire, 87.952 mW, setup slack +5.582 ps and hold
slack +7.599 ps over 38,147 timed endpoints. The csv was not committed.

``make signoff SIGNOFF_FLAGS=--release`` was started in the same clone about
three minutes after the record run, before that run had written the csv,
and read the record of release 1.4. Its record check failed on the wire
length, which differs from R16's by more than the 2% that the check allows,
and the command gave SIGNOFF FAIL. Every other check of the command passed,
among them slack (36 of 36) and the static IR drop. A release run after the
record run was not made, since the trunk report had failed (section 6).

6 The project's own checks
==========================

The release run's own checks printed one FAIL: the trunk report's line
``xcode enable flop beside gate``. Four cells stood between the flop
``u_clock_enables.en_xcode`` and ENA of ``u_gate_xcode.u_icg``: INVx1,
BUFx2, BUFx2 and BUFx6f_SL, where the report allows the one inverter that
the flop's QN needs. The flop's QN net ``_000007_`` drove
``rebuffer10301``, and the net ``en_xcode`` at ENA was driven by the
inverter ``_119259_``. The other three gates had the inverter alone. The
record check's planted bad input printed its expected FAIL line.

The cause was read on the placement of R18, built by the same RTL and
placement scripts: the flop's QN also feeds the transcoder and the scan input of
``u_transcoder.t2_valid``, and placement repair had put ``place10020``
between the QN and the inverter, with three of the other loads. The tree
stage took buffers off the ENA net alone, and the later repairs, which saw
that net as any other, added two more. Commit 680a4ac holds every gate's
enable chain from the tree stage on (R18 record, section 1).

The other own figures of the release run: the clock report passed; port
registers within 25.9 ps of the mean arrival on ``clk_core`` (limit 45.7
ps) and 31.7 ps on ``clk_rx`` (limit 64.0 ps); gate taps 78.3, 84.0, 89.6
and 88.6 ps; 94.9% of the ``clk_core`` flops gated.

7 Mutants
=========

The sign-off's coverage and mutant checks passed on the mended RTL: 27 of
30 mutants killed in the first draw, and 17 of 20 in the second with mutant
106 set aside. Mutants 19, 23, 30, 90, 105 and 108 survive. Mutant 108
(``ramp_rate_q > ramp_target_q`` held at 1) is listed as equivalent in the
specification, Table 12. The directed run ``stop_in_stall`` does not catch
mutants 19 or 105.

8 Against release 1.4
=====================

Against R16's block: setup at SS +5.6 against +6.1 ps, hold at FF +7.6
against +10.0 ps, power 87.952 against 88.0 mW, and the synthesised netlist
64,755 cells by the record against R16's 64,642 by its synthesis report.

9 What was not run or checked
=============================

- No release run read the record of R17; the one release run read
  release 1.4's.
- The views sessions' time, the hold at TT and the slacks of the shift
  mode by corner were not read before the build was lost.
- ``make pictures`` did not run; the pictures were drawn by hand (section
  4).
