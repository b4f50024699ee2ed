.. ============================================================================
.. r10_release_1_1.rst : release 1.1 rebuild, shift hold and timing models
.. ============================================================================

======================================
R10 Release 1.1 rebuild
======================================

1 Runs
======

R10 rebuilt the block of R07 from the first stage that changed, with the
flow of commit 9ae3194 on the frozen RTL and outline. The stages up to the
setup repair on the tree were kept from R07. The func hold stage ran again
because its script changed, and gave the same database, byte for byte. The
shift hold stage, routing, the five ECO rounds, the views and the GDS were
made anew. Detailed routing took 52 minutes and the ECO rounds 100 minutes,
with the extractions between them. The views were written with the model
writer of commit 8a0c0f0, and commit b6882d5 holds them. Between 9ae3194
and b6882d5 only the model writer, the views check, their make rules and the
CI test list changed, none of which the stages up to the views read, and
the flow, constraint and script files of 8a0c0f0 equal those of b6882d5.

The whole sign-off command ran with ``--release`` on commit b6882d5, and
beside it a second run with ``--record`` wrote the new record
(``runs/signoff.csv``), since the command takes the two flags only in runs
of their own. The project's own checks ran on the same block.

R11 is the same command with ``--release`` on the release commit 31655c9,
which adds the record of figures and the documents to b6882d5 and changes
no flow, constraint or view file. It took 24 minutes, ended SIGNOFF PASS
with 30 checks passed and the same figures, and its record check compared
them with the new record, 16 of 16 within 2%. CI (``.ci/run`` in a fresh
clone with an empty HOME) passed on 31655c9 in 29 minutes, run beside R11,
and before that on a5cef88 in 34 minutes.

R12 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
release commit 31655c9 with an empty build folder: the whole flow from
synthesis, the whole sign-off command and the project's own checks. It
ended SIGNOFF PASS with R10's figures and gave every committed view byte
for byte (section 6).

R10 took 37 minutes beside the record run and ended:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 5 s
   PASS  slack        36 of 36 items passed, 858 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS imp_mapper: 30 passed; not applicable: frozen, antenna, levels, faults

The record run ended SIGNOFF PASS with 29 passed and wrote
``runs/signoff.csv`` 20 seconds before the release run's record check read
it, so that check compared R10's figures with themselves. Against R07's
record, which the new one replaces, the changed figures are these:

.. code-block:: text

   -imp_mapper,cell_area_um2,8439.22       +imp_mapper,cell_area_um2,8388.71
   -imp_mapper,hold_slack_ns,0.00989       +imp_mapper,hold_slack_ns,0.009477
   -imp_mapper,power_mw,86.6865            +imp_mapper,power_mw,86.6358
   -imp_mapper,setup_slack_ns,0.007714     +imp_mapper,setup_slack_ns,0.008927
   -imp_mapper,wire_length_um,383988       +imp_mapper,wire_length_um,385421

Each lies within the record's 2% (2% of the period for a slack).

The ECO rounds' own timing summaries, in ps:

==================== ========= ======== ======== ============================================
Round                Setup SS  Hold SS  Hold FF  Note
==================== ========= ======== ======== ============================================
routed, Vt swaps     +8.9      -24.5    -46.0    2,540 cells to SLVT (R07: 2,794; -17.3, -44.7)
clock                +8.9      -6.9     -28.2    R07: +1.9, -22.2
func                 +8.9      +23.3    +9.5     291 endpoints, 293 hold buffers
shift                --        +27.6    --       SS alone, +2.1 before, 3 hold buffers
Vt swaps             +8.9      +27.6    +9.5     no swap needed
==================== ========= ======== ======== ============================================

Global routing ended without overflow, as in R07 (M2 48.3%, M3 36.0% of
the tracks used), and detailed routing with 0 violations.

.. image:: r10_clock_route.png
   :width: 600

The picture shows R10's routed clock nets over the worst layer's track use
in 5 um tiles. The leaf nets still run 9,367 um on M2 and M3 (R07: 9,380).

2 Shift hold from the flow's own analysis
=========================================

The shift SDC holds ``scan_en`` at 1 on its port. OpenSTA carries the case
to the SE pins of the four regional gates (ICGx2_ASAP7_75t_L), and there the
condition on the cell's falling arc, ``(ENA) + (!ENA * SE)``, disables the
default arc that passes the rising clock edge. Every register behind the
gates lost its clock in the flow's shift sessions, and with it every scan
input whose chain starts there. Sign-off corrects the cell's model in its own
copy and timed those paths all along.

The flow's shift sessions (``flow/repair_hold.tcl``, ``flow/eco.tcl``) now
read a copy of the shift SDC in which the case stands on the scan loads of
``scan_en`` instead, the SE pins of the 8,897 scan flops and the B pins of the
16 scan output gates, with the gates' SE pins free (``flow/shift_case.tcl``).
The copy is made before the SDC is read, so that the port budgets' reference
registers are chosen among all registers, as sign-off chooses them. The
hand-off shift SDC is the same copy. The delay cells that the shift ECO round
put after every chain head by rule are gone.

With the gated registers timed, the shift hold repair before routing found
2,250 endpoints short of its 15 ps margin and put in 2,186 buffers, against
756 and 749 in R07. From the same database at a 12 ps margin it found 15, so
2,235 endpoints lay between 12 and 15 ps, where the func round's 12 ps margin
leaves the paths that both modes time. The shift round now takes the func
round's 12 ps (``flow/repair.mk``) and put in 18 buffers. The routed
block's shift ECO round keeps its 25 ps at SS for the scan inputs. It now
sees them: hold read +2.1 ps at SS before the round, and it put in 3
buffers.

``make shift_probe`` times the scan inputs at SS in a session of its own,
once with the shift SDC as it stands and once with the flow's copy:

.. code-block:: text

   Shift SDC as it stands: case 1 on the scan_en port
   port         clock    paths   hold ps  chain head
   scan_in[15]  clk_core     0         -  u_idle_adapt.buffer_lanes\[134\]$_SDFF_PP0_
   scan_in[9]   clk_rx       1     133.4  u_block_buffer.drop_gray\[3\]$_SDFF_PN0_
   ...
   hold endpoints timed at SS: 5040 of 19976 endpoints

   Flow's shift sessions: case 1 on the scan flops' SE pins and the scan output gates
   port         clock    paths   hold ps  chain head
   scan_in[15]  clk_core     1      43.5  u_idle_adapt.buffer_lanes\[134\]$_SDFF_PP0_
   scan_in[2]   clk_core     1      32.7  u_packer.slot\[188\]$_SDFFE_PP0P_
   ...
   hold endpoints timed at SS: 19031 of 20049 endpoints

With the case on the port, 12 of the 16 scan inputs have no hold path; with
the flow's copy all 16 have one, at 32.7 to 133.4 ps at SS. The sign-off
run R10's shift session at SS wrote 19,031 hold slacks (18,467 hold checks
and 564 output holds), the number that the flow's sessions now time. The
same probe on R07's block gave 5,040 with the case on the port.

3 Timing models
===============

Each corner now has an early and a late model (``scripts/liberty_views.py``
from ``flow/views_model.tcl``). Both carry the same setup and hold checks on
the inputs and the same clock-tree-path arcs, and they differ in the outputs'
clock-to-output arcs, from the early and from the late arrival. The block's
derates are folded into every figure and its clock uncertainty is left out.
OpenSTA drops a check that stands in one library of a min and max pair only,
which a small test showed (STA-1111), so both models carry every check. The
output arcs are tables over seven loads from 1.25 to 80 fF, and the SPEF is
read again at each load, because a new port load is not seen in full until
then (at 1.25 fF ``odu_data[5]`` read the 10 fF arrival without it).

The views check now judges all four figures at each corner, derated flat
against the model, with a derate of 1.0 on the model's cell so that the
top's derate does not fall on the block's arcs a second time. A planted
case, whose early model takes its clock-to-output arcs from the late
arrival, fails on all 548 output min arcs (+62.4 ps worst on R10's block,
+62.6 ps on R07's), and its report says in its first and last lines that it is a planted case.

On the block of R10 the check passes at SS, TT and FF with 0 misses:

.. code-block:: text

   ss: derated port slacks of the model against the flat netlist, ps
   figure         ports  unread    mean   worst  worst port             tolerance  over  missing
   input setup      582      11     4.6     5.0  rx_data[9]                  12.8     0        0
   input hold       582      11    -4.7    -5.2  rx_data[9]                  12.8     0        0
   output max       548       0    -1.6    -1.6  odu_data[267]                9.1     0        0
   output min       548       0     3.3     3.5  odu_data[70]                 9.1     0        0
   check_liberty_model: 0 misses

The same check on R07's block compared its nominal models with derated flat
timing: input setup 31.0 ps and hold 19.4 ps apart at SS (``odu_grant``),
output min 23.5 ps, which that check left unjudged. The new models on R07's
block were within 5.5 ps.

4 Before and after
==================

Table 1 compares R10 with R07, whose sign-off figures are those of R08 and
R09. Slack is in ps.

.. table:: Table 1. R07 against R10

   ============================================== ======================== ========================
   Figure                                         R07                      R10
   ============================================== ======================== ========================
   Shift hold checks timed by the flow, SS        5,040                    19,031
   Shift hold checks timed by sign-off, SS        19,031                   19,031
   Scan inputs with a hold path in the flow       4 of 16                  16 of 16
   Cells from shift hold repair, before routing   749                      18
   Cells in the shift ECO round                   16 by rule, 0 by repair  3 by repair
   Hold, func, SS / TT / FF                       +27.8 / +15.6 / +9.9     +27.6 / +15.8 / +9.5
   Hold, shift, SS / TT / FF                      +27.8 / +15.6 / +9.9     +27.6 / +15.8 / +9.5
   Hold at the scan inputs, SS / TT / FF          +49.0 / +29.8 / +18.9    +32.7 / +21.5 / +12.7
   Setup, func, SS                                +7.7                     +8.9
   Vt swaps, first and last round                 2,794 and 0              2,540 and 0
   SLVT instances                                 6,879                    6,347
   ``clk_core`` insertion and skew, SS            306.9 and 67.0           315.1 and 75.8
   ``clk_rx`` insertion and skew, SS              220.3 and 58.7           216.2 and 57.6
   Views check, largest max difference, SS        +31.0 (input setup)      +5.0 (input setup)
   Views check, largest min difference, SS        +23.5 (output min,       -5.2 (input hold)
                                                  not judged)
   Cell area (sign-off), um2                      8,439.2                  8,388.7
   Power at TT, mW                                86.7                     86.6
   ============================================== ======================== ========================

R07's shift and scan-input figures are those of its sign-off runs (R08,
R09), and its views figures compare the nominal models of release 1.0 with
the derated flat block. At TT and FF the views check's largest differences
on R10 are 3.6 and 2.6 ps. The scan inputs keep less hold margin than in
R07 because the repair now adds what its analysis asks for, where a delay
cell stood by rule. The ``clk_core`` skew rose by 8.8 ps: the latest sinks
are now ``u_idle_adapt.decided_lanes`` on the adapt branch at 291.6 ps,
7.8 ps after R07's latest pin, and the earliest moved 0.9 ps earlier. On
the path of ``u_idle_adapt.decided_lanes[128]`` (clock stage dumps of both
blocks), the regional gate, its delay buffer and the ``gclk_adapt`` buffers
of levels 2 and 3 are each 1.2 to 1.9 ps slower than in R07, and the wires
after levels 0, 2 and 3 are 0.4 to 1.7 ps slower, 9.0 ps in all at the sink,
so the routed upper nets of the adapt branch carry more load.

The cause was traced afterwards on the databases of both builds, from the
routed wires, the global route guides and each build's SS SPEF (analysis
scripts kept outside the repository, not committed). No cell of the branch
moved and no fanout changed up to the clock ECO round. Three nets differ,
as Table 2 shows.

.. table:: Table 2. Upper nets of the adapt branch, R07 against R10

   =========================== ====================== ======================
   Net                         R07                    R10
   =========================== ====================== ======================
   ``clknet_2_1_0_gclk_adapt`` 43.4 um, 38.2 um on    82.2 um, 1.1 um on
                               M2 to M4, 6.1 fF wire  M2 to M4, 14.7 fF wire
   ``gclk_adapt``              9.7 um, 1.03 fF wire   same wire, 1.72 fF
   ``clknet_3_2_0_gclk_adapt`` 66.1 um after the      59.7 um after the
                               clock split (4 groups) clock split (3 groups)
   =========================== ====================== ======================

The level-2 net took the direct row through the channel between SRAM
``lane[7]`` and the tags SRAM in R07, but on M2 to M4, below the M5 to M7
that the flow gives clock nets. In R10 it keeps to M5 and M6 and detours
north, since M6 on the direct row is already full. R07 therefore had the
shorter net only because the global router broke the clock layer range
there. The ``gclk_adapt`` wire is the same in both builds. In R10 a signal
net runs 8.6 um beside it on the next M5 track (0.92 fF of coupling), where
R07 routed that net on M3. The level-3 difference follows from the clock
split of ``clknet_5_8__leaf``, whose route before the ECO was 125.9 um in
R07 and 108.5 um in R10, so the split made other groups.

A replay of the first ``global_route`` of ``flow/route_global.tcl`` on each
build's shift hold database reproduced the stored guides of these nets.
The difference is thus in the first global route, and the only input that
differs there is the shift hold netlist (731 more delay cells in R07, none
next to these nets). The change reaches the nets through the router's
congestion settling over the whole block, and which cells tip it could not
be decided. Each contribution was estimated by Elmore delay and the cell
tables, not timed one by one in STA.

5 Not run or open
=================

- The trunk Monte Carlo on R10's block puts the 99.7% skew over 80 ps at
  both readings of the derate (91.4 and 80.9 ps), against 82.9 and 71.7 ps
  on R07's block; the nominal skew meets 80 ps at 75.8 ps.
- ``flow/repair_hold.tcl`` and ``flow/eco.tcl`` read the shift SDC with the
  same six lines (``duplicates``). Folding them into
  ``flow/shift_case.tcl`` reruns the flow from the hold stages and was left.
- The first model runs on R07's block stopped twice at once with
  ``invalid command name "striing"``, a word in none of the files; the same
  files then ran cleanly every time, R10's three corners included. The cause
  is not known.

6 R12: release 1.1 from a clean checkout
========================================

R12 cloned the release commit 31655c9 into a new folder, linked its
``build/`` to an empty folder, and ran ``make signoff
SIGNOFF_FLAGS=--release`` from 11:34 to 16:16 UTC on 2026-12-21, 4 hours
42 minutes at the flow's fixed thread counts. Make ended with status 0. An
earlier attempt of the same command had reached the ECO rounds when its
machine was shut down; R12 started again from nothing on the new machine.

The sign-off command ran for 27 minutes after the GDS and ended:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 5 s
   PASS  slack        36 of 36 items passed, 513 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_blocks_per_cycle=5.7151 synth_cells=59026 die_area_um2=22478
     core_area_um2=21167 cell_area_um2=8388.7 wire_length_um=3.8542e+05
     power_mw=86.636 period_ns=0.91429 setup_slack_ns=0.008927
     hold_slack_ns=0.009477 timed_endpoints=38103 exceptions=33
     excepted_endpoints=556 max_delays_ns=10.914
   SIGNOFF PASS imp_mapper: 29 passed; not applicable: lock, frozen, antenna, levels, faults

(The figures line is wrapped here.) Every figure equals R10's record, and
the record check found 16 of 16 within its tolerance. The lock check was
not applicable in the clone, since the locked copy that it compares with
lies beside the working checkout and not beside the new folder; run alone
in the clone with that copy placed beside it (``--only lock``, its own
``--out``), it passed 2 of 2. R10 and R11 passed it in their whole runs,
which makes 30 checks there against 29 here.

6.1 What the clean build gave
-----------------------------

- **Views.** The eleven views that ``views/`` commits, built anew in R12,
  have the SHA-256 checksums of the release notes' table of views, every
  one, as the ``rebuilt`` check also found.
- **Own checks.** Every check of ``make signoff``'s own list passed, with
  R10's figures: ``clk_core`` insertion 315.1 ps and skew 75.8 ps,
  ``clk_rx`` 216.2 and 57.6 ps, port registers within 18.5 and 31.0 ps,
  taps 71.9 to 87.9 ps, 95.0% of ``clk_core`` flops gated, SLVT 4.3% and
  4.7%; trunk Monte Carlo 91.4 and 80.9 ps at its 99.7% quantile;
  floorplan check 91 passed and 0 failed; scan report 16 chains of 551 to
  577; shift simulation 16 chains passed, and its broken-chain case failed
  as planted; four-state simulation passed, and its planted case failed;
  views check 0 misses at SS, TT and FF, largest SS differences +5.0 ps
  (input setup) and -5.2 ps (input hold), with its seven LEF cases, the
  reordered chain and the two planted Liberty cases caught.
- **Routing.** Detailed routing ended with 0 violations and 0 antenna
  violations.
- **GDS.** The GDS has R10's size, 85,415,794 bytes, and a different
  checksum, since the writer of 31655c9 stores the write time in the
  library and structure headers. With those date fields set to zero its
  SHA-256 is ``ef09f1101064db39f20a9e7a24a1c881e0c8b7187741edd81fdf03794ff2cf65``.
  The writer of commit 8b0bb10 stores no time: two writes of R12's final
  DEF with it gave that same checksum. R10's GDS is not on this machine, so
  its date-free checksum was not compared.
- **Stage databases.** The earlier attempt had found its databases equal,
  byte for byte, to R07's up to detailed placement, to R07's and R10's from
  the tree to the func hold stage, and to R10's after the shift hold stage
  and global routing; those comparisons were made on the machine that was
  shut down, and only their checksums' first digits were kept. R12's shift
  hold and global route databases begin with the same digits (8e86a2e8 and
  d39254b9). Table 3 gives R12's checksums in full, for the next build to
  compare with.

.. table:: Table 3. SHA-256 of R12's stage databases

   ================================ ================================================================
   Database                         SHA-256
   ================================ ================================================================
   ``floorplan``                    726fb545eda9891cfa775ad8f97c6c9f51fdaaef1fcd7326eddfb4a40193dbd8
   ``pdn``                          468c43cabdc20c472be200bcb1ba30fc554b9b8c946979db0ee8d2569a12e5f8
   ``place_global``                 8815ef8ce10b86a64702de5b37f0676bc81ac1d93c73a8a0d5034a414a5dcfc1
   ``scan``                         53d01ffd80031669fe1da9d246d88deede21dda6f06371c2b6c0dc6864d7e3ca
   ``place_detail``                 5c75b71ffb8821abb3231095f6f00c61a46510dc8e316916234ff5d1ba1f1688
   ``cts``                          f45efbc782843bceaf43616d61d58180f7ec524923ace40c17760104e3956872
   ``repair_tree``                  aa2a56555834bb7d744e06ff5e1d0932ca79676ecdd3d4f0475a0073e97ed24d
   ``hold_func``                    907584f516da006230941dea8b6fae97fadc659b0af17ca547669ed73667d5cc
   ``hold_shift``                   8e86a2e8fad131ccf5381687c4c15c1075ca9c82095eece15d0af315b7532ea8
   ``route_global``                 d39254b93a6bd0b966a5d8bd0a62c4d9859b7169fe4c866daed4c12bb24cd6c0
   routed (``final/*.routed.odb``)  11cc7f9563609af46f0e05dbc2147e3eef0188ed37c0a547616eba34bf6c59d9
   final, after the ECO rounds      98e3d8b11de30ef8f63fb509275ad8947e522057336c7b08767c6aca68a4ddaf
   ================================ ================================================================

6.2 Stage times
---------------

.. table:: Table 4. R12's stage times, in seconds

   ===================================== ========
   Stage                                 Time
   ===================================== ========
   Synthesis                             197
   Floorplan, power grid                 94
   Global placement, scan, detail        660
   Tree                                  700
   Setup repair on the tree              506
   Hold, func and shift                  832
   Global routing                        350
   Detailed routing                      3,112
   ECO rounds (Vt, clock, func, shift,   4,876
   Vt)
   Extractions between the rounds        1,405
   Views, three corners, and GDS         1,622
   Sign-off command                      1,617
   Own checks                            806
   ===================================== ========

The earlier attempt, on the machine that was shut down, took 144 s for
synthesis, 299 s for global placement, 528 s for the tree, 471 s for global
routing and 3,284 s for detailed routing: stage by stage the two machines
differ by -26% to +52%, with the same databases as far as they were
compared.

