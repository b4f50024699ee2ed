.. ============================================================================
.. integration.rst : IMP mapper integration notes for the die
.. ============================================================================

=======================================
IMP mapper integration notes
=======================================

1 Block
=======

The IMP mapper is a flat ASAP7 block with nine SRAMs. The line processor die
holds four copies, one per 400GbE client port. Each copy takes client blocks
from its own PCS on the west edge, sends payload words to the ODU multiplexer
on the east edge, and is configured over AHB-Lite on the south edge. The
clock and reset pins of the three domains lie on the edge of the partner that
drives them, and ``clk_core`` enters at the center of the north edge.

The outline is fixed since RTL freeze. Table 1 gives its dimensions.

.. table:: Table 1. Outline

   ============================ ===========================================
   Item                         Value
   ============================ ===========================================
   Die (outline)                188.352 x 119.340 um (22,478 um2)
   Core                         184.032 x 115.020 um, 2.160 um inside the
                                outline on each side
   Four copies                  89,912 um2 of outlines
   Signal routing               M2 to M7 (M1 for cell pins only)
   Left to the top              M8 and M9, for the top's power grid
   Pin layers                   M4 on the west and east edges, M5 on the
                                north and south edges
   Supply pins                  M7 straps (section 5)
   ============================ ===========================================

2 Pins
======

Each port lies on the side of its partner (specification, section 9.2). Its
position along the edge is chosen after a first global placement, near the
logic behind it, and does not move after that. Table 2 groups the pins by
side and bus, and Table 3 gives the center of every pin. Both are generated
from the DEF of the block.

.. include:: generated/pin_map.rst

The bits of a bus are not placed in index order along an edge, because the
pin placer orders them for wire length. A partner that abuts, such as the
PCS, must therefore take its own pin order from Table 3. Every switching port
has a buffer of its own beside the pin.

3 Clocks
========

3.1 Clock pins and insertion delay
----------------------------------

Each clock has one pin, on the edge of its source. Table 4 gives each clock's
mean arrival at its registers at SS, which is the latency that the top
balances its own registers on the ports to, its earliest to latest arrival at
TT and FF, and the latest arrival at SS, which the specification limits to
350 ps for ``clk_core`` and ``clk_rx``.

.. table:: Table 4. Clock pins and insertion delay

   ============ ====== ===== ========== ===================== =========================== =========================== =======================
   Clock        Side   Layer Period     Mean arrival, SS (ps) Min to max arrival, TT (ps) Min to max arrival, FF (ps) Latest arrival, SS (ps)
   ============ ====== ===== ========== ===================== =========================== =========================== =======================
   ``clk_core`` north  M5    914.286    264.6                 154.5 to 250.8              126.6 to 207.7              321.8
   ``clk_rx``   west   M4    1279.87    169.2                 100.5 to 175.1              83.8 to 151.7               214.7
   ``clk_fab``  south  M5    2000       68.2                  41.7 to 57.9                33.8 to 48.3                78.1
   ============ ====== ===== ========== ===================== =========================== =========================== =======================

The SS figures come from the clock report of the routed block of run R18
(``make clock_reports_final``), which reads the extracted SS parasitics. The
TT and FF figures come from the clock-tree-path arcs of the timing models of
the same block (``imp_mapper_tt_late.lib``, ``imp_mapper_ff_late.lib``), min
and max, rise and fall together. The arcs carry the block's 5% derate, the
min arc on the early arrival and the max arc on the late one. The
SRAM clock pins count as sinks of ``clk_core`` and ``clk_rx``. The clock
pins are modelled as driven by BUFx8_ASAP7_75t_L, and the hand-off timing
models are written without that driver, so the top's own driver applies.

3.2 Balancing at the top
------------------------

Port budgets count from the mean clock arrival at the block's registers, as
the constraints state with ``at_mean_arrival``. The top balances the partner
registers on each port to the mean arrival at the same corner, which Table 4
gives at SS and which lies within the range of Table 4 at TT and FF, so
that the budgets of section 4 hold as written. A partner that is clocked
earlier or later than that mean takes the difference out of its own share.

The three clocks are asynchronous to each other. The top must not time any
path between them, since every crossing is inside the block (section 8).

3.3 Statistical skew of the trunk
---------------------------------

The trunk and the buffer trees below it were also judged statistically, with
``make trunk_mc`` on the routed block of run R18. Every cell and wire delay
on a ``clk_core`` sink's path, from the extracted SS timing, is drawn as a
normal variable about its nominal value, and a stage that several sinks
share is drawn once for all of them. This is the model of "Statistical Skew
Modeling and Clock Period Optimization of Wafer Scale H-tree Clock
Distribution Network" (Jiang and Horiguchi), sections 2.1, 2.2 and 2.5, with
only the local variation drawn, since the SS and FF corners carry the global
part. The kit has no statistical data, so the sigma is the constraints' 5%
OCV derate taken as one sigma, which overstates it, and a second table takes
the derate as three sigma (1.67%). The split into a trunk down to the taps
and buffer trees below follows the section "H-type clock tree combined with
complex buffer tree" of the reference on that combination; the copy of that
reference that was read carries no title. Table 4a gives the figures from
10,000 samples.

.. table:: Table 4a. Statistical skew of clk_core at SS, ps

   ============================= ======== ============== ============== ======
   Figure                        Nominal  Mean, 5%       99.7%, 5%      Target
                                          (99.7%, 1.67%)
   ============================= ======== ============== ============== ======
   Skew, all 7,054 sinks         67.8     72.0 (73.6)    86.0           80
   Skew, trunk taps alone        26.1     26.1 (28.9)    34.6           80
   Tap delay, adapt              70.2     70.2 (72.1)    75.7           120
   Tap delay, xcode              76.2     76.2 (78.1)    82.0           120
   Tap delay, pack               81.1     81.1 (83.1)    87.2           120
   Tap delay, ctrl               84.8     84.8 (87.3)    92.1           120
   ============================= ======== ============== ============== ======

The taps stay far inside 120 ps at either sigma. The skew over all sinks
exceeds 80 ps at its 99.7% quantile with the derate taken as one sigma,
86.0 ps, and stays within it at three sigma, 73.6 ps. Below the taps, the
regional gates and the buffer trees add 51.4 ps to the 99.7% skew, against
41.7 ps nominal, so the four gates with a tree each take it from 34.6 ps at
the taps alone to 86.0 ps. Varied one part at a time, the trunk gives 31.6%
of the skew's variance, the four gates 6.1% and the buffer trees 62.3%.
Taking every path as independent, as a model without shared stages would,
raises the 99.7% skew from 86.0 to 90.4 ps. The analysis is an estimate
beside the clock report and not a sign-off check; the nominal skew of the
clock report, 67.8 ps, is the figure held to 80 ps.

4 Port budgets
==============

The block was closed against the budgets of Table 5 in ``func``, at SS and FF
with 5% OCV. A maximum delay is the partner's share of the period, counted
from the clock's mean arrival at the block's registers. A minimum delay of 0
means that the partner's data must not change before that arrival.

.. table:: Table 5. Port budgets in func

   ================================= ============ ========= ======== ======== =====================================
   Ports                             Clock        Direction Max (ps) Min (ps) Partner
   ================================= ============ ========= ======== ======== =====================================
   ``rx_valid``, ``rx_align``,       ``clk_rx``   input     575      0        PCS, abutting on the west
   ``rx_data[527:0]``
   ``odu_grant``                     ``clk_core`` input     455      0        ODU multiplexer, across a channel
   ``odu_valid``, ``odu_sof``,       ``clk_core`` output    365      0        ODU multiplexer, across a channel
   ``odu_data[511:0]``
   ``ahb_*`` inputs                  ``clk_fab``  input     900      0        fabric
   ``ahb_*`` outputs                 ``clk_fab``  output    900      0        fabric
   ``rst_rx_n``, ``rst_core_n``,     none         input     914      none     reset controller, asynchronous
   ``rst_fab_n``
   ``scan_in[15:0]``                 none         input     914      none     tester, not captured in ``func``
   ================================= ============ ========= ======== ======== =====================================

Every data input is modelled as driven by BUFx4f_ASAP7_75t_L. The
``odu_*`` outputs are loaded with 10 fF and every other output with 5 fF. The
reset and scan inputs are bounded to one ``clk_core`` period of wire from the
pin, with no hold check. In ``shift`` every port has 4 ns budgets against the
100 MHz shift clocks.

The budgets assume the following of each partner.

- PCS (``clk_rx`` side). The PCS launches ``rx_*`` on ``clk_rx`` and its
  outputs meet the pins by abutment, with no channel. Its clock-to-output
  delay and its clock's offset from the block's mean ``clk_rx`` arrival
  must together stay within 575 ps, 45% of the period, and must not go below
  0. The PCS also supplies ``clk_rx`` and ``rst_rx_n`` on the same edge, and
  ``rx_align`` is read by the core through a synchronizer as well.
- ODUflex channel (``odu_*``). The multiplexer lies across a routing channel
  on the east. ``odu_grant`` may use 455 ps (50%) for the multiplexer's
  clock-to-output and the channel. The payload outputs leave 365 ps (40%) for
  the channel and the multiplexer's setup, and the multiplexer's hold
  requirement, with its clock offset, must be met at 0 ps. The channel wire
  and the multiplexer's input together must stay within the 10 fF that the
  outputs were closed with.
- Fabric (``ahb_*``, ``clk_fab``). The AHB-Lite master and its interconnect
  use 900 ps (45%) of the 2 ns ``clk_fab`` period in each direction,
  including the wire to the south edge.

The clock uncertainty of the block's constraints (30 ps setup on
``clk_core``, 40 on ``clk_rx``, 60 on ``clk_fab``, 10 ps hold on each) is
inside the block's share, so the top carries its own.

5 Supply
========

The block's grid has M1 and M2 rails, M5 and M6 straps and M7 straps at a
10.8 um pitch, which are the supply pins. The top's M8 straps cross the M7
pins and feed the block at each crossing. Of the die's static drop of 3% per
rail, the block's share is 1.5%, measured from ideal sources at those
crossings with 1.5 mW per SRAM, and the top's share is the other 1.5%.
Table 6 gives the supply connection that the sign-off run assumes.

.. table:: Table 6. Supply connection

   ================================= ==========================================================
   Item                              Value
   ================================= ==========================================================
   M7 supply pins                    0.544 um wide, 10.8 um pitch for each net, across the core;
                                     17 VDD straps from x = 4.928 um and 17 VSS straps from
                                     x = 4.160 um
   Top's M8 straps, assumed          18 um pitch for each net; VDD at y = 9 + 18k um, VSS at
                                     y = 18 + 18k um (VSS 9 um above VDD)
   Feed points                       every M8 and M7 crossing of the same net: 119 for VDD,
                                     102 for VSS
   Static drop budget, block         1.5% per rail (10.5 mV at the typical corner's 0.70 V),
                                     from the feed points
   Static drop budget, top           1.5% per rail, from the bumps to the feed points
   Static drop measured              1.49% VDD (10.5 mV worst), 1.46% VSS (10.2 mV), run R18,
                                     at the typical corner
   ================================= ==========================================================

The feed points are generated from the routed DEF by
``scripts/power_sources.py`` into ``signoff/imp_mapper.power.toml``
(``make power_sources``). A top grid with a wider M8 pitch, or with M8 straps
at other offsets, feeds the block at fewer points and must be checked again:
the pitch and offsets are set at the head of that script, and the sign-off
run's IR check reads the regenerated file. The drop from the bumps to the M8
crossings is the top's own budget. It adds to this block's drop, so the
top's grid and bumps must drop at most 1.5% per rail.

6 Placement on the die
======================

Each copy's west edge stands against its own PCS. Table 7 gives the
orientations in which a copy can be placed.

.. table:: Table 7. Orientations

   ============ ============ ========= ==================================================================
   Orientation  DEF name     Allowed   Reason
   ============ ============ ========= ==================================================================
   R0           N            yes       as built
   MX           FS           yes       client pins stay on the west; north and south pins swap edges
   MY           FN           no        client pins face east, away from the PCS
   R180         S            no        client pins face east, away from the PCS
   R90, R270    W, E, FW, FE no        pin layers and the M7 supply straps would run against the top's
   and mirrors                         preferred directions, and M7 would no longer cross M8
   ============ ============ ========= ==================================================================

Stacking the copies in a column with R0 and MX alternating puts the south
(AHB) edges of two copies, or their north edges, face to face across one
channel.

The block is abutted on the west edge only. The client pins lie on M4 at the
die edge and the PCS meets them there at the coordinates of Table 3. The
north, east and south edges carry pins that the top reaches over a routing
channel, so no other block or copy can abut them.

The block needs no halo of its own. Its cells stay 2.160 um inside the
outline, every row ends in a tap cell, and the SRAM halos are inside the
core. The abstract (``imp_mapper.lef``) obstructs M1 to M7 over the whole
outline, so the top routes no signal across the block. M8 and M9 are free
over the block for the top's power grid only.

7 Resets
========

Each domain has its own active-low reset pin. Table 8 gives the pins and what
each asserts; the full effect of each reset alone is in the specification,
section 2.2.

.. table:: Table 8. Resets

   ================ ======= ============ ====================================================================
   Pin              Side    Clock        While low
   ================ ======= ============ ====================================================================
   ``rst_rx_n``     west    ``clk_rx``   no client word is taken; the core sends local fault
   ``rst_core_n``   north   ``clk_core`` datapath and counters cleared, every regional gate open, grants
                                         ignored, AHB accesses to core registers end with ERROR
   ``rst_fab_n``    south   ``clk_fab``  no AHB transfer is accepted; ``ahb_hreadyout`` is 1 and
                                         ``ahb_hresp`` 0
   ================ ======= ============ ====================================================================

Each pin enters its domain through a two-stage reset synchronizer, and every
other flip-flop takes a synchronous reset. A reset must therefore stay low
for at least 16 cycles of its own clock with that clock running, and the
internal reset follows the pin by two edges in both directions. The pins are
asynchronous and need no timing from the top beyond a clean level.

Any order of release is allowed, and each domain can be reset alone in
traffic. At power-up the order that gives no ERROR response is:

#. All three resets low, with the three clocks running, for 16 cycles of the
   slowest clock.
#. ``rst_core_n`` and ``rst_rx_n`` high. Grants are accepted from the third
   ``clk_core`` edge after ``rst_core_n`` rises.
#. ``rst_fab_n`` high. The register block sends its reset configuration
   (``ENABLE`` = 0) to the core, and the first transfer is accepted from the
   third ``clk_fab`` edge.
#. Configuration over AHB, then ``ENABLE`` = 1, after which the core starts
   carrying the client.

An AHB access to a core register while the register block has not yet seen
the core out of reset ends with ERROR, and must be retried.

8 Crossings
===========

The three clocks are asynchronous, and every crossing between them is inside
the block. Table 9 gives the crossings that the sign-off configuration
declares, each by its scheme. The specification lists them by direction in
section 8.4.

.. table:: Table 9. Crossings

   ============== ====================================================== ================================================
   Scheme         Signals                                                Why it is safe
   ============== ====================================================== ================================================
   reset          ``rst_core_n``, ``rst_rx_n``, ``rst_fab_n``            each pin enters through its own two-stage reset
                                                                         synchronizer
   synchronizer   ``rx_align`` (pin)                                     read by the core through a two-stage
                                                                         synchronizer
   synchronizer   write and read pointers, drop count                    Gray-coded, one bit changes per update
                  (``u_block_buffer``)
   synchronizer   ``rx_run``, ``rx_toggle``, ``rd_active``               levels of the client reset handshake and the
                                                                         client clock monitor
   synchronizer   ``cfg_req``, ``snap_req``, ``cfg_ack``, ``snap_ack``,  four-phase request and acknowledge levels
                  ``core_run``
   qualified      configuration words and snapshot address               held while the request is set, loaded after
                  (``u_regs.cfg_*``, ``u_regs.snap_addr``)               the synchronized request
   qualified      snapshot word (``u_rate_ctrl.snap_data``)              held while the acknowledge is set, loaded after
                                                                         the synchronized acknowledge
   ============== ====================================================== ================================================

At the boundary, the top's crossing check sees ``rx_align`` launched on
``clk_rx`` and read on both ``clk_rx`` and ``clk_core``, and the three reset
pins. Every other port is read or driven on one clock only (Table 5).

9 Power
=======

Table 10 gives the power of the routed block at TT over the testbench's
sustained workload, with the client at line rate and grants in 72% of core
cycles, from sign-off run R16. The SRAM figures rest on the macro's
typical-only model with a fixed 1.5 mW each, so they are estimates.

.. table:: Table 10. Power at TT, sustained workload

   ================================================ =============================================================
   Item                                             Power (mW)
   ================================================ =============================================================
   Block total                                      88.0 (74.5 from the instances' views, 13.5 from the limits)
   Nine SRAMs together                              52.7 (39.2 from the view, 13.5 from the limits)
   ``u_block_buffer.g_lane[0].u_sram.u_macro``      5.85 (4.35 from the view, 1.5 from the limits)
   ``u_block_buffer.g_lane[1].u_sram.u_macro``      5.85 (4.35 from the view, 1.5 from the limits)
   ``u_block_buffer.g_lane[2].u_sram.u_macro``      5.85 (4.35 from the view, 1.5 from the limits)
   ``u_block_buffer.g_lane[3].u_sram.u_macro``      5.85 (4.35 from the view, 1.5 from the limits)
   ``u_block_buffer.g_lane[4].u_sram.u_macro``      5.85 (4.35 from the view, 1.5 from the limits)
   ``u_block_buffer.g_lane[5].u_sram.u_macro``      5.85 (4.35 from the view, 1.5 from the limits)
   ``u_block_buffer.g_lane[6].u_sram.u_macro``      5.85 (4.35 from the view, 1.5 from the limits)
   ``u_block_buffer.g_lane[7].u_sram.u_macro``      5.85 (4.35 from the view, 1.5 from the limits)
   ``u_block_buffer.u_sram_tags.u_macro``           5.85 (4.35 from the view, 1.5 from the limits)
   Four copies                                      352.2 (4 x 88.0)
   ================================================ =============================================================

10 Spare cells
==============

Twelve clusters of spare cells stand on a 4 x 3 grid over the core, clear of
the SRAM columns, for metal-only changes. Each cluster has ten cells named
``spare_<cluster>_*``: a TIELOx1 that ties every input of the cluster low, the
gates NAND2x1, NOR2x1, INVx2, BUFx2, AOI22x1, OAI22x1, AND2x2 and XOR2x1, and
one DFFHQNx1. The tie cell and the gates are dont_touch. Table 11 gives the
clusters, generated from the DEF of the block.

.. include:: generated/spares.rst

The spare flop's clock pin is tied low like its other inputs, so it stays
off every clock tree until an ECO connects it.

The ECO of release 1.2 uses two gates of cluster 0, the cluster nearest the
``rd_active`` flop: ``spare_0_0`` (NAND2x1) and ``spare_0_6`` (AND2x2). Both
keep their places, and the other 118 spare cells stay free.

11 Scan
=======

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, balanced within
5%. Chains invert, because the scan flip-flops have only an inverted output.
``clk_rx`` flip-flops fill their own chains, and a DLLx1 lockup latch stands
wherever a chain changes clock. With ``scan_en`` = 0, every ``scan_out`` is 0.
Table 12 gives the scan ports.

.. table:: Table 12. Scan ports

   ================== ====== ===== ===================================================================
   Port               Side   Dir   Use
   ================== ====== ===== ===================================================================
   ``scan_en``        north  in    1 in shift: every flop takes its scan input and every regional
                                   gate passes the clock
   ``scan_in[15:0]``  north  in    chain inputs, 4 ns budgets against the shift clocks
   ``scan_out[15:0]`` north  out   chain outputs, gated by ``scan_en``, 4 ns budgets
   ================== ====== ===== ===================================================================

In shift, all three clock pins run at 100 MHz. The chains' order, lengths and
clocks are given by the scan description view of the block, written from the
stitched database.

The shift SDC view holds ``scan_en`` at 1 on its scan loads rather than on
the port: the SE pin of every scan flop (SDFHx1_ASAP7_75t_L) and the B pin of
each of the 16 scan output gates (``scan_out_gate_0`` to ``_15``). The four
regional gates' SE pins are left free. OpenSTA passes no rising clock edge
through an ICGx2_ASAP7_75t_L whose SE is held at 1, because the condition on
the cell's falling arc then disables its default arc, so a case on the port
would leave every register behind the gates without a clock and their chain
paths untimed. With the view's case, 19,031 hold checks are timed in shift
at SS, as many as the sign-off run times. A top that ties the block's
``scan_en`` to its own scan enable and sets the case at its own port must set
it on the same pins inside the block instead, for example:

.. code-block:: tcl

   set_case_analysis 1 [get_pins -of_objects \
     [get_cells -filter "ref_name =~ SDFH*" u_imp/*] -filter "name == SE"]
   set_case_analysis 1 [get_pins u_imp/scan_out_gate_*/B]

where ``u_imp`` stands for the block's instance. In OpenSTA, on the hand-off
netlist under a one-instance top, these commands find 8,897 SE pins and 16
gate pins, hold the flops' SE at 1 and leave the gates' SE free.

12 Hand-off views
=================

``make views`` writes the views of the final database into
``build/imp_mapper/views/``, and ``make gds`` the layout. The LEF, the timing
models, the SDC and the scan description are also kept in ``views/`` of the
repository, where the sign-off command compares them with a fresh build.
Table 13 lists them.

.. table:: Table 13. Hand-off views

   ================================ =============================================
   File                             Contents
   ================================ =============================================
   ``imp_mapper.v``                 routed netlist, scan included, without
                                    filler, decap, tap and end cap cells
   ``imp_mapper_physical.v``        routed netlist with every cell and the
                                    supply connections
   ``imp_mapper.lef``               abstract for the top's placement and routing
   ``imp_mapper_ss_early.lib``,     early and late timing models per corner,
   ``imp_mapper_ss_late.lib`` and   both written in one session of their own
   ``_tt``, ``_ff`` pairs           (section 12.1)
   ``imp_mapper_ss.spef`` and       extracted parasitics per corner
   ``_tt``, ``_ff``
   ``imp_mapper.def``               placed and routed block
   ``imp_mapper_func.sdc``,         constraints of each mode, the shift SDC
   ``imp_mapper_shift.sdc``         with the case of ``scan_en`` on its scan
                                    loads (section 11)
   ``imp_mapper_scan.json``,        chains, lengths, clocks, lockup latches and
   ``imp_mapper_scan.txt``          shift conditions (section 11)
   ``final/imp_mapper.gds``         layout with the kit's cell layouts, streamed
                                    by KLayout; the SRAMs are empty cells
   ================================ =============================================

12.1 Timing models
------------------

Each corner has two models of the block. The late model gives each output's
clock-to-output arc from the late arrival, and the early model from the
early arrival. Both carry the same setup and hold checks on the inputs, setup
from the late data path against the early capture clock and hold from the
early data path against the late capture clock, and the same clock-tree-path
arcs, whose min and max are the earliest early and latest late arrival at the
clock pins of the clock's registers. The block's own 5% derate on cells and
wires (10% on the SRAM cell) is folded into every figure, and the block's
clock uncertainty is left out, since the top applies its own. The arcs are
written without the SDC's drivers on the inputs, at the input slews that
those drivers give, and the output arcs are tables over load from 1.25 fF to
80 fF.

OpenSTA drops a check that stands in only one of a min and max library pair,
which is why both models carry all the checks. The top reads the early model
as the min library and the late model as the max library of each corner, and
keeps its own derate off the block's cell, because the block's derate is
already in the arcs:

.. code-block:: tcl

   define_corners ss tt ff
   foreach corner {ss tt ff} {
     foreach lib $top_libs($corner) {
       read_liberty -corner $corner $lib
     }
     read_liberty -corner $corner -min views/imp_mapper_${corner}_early.lib
     read_liberty -corner $corner -max views/imp_mapper_${corner}_late.lib
   }
   # after the top's own set_timing_derate
   set_timing_derate -early 1.0 -cell_delay [get_lib_cells */imp_mapper]
   set_timing_derate -late  1.0 -cell_delay [get_lib_cells */imp_mapper]

Without the last two lines the top's 5% derate falls on the block's arcs a
second time (22.8 ps on an output's max arc at SS). The reset, scan and
``rx_align`` inputs carry arcs that give their flat slack against their SDC
clock, although the block's constraints bound them by exceptions rather than
budgets (section 4).

The timing models are checked against the flat block by ``make
views_check``. At SS, TT and FF, port by port, the same budgets are timed on
the models and on the flat netlist with its SPEF and the SDC's derates, for
input setup and hold and output max and min, and the models' clock-tree-path
arcs are compared with the flat arrivals. The figures must agree within 1% of
the clock's period or 5 ps, whichever is larger. Table 14 gives the largest
differences on the released block.

.. table:: Table 14. Largest differences of the models from the flat block, run R18, ps

   ====== ============ ========== ========== ========== ================ =========
   Corner Input setup  Input hold Output max Output min Clock insertion  Tolerance
                                                        min / max
   ====== ============ ========== ========== ========== ================ =========
   SS     +4.6         -4.8       -1.5       +3.4       +4.6 / +4.9      9.1, 12.8
   TT     +3.2         -3.3       -1.4       +2.5       +3.2 / +3.4      9.1, 12.8
   FF     +2.3         -2.3       -1.2       +2.1       +2.3 / +2.4      9.1, 12.8
   ====== ============ ========== ========== ========== ================ =========

A difference is the model's slack less the flat block's, or the model's
arrival less the flat one. The tolerance is 9.1 ps for ``clk_core`` ports
and 12.8 ps for ``clk_rx`` ports. The largest input differences lie on
``rx_data`` and the clock insertion's on ``clk_rx``. A planted case whose
early model takes its clock-to-output arcs from the late arrival fails the
check on all 548 output min arcs.

13 Known weaknesses
===================

The block is signed off. The README keeps the full list of weaknesses. Those
that concern the top are these.

- The models' setup and hold checks are scalar, taken at the input slews
  that the constraints' drivers give (BUFx4f_ASAP7_75t_L on data inputs,
  BUFx8_ASAP7_75t_L on clock pins), and their output arcs follow the load
  alone. A top whose drivers give other slews gets the block's figures.
- Each regional gate's enable passes one inverter after its flop, since the
  scan flops have only an inverted output. This costs enable slack inside the
  block and nothing at the boundary.
- Release 1.1 only: a client reset handshake that completes while the
  adaptation gate is closed by a stall leaves the core inside the cut packet,
  with no local fault word between the two clients' words. The ODU side then
  sees a packet without its terminate block, as it does after a buffer
  overflow. Release 1.2 corrects it (section 14).

14 Release 1.2
==============

Release 1.2 is a metal-only ECO on the block of release 1.1. The top sees
these changes.

- After a client reset, an alignment loss or a change of ``ENABLE`` or
  ``FORCE_LF``, the core resumes reading the client only once it has made a
  local fault word, so at least one local fault word always separates two
  clients in the payload. While grants are withheld, ``STATUS`` bit 0 then
  stays 0 unless a local fault word was decided before the grants stopped,
  and client words are discarded without a count. A bring-up sequence must
  not wait for that bit before it starts grants.
- Ports, pins, pin order, outline, the power grid, every cell and its place,
  and the clock tree are those of release 1.1; the sign-off command's frozen
  check compares them with the 1.1 database. Six nets are routed again,
  all inside x = 20 to 50 um, y = 21 to 37 um.
- The views of the ECO's block are in ``views/eco1/``, built at commit
  c745c29 by ``make eco1_views`` into ``build/imp_mapper_eco1/views/``. The SDC and the
  scan description equal those of release 1.1. The LEF and the timing models
  are built again from the ECO's database; their figures are in the release
  notes.


15 Release 1.3
==============

Release 1.3 mends five design bugs of release 1.2 in the RTL and lays the
block out again. The top sees these changes.

- The first control block of each 257b block keeps the first nibble of its
  block type field, c_j[5:2], as the transcoder of IEEE 802.3 clause
  91.5.2.5 does; a standard reverse transcoder at the far end reads it. The
  payload of releases 1.1 and 1.2 carried the second nibble there.
- ``FILL_LOW`` and ``FILL_HIGH`` are stored as the written value or 50,
  whichever is less, and read back as stored. Software that writes more and
  compares the read-back value sees 50.
- The client side tells the core through a new synchronized flip-flop,
  ``u_block_buffer.active_echo``, when it has seen ``rd_active`` fall; the
  crossing lies inside the block and adds no port or exception at the top.
- A counter read cut by a core reset ends ERROR or OKAY with the copy, and
  a register block reset just after a configuration write loads nothing
  that was not written into the core.
- Ports, pin sides, pin layers and the outline are those of release 1.1.
  The block is laid out again from the mended RTL, and the pin placer
  chose each pin's position along its edge afresh from the new placement,
  so pin positions and the order of bus bits along an edge differ from
  releases 1.1 and 1.2 (``clk_core`` stays at the centre of the north
  edge). The cells, routes, LEF and timing models change with the layout;
  the views of release 1.3 are those of commit 982af27.


16 Release 1.4
==============

Release 1.4 mends one design bug of release 1.3 in the RTL and lays the
block out again. The top sees these changes.

- After a pause in the grants, a run of grants no longer finds staging short
  because of empty pipeline stages that an empty buffer left before the
  pause, so the payload no longer carries a word of local fault blocks
  inside a packet while the buffer holds client words. A grant run right
  after a pause of fewer than about 13 cycles can still find staging short
  (specification, section 6.2).
- Ports, the register map, the throughput, the A1 latency, pin sides, pin
  layers and the outline are those of release 1.1. The pin placer chose
  each pin's position along its edge afresh from the new placement, so pin
  positions and the order of bus bits along an edge differ from release 1.3
  (``clk_core`` stays at the centre of the north edge), and a partner that
  abuts takes its pin order again.
- The cells, routes, LEF and timing models change with the layout; the
  views of release 1.4 were in ``views/`` at commit 6378464. The block's
  workload power rises from 86.9 to 88.0 mW.


17 Release 1.5
==============

Release 1.5 mends one design bug of release 1.4 in the RTL and lays the
block out again. The top sees these changes.

- Two client stops in one pause of grants, the second after ``rd_active``
  had risen with grants withheld and the stall had read client words, no
  longer join the two clients in the payload: a local fault word always lies
  between them, and the next client's first packet starts a new stream.
  ``STATUS`` bit 0 stays 0 after the second stop until the grants return
  (interface description, section 2).
- Ports, the register map, the throughput, the A1 latency, pin sides, pin
  layers and the outline are those of release 1.1. The pin placer chose
  each pin's position along its edge afresh from the new placement, so pin
  positions and the order of bus bits along an edge differ from release 1.4
  (Tables 2 and 3 give run R18's; ``clk_core`` stays at the centre of the
  north edge). A partner that abuts must take its pin order from Table 3
  again.
- The cells, routes, LEF and timing models change with the layout; the
  views of release 1.5 are in ``views/``, and Tables 2, 3, 4, 4a, 11 and
  14 give run R18's figures. The block's workload power is 88.0 mW, as in release 1.4;
  Table 10 still gives R16's breakdown, which R18's was not read against.
