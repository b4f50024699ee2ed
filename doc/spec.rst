.. ============================================================================
.. spec.rst : IMP mapper specification
.. ============================================================================

=======================================
IMP mapper specification
=======================================

1 Design
========

The IMP mapper carries one 400GbE client into an ODUflex payload by idle
mapping. The client side takes eight 66b blocks per ``clk_rx`` cycle from the
PCS and writes them into a two-clock block buffer. The core side, on
``clk_core``, deletes or inserts idle blocks between packets to match the
ODUflex rate, transcodes each group of four blocks into one 257b block, and
packs the 257b blocks into 512-bit payload words, one word for each slot grant
from the ODU multiplexer. A 32-bit AHB-Lite port on ``clk_fab`` holds the
configuration, the resize ramp and the counters.

The line processor die holds four copies, one per client port. This block is
one copy, hardened flat in ASAP7 with nine SRAMs. The level, the top module and
the sign-off configuration are all named ``imp_mapper``.

The design has one sizing parameter, ``ADJ_PER_WORD``, the number of idle
blocks that can be deleted, and separately inserted, in one buffer word. It is
2 in this block and accepted from 1 to 4. It sets the width of the compaction
network (8 + ``ADJ_PER_WORD`` lanes) and the steepest resize ramp that the block
can track (section 7.3). It leaves the throughput unchanged.

1.1 Throughput
--------------

The client delivers 8 blocks per ``clk_rx`` cycle, which is 6.25 G blocks/s at
781.25 MHz. At 1093.75 MHz this is 8 x 914.286 / 1280 = 5.714 blocks per core
cycle, so the client fills 71.4% of core cycles. The transcoder input takes 8
blocks per core cycle. One 512-bit output word carries at most 512 of the 514
bits that 8 transcoded blocks make, so 8 blocks per cycle is the capacity of
the transcoder input and not of the output.

The ODUflex frame carries 121,856 payload bits in 239 words. At line rate the
client needs 5.714 x 257 / 4 = 367.1 payload bits per core cycle, so the
multiplexer grants a word in about 72.0% of core cycles (the ODUflex grant
rate).

The throughput figure ``blocks_per_cycle`` is the number of client blocks that
reach the payload output per core cycle over the sustained workload, with the
client at line rate. Its goal is at least 5.71.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Table 1 gives the clocks. Each constrained period is the shortest that the
clock can have, so ``clk_rx`` is constrained 100 ppm fast.

.. table:: Table 1. Clocks

   ============ ========= ============================= ============ ================= =============================
   Clock        Pin side  Frequency                     Period (ps)  Uncertainty (ps)  Relation
   ============ ========= ============================= ============ ================= =============================
   ``clk_core`` north     1093.75 MHz (7 x 156.25 MHz)  914.286      30 setup, 10 hold main clock, ODU side
   ``clk_rx``   west      781.25 MHz +/-100 ppm         1279.87      40 setup, 10 hold asynchronous, recovered
   ``clk_fab``  south     500 MHz                       2000         60 setup, 10 hold asynchronous
   ============ ========= ============================= ============ ================= =============================

2.2 Resets
----------

Each domain has its own active-low reset pin. The pin is synchronized into its
domain by a two-stage reset synchronizer, and every other flip-flop takes a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous reset.
A reset pin must stay low for at least 16 cycles of its own clock, with that
clock running. The internal reset of a domain follows its pin by two edges of
the domain's clock in both directions.

Table 2 lists what a reset of one domain alone does. The other two domains keep
running and keep their state.

.. table:: Table 2. Reset of one domain alone

   =============== ===========================================================================
   Reset           Effect
   =============== ===========================================================================
   ``rst_rx_n``    The client port accepts no word. The write pointer is frozen, and is
                   cleared only after the core has stopped reading (section 5.3). The core
                   sends local fault (section 6.5) until the handshake completes again,
                   which needs grants (section 6.1).
   ``rst_core_n``  The datapath, staging, counters and the configuration shadow are cleared,
                   and every regional gate is held open. Grants are ignored and
                   ``odu_valid`` is 0. Reads of ``STATUS``, ``RAMP_RATE`` and the counters
                   and configuration writes end with ERROR. When
                   the reset ends, the register block sends the configuration again.
   ``rst_fab_n``   The AHB port accepts no transfer and drives ``ahb_hreadyout`` high and
                   ``ahb_hresp`` low. The registers return to their reset values, and the
                   configuration (``ENABLE`` = 0) is sent to the core when the reset ends,
                   so that the core stops carrying the client and sends local fault.
   =============== ===========================================================================

The first access after a reset has these outcomes:

- A grant is accepted from the third rising ``clk_core`` edge after
  ``rst_core_n`` rises. A grant sampled earlier is ignored and gives no word.
  The first word after a core reset is word 0 of a frame.
- An AHB access to a core register (``STATUS``, ``RAMP_RATE`` and the counters) or a write to
  a configuration register ends with ERROR while the register block has not yet
  seen the core out of reset. This holds for an access in the first
  ``clk_fab`` cycle after ``rst_core_n`` rises.
- An AHB transfer in the first ``clk_fab`` cycle after ``rst_fab_n`` rises is
  not accepted, because the register block is still in reset for two edges.
  The first transfer is accepted from the third rising ``clk_fab`` edge.
- A client word in the first ``clk_rx`` cycle after ``rst_rx_n`` rises is
  discarded and not counted, since the handshake of section 5.3 has not
  completed.

2.3 Modes
---------

Two modes are timed. In ``func`` the clocks run at the periods of Table 1 and
``scan_en`` is held at 0. In ``shift`` all three clock pins run at 100 MHz
(10 ns) and ``scan_en`` is held at 1. Both modes are timed at SS (0.63 V,
100 C) with maximum RC and at FF with minimum RC, with 5% OCV on cells and
nets. TT is the typical corner used for power.

3 Interfaces
============

Table 3 lists every port. Port budgets count from the mean clock arrival at
the registers. The full register map and the outcome of colliding requests are
in the interface description.

.. table:: Table 3. Ports

   ======= =========================================================== ===== ===== ============ ====================
   Side    Ports                                                       Bits  Dir   Clock        Budget in ``func``
   ======= =========================================================== ===== ===== ============ ====================
   West    ``rx_valid``, ``rx_align``, ``rx_data[527:0]``              530   in    ``clk_rx``   input 575 ps
   West    ``clk_rx``, ``rst_rx_n``                                    2     in
   East    ``odu_grant``                                               1     in    ``clk_core`` input 455 ps
   East    ``odu_valid``, ``odu_sof``, ``odu_data[511:0]``             514   out   ``clk_core`` output 365 ps
   South   ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,     52    in    ``clk_fab``  input 900 ps
           ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
           ``ahb_hready``
   South   ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``      34    out   ``clk_fab``  output 900 ps
   South   ``clk_fab``, ``rst_fab_n``                                  2     in
   North   ``clk_core`` (center), ``rst_core_n``                       2     in
   North   ``scan_en``, ``scan_in[15:0]``                              17    in    shift clocks input 4 ns in shift
   North   ``scan_out[15:0]``                                          16    out   shift clocks output 4 ns in shift
   ======= =========================================================== ===== ===== ============ ====================

Data inputs are driven by BUFx4f_ASAP7_75t_L and clock pins by
BUFx8_ASAP7_75t_L. The ``odu_*`` outputs carry 10 fF and the other outputs
5 fF. Every port has 4 ns budgets in ``shift``. Each scan output is gated by
``scan_en``, so that it is 0 in ``func``.

3.1 Client words
----------------

A client word is taken on a rising ``clk_rx`` edge with ``rx_valid`` and
``rx_align`` both 1. Block i of the word is ``rx_data[66*i+65:66*i]``, and
block 0 is first in time. Within a block, bit 0 is transmitted first. Bits 1:0
are the sync header: ``2'b10`` (bit 0 = 0, bit 1 = 1) marks a data block and
``2'b01`` a control block. Bits 9:2 of a control block are its block type.
There is no backpressure. ``rx_align`` is the PCS alignment status, and a word
with ``rx_align`` = 0 is not taken.

3.2 Payload words
-----------------

The multiplexer asserts ``odu_grant`` for one cycle to ask for one word. The
word appears with ``odu_valid`` = 1 exactly two cycles later: a grant sampled
on edge n gives ``odu_valid`` from edge n + 2 to edge n + 3. ``odu_valid`` is
0 in every other cycle. ``odu_sof`` is 1 with word 0 of each frame and 0 in
every other cycle. Byte k of
a word is ``odu_data[8*k+7:8*k]``, and byte 0 is first in time.

An ODUflex frame is 4 rows of 3824 bytes, which is 239 words of 64 bytes. The
16 overhead bytes of each row lie in the words of Table 4. The packer leaves
them at zero for the multiplexer, which fills them.

.. table:: Table 4. Overhead bytes

   ====== ========== ==================
   Row    Word       Overhead bytes
   ====== ========== ==================
   1      0          0 to 15
   2      59         48 to 63
   3      119        32 to 47
   4      179        16 to 31
   ====== ========== ==================

Every other byte is payload. The payload bytes of a frame, in time order, carry
one continuous bit stream, least significant bit of each byte first
(``odu_data`` bit 8k + j carries stream bit 8p + j, where byte k is the p-th
payload byte). A frame carries 121,856 payload bits. The stream is a sequence
of 257b blocks (section 6.4) that starts with the first payload bit after a
core reset and continues across frames without gaps.

4 Units and pipeline
====================

Table 5 lists the units, each one module.

.. table:: Table 5. Units

   ===================== ======================== =================================================================
   Module                Clock and gate           Function
   ===================== ======================== =================================================================
   ``imp_rx_check``      ``clk_rx``               input register, sync header and block type checks, per-block flags
   ``imp_block_buffer``  ``clk_rx`` write,        nine ``imp_sram_64x64``, write and read registers, Gray pointers,
                         ``clk_core`` read        synchronizers, fill level, reset handshake
   ``imp_idle_adapt``    ``clk_core``, adapt      adjustment decision, compaction network, realignment buffer
   ``imp_transcoder``    ``clk_core``, xcode      two ``imp_encoder_257b``, blocks 0 to 3 and 4 to 7
   ``imp_packer``        ``clk_core``, pack       three-word staging, frame position, overhead skip, output register
   ``imp_rate_ctrl``     ``clk_core``, ctrl       fill monitor, resize ramp, counters, configuration shadow
   ``imp_clock_enables`` ``clk_core``, ungated    enable flops and decisions, four ``imp_clock_gate``
   ``imp_regs``          ``clk_fab``              AHB-Lite slave, registers, handshakes to ``clk_core``
   ===================== ======================== =================================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``imp_sram_64x64``, ``imp_clock_gate``, ``imp_sync`` and ``imp_reset_sync``.

4.1 Core pipeline
-----------------

Table 6 gives the ``clk_core`` pipeline. Every stage from R0 to T2 is behind
the adaptation or transcoder gate, and a closed gate holds its stages in place
(section 8.2). During a stall the adaptation gate opens only to move words up
over empty stages, while the stages ahead of them hold (section 6.2).

.. table:: Table 6. Core pipeline

   ========= ================ ====================================================== ========================
   Stage     Unit             Work                                                   Cycles after decision
   ========= ================ ====================================================== ========================
   R0        block buffer     read address and enable to the SRAMs                   -2
   R1        block buffer     SRAM read (218 ps typical) into the read registers     -1
   A1        idle adaptation  decision: lanes to delete and insert, counts            0
   A2        idle adaptation  compaction: deletion, left-justified                    1
   A3        idle adaptation  compaction: insertion                                   2
   A4        idle adaptation  realignment buffer and offset loop                      3
   T1        transcoder       256b/257b encoding                                      4
   T2        transcoder       staging write                                           5
   S         packer           staging wait                                            0 to 3 grants
   P1        packer           word extraction and frame placement                     6 to 9
   P2        packer           output register                                         7 to 10
   ========= ================ ====================================================== ========================

The latency of a word is counted in ``clk_core`` cycles from the edge that
registers its A1 decision to the edge that loads the last bit of its last block
into the output register. A word waits for at most 10 grants, counted from its
decision edge, which take the words ahead of it in A2 to T2 and in staging and
then its own bits. This count is the one reached in simulation (section 10).
A grant is sampled two edges before its word is in the output register.

With a grant in every cycle, the tenth grant is sampled 9 cycles after the
decision, so a word reaches the output at most 11 cycles after its decision.
At the ODUflex grant rate (72.2% of cycles) the multiplexer spreads its grants
so that any n consecutive cycles hold more than 0.722 n - 2 grants. Sixteen
cycles then hold at least 10 grants, so a word reaches the output at most 17
cycles after its decision, and about 13 cycles on average. The deletion rule
(section 6.2) looks ahead over the words in A1 to T1 and over staging for a
grant in every cycle, so this longer wait needs no change to it.

5 Block buffer
==============

5.1 Store
---------

The buffer holds 64 words. Each word is eight blocks in nine
``imp_sram_64x64`` instances. SRAMs 0 to 7 hold the 64-bit payloads (block
bits 65:2) of lanes 0 to 7. SRAM 8 holds the 16 sync header bits (lane i in
bits 2i+1:2i) and six flag bits per lane (lane i in bits 16+6i+5:16+6i).

.. table:: Table 7. Block flags

   ==== ============ ================================================================
   Bit  Name         Set when
   ==== ============ ================================================================
   0    ``idle``     control block, type 0x1E, all eight control characters 0x00
   1    ``start``    control block, type 0x78
   2    ``term``     control block, type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
   3    ``error``    the block was replaced by an error block (section 5.2)
   4    ``oset``     control block, type 0x4B
   5    ``data``     data block
   ==== ============ ================================================================

5.2 Checks on the client side
-----------------------------

A block with sync header ``2'b00`` or ``2'b11``, or a control block whose type
is not one of 0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87, 0x99, 0xAA, 0xB4,
0xCC, 0xD2, 0xE1 and 0xFF, is replaced by an error block (control, type 0x1E,
every control character 0x1E) with the ``error`` flag set. The checks take two
``clk_rx`` stages, an input register and a check register, ahead of the write
register.

5.3 Pointers and handshake
--------------------------

The write and read pointers are 7-bit counts, kept in Gray code, and each is
synchronized into the other domain by two stages. The core's fill level is the
synchronized write pointer minus the read pointer, 0 to 64 words. When the
client side finds the buffer full (64 words, from its synchronized copy of the
read pointer), the client word is dropped and counted, since the PCS cannot be
stalled. The drop count crosses to the core as a 4-bit Gray count.

The two sides run a reset handshake:

- The client side is running (``rx_run``) when it is out of reset. The core
  sees ``rx_run`` through a synchronizer, and also treats ``clk_rx`` as stopped
  when its activity monitor (section 5.4) has seen no edge.
- The client side writes only while it is running and its synchronized copy of
  ``rd_active`` is 1. While that copy is 0, it clears its write pointer and
  its drop count. Its echo flip-flop (``active_echo``) takes 1 at every edge
  where that copy is 1 or either Gray count is not zero, and 0 otherwise. The
  core sees the echo through a synchronizer.
- The core reads the client (``rd_active``) while it is out of reset,
  ``ENABLE`` is 1, ``FORCE_LF`` is 0, the client side is running, its clock is
  active and ``rx_align`` is 1. It starts to read only when, in addition, the
  echo is 0, the synchronized write pointer and drop count are zero,
  ``rd_active`` has been 0 for the last 12 cycles with ``clk_rx`` seen running
  (the rest), the last word decided at A1 was a local fault filler word, and
  R0 and R1 hold no word. A word leaves R1 only when A1 decides it (section
  6.2), so no word has been read from the buffer since that local fault word.
  While ``rd_active`` is 0, the read pointer is held at zero and the fill level
  reads 0.

A write pointer also reaches zero by counting, so the core takes a zero count
as cleared only together with an echo of 0. The echo can fall only at an edge
after the Gray counts have become zero, so it leaves one ``clk_rx`` period
(1,280 ps) after them. Each crossing wire is bounded to one ``clk_core``
period (914 ps), so the cleared counts reach the core's first synchronizer
stages at least 366 ps before the echo. An edge that finds a count bit
changing, and may resolve it late, therefore comes before the echo arrives,
and the next edge takes both. The core never sees the echo at 0 ahead of the
cleared counts.

After a fall of ``rd_active``, the echo at the core shows the client side's
answer within 9.14 ns: up to three ``clk_rx`` edges through the synchronizer,
one edge to clear the counts, one for the echo, and up to three ``clk_core``
edges back. The rest lets ``rd_active`` rise at the 12th edge after its fall
at the earliest, which sees the echo as it stood after the 11th (10.06 ns), so
an echo of 0 from before a short rise of ``rd_active`` is never taken. The rest
starts again while ``clk_rx`` is seen stopped, since the client side then
stands still.

A reset of the client side therefore first stops writes with the pointer
frozen, then stops the core's reads, and only then clears the write pointer.
The core does not start reading again until the echo shows that the client
side has seen ``rd_active`` at 0 and cleared its pointer, so it never compares
a stale pointer with a cleared one. The read pointer, the handshake
flip-flops and the synchronizers are clocked by the ungated branch, so the
stop and the cleared pointer are seen while the adaptation gate is closed by a
stall. The rise of ``rd_active`` waits for the gate, because it needs a local
fault word decided at A1 with no word read after it (section 6.1). While
grants are withheld and staging is full, ``rd_active`` therefore stays 0
unless the last word decided before the grants stopped was a local fault word
and R0 and R1 hold no word, and it rises within a few cycles once grants
return, after A1 has taken any words in R0 and R1 and decided a local fault
word. Client words that arrive meanwhile are discarded and not
counted, as in every handshake.

5.4 Client clock monitor
------------------------

A flip-flop on ``clk_rx`` toggles in every cycle. Its synchronized value is
watched on ``clk_core``, and when it has not changed for 32 core cycles,
``clk_rx`` is taken as stopped. A stopped client clock counts as a client side
in reset, for the handshake and for ``STATUS``. The client reset holds the
toggling flip-flop, so ``STATUS`` bit 2 also reads 1 in a client reset longer
than 32 core cycles, although ``clk_rx`` runs.

A stop can come at any pointer value, and it freezes the client side with its
copy of ``rd_active`` and its echo as they stood. When the clock runs again,
the client side can first write the words still in its input and check
registers, which may take its pointer past zero, before it sees ``rd_active``
at 0 and clears the pointer. Its echo stays at 1 until then, and the core
waits for it, also after a core reset during the stop, because the echo's
synchronizer takes no reset.

6 Core datapath
===============

6.1 Packet state
----------------

The core follows the packet state of the stream that it reads. A block lies
inside a packet if a start block came before it with no terminate block in
between. An idle block outside a packet can be deleted, and idle blocks can be
inserted only directly after an idle block outside a packet. The packet state
is cleared by a core reset and in every cycle in which the adaptation gate is
open, A2 does not hold (section 6.2) and ``rd_active`` is 0.

A local fault filler word is decided at A1 only when R0 and R1 hold no word
and ``rd_active`` is 0 (section 6.2), so every word already read from the old
client is taken before it, and its cycle clears the packet state. Every word
decided while ``rd_active`` is 1 is not a local fault filler, and a word
leaves R1 only when A1 decides it. Since ``rd_active`` rises only when the
last word decided at A1 was a local fault filler and R0 and R1 hold no word
(section 5.3), no word has been read between that local fault word and the
rise. Every completed handshake therefore leaves at least one local fault
word in the payload between the last block taken from the old client and the
first block of the new one, and the new client's first word is read with the
packet state clear. This holds whether or not a stall closes the gate during
the handshake, also when the stall's moves (section 6.2) read words into R0
and R1 while A2 holds a local fault word and the client stops again. With the gate open from the fall on, the local
fault word is decided within five cycles, at least seven before ``rd_active``
can rise (section 5.3).

The reference model has no pipeline and takes a cycle in which staging has
room for a transcoded word as a cycle with the gate open. It clears the
packet state in those cycles while ``rd_active`` is 0, and lets ``rd_active``
rise only after such a cycle has made a local fault word. The model tests
check a handshake inside a stall and one that sees the gate open. The model's
gate opens on staging room alone and not on the T2 condition of the stall
(section 8.1), so the two can differ by a cycle or two.

6.2 Adjustment decision (A1)
----------------------------

Rate control gives the decision the requests ``insert``, ``delete`` and
``reserve`` (section 7.2). In each cycle that the adaptation gate is open and
A2 does not hold (below), A1 does one of the following, in this order of
priority:

1. Flush. When held, the held count (section 6.3) after the words already
   decided, is 8, no word is read and the held word leaves alone.
2. Reserve. With ``reserve``, while the core reads the client and the stream
   is outside a packet, the word at A1 is held and a word of eight idle blocks
   is made in its place. Reads into R0 and R1 go on behind an empty A1, so the
   next word is at hand when the pause ends.
3. Read. When the fill level, less the reads already in R0 and R1, is at least
   1, a buffer word is taken at A1 with these adjustments:

   - with ``delete``, when a deletion is allowed (below), min(``ADJ_PER_WORD``,
     deletable idle blocks) idle blocks are removed, the lowest-numbered
     first;
   - with ``insert``, min(``ADJ_PER_WORD``, 8 - held) idle blocks are
     inserted after the first idle block that lies outside a packet.

4. Filler. When no word can be read and the core is not reading the client
   (``rd_active`` = 0), a word of eight local fault blocks is made at A1. When
   the core reads the client but the buffer is empty and the stream is outside
   a packet, a word of eight idle blocks is made. When the buffer is empty
   inside a packet, A1 makes nothing.

A read word that carries a local fault or an error is passed unchanged. A
reserve word, like a filler word made of idle blocks, is counted as 8 inserted
blocks. A filler word of local fault blocks is counted as a local fault word.

A deletion is allowed when staging holds at least 1,024 bits and the deletion
room is set. The room is a register that A1 loads in every cycle with the
adaptation gate open. It is set when M is at most 8 - ``ADJ_PER_WORD``, where
M is the number of blocks missing from the words in A1 to T1 in that cycle,
less the blocks held in A4 (section 6.3). Each word counts as follows:

- a word in A2, A3 or A4 with n blocks misses 8 - n of them when n is below 8,
  and none otherwise (an empty stage has n = 0);
- T1 misses 8 blocks when it holds no word;
- the word at A1 misses ``ADJ_PER_WORD`` blocks when A1 holds a read word and
  does not flush and the room is set, none when A1 holds a read word and does
  not flush and the room is clear, and 8 otherwise.

Each word with missing blocks leaves an edge without a staging write, and
so does each empty stage of R1 to T1, which a cycle without a decision left
behind: A1 makes nothing when the buffer is empty inside a packet (item 4).
Grants can take up to 512 bits at every edge. With the room set, at most 8
blocks are missing between A1 and staging after the deletion, so at most one
such edge lies ahead, and 1,024 bits of staging cover it.

A stall (section 8.1) holds T2 with a word and leaves more than 1,028 bits in
staging. While it lasts, the adaptation gate opens on every second cycle when
a word can move into an empty stage of R1 to T1: a buffer read into R1, the
word in R1 into A1, A1's next decision into A2, or the word of A2, A3 or A4
into the empty stage after it (A4 into T1 when it has 8 blocks to send). On
such an edge A2, A3, A4 and T1 each hold when the stage and every stage after
it hold a word, and every stage before the last empty one moves up by one. When A2
holds, A1 takes no decision: the decision registers, A1's held count and the
packet state keep their values and A1 keeps its read word, while R1 still
moves into an empty A1 and R0 still reads into an empty R1. The holds are registered on the ungated branch in a cycle whose edge moves
no stage of the adaptation or transcoder region, so they rest on the present
state. The room register still loads on every open edge; a word in a held
stage is counted as before, and a stage that the edge fills was counted as
empty, so the room stays a bound.

The rule is this. Once a stall has left no empty stage in R1 to T1, a run of
grants finds staging short only after A1 has taken a decision without a
buffer word, that is, after the buffer has run empty. Starting from six empty
stages, each edge of the stall fills one more, so with six words in the
buffer the stages are full after six such edges, the first two cycles after
the stall closes the gates and one every second cycle after it, and after one
more edge for each word that A4 takes without sending a word on.

6.3 Compaction and realignment
------------------------------

A2 removes the deleted lanes and left-justifies the rest. A3 inserts the idle
blocks, giving n = 8 - D + I blocks in lanes 0 to 7 + ``ADJ_PER_WORD``. A4
holds up to 16 blocks. With ``held`` blocks kept, the n new blocks follow them.
When held + n is at least 8, the first 8 blocks leave as one word and
held' = held + n - 8, else held' = held + n. A word with insertions has no
deletions and at most 8 - held insertions, so held + n never exceeds 16, and
the held count after a word is 0 to 8. The offset loop is the 4-bit held register alone; the lane
selects and the count are decoded in A1 and registered.

6.4 Transcoding
---------------

Each word of 8 blocks from realignment is encoded as two 257b blocks, lanes 0
to 3 and lanes 4 to 7, as IEEE 802.3 defines the 256B/257B transcoder for its
RS-FEC sublayer in subclause 91.5.2.5 (Transcode). For four blocks c0 to c3,
with c_j[0] transmitted first:

- If all four are data blocks, bit 0 of the 257b block is 1 and bits 256:1
  are {c3[65:2], c2[65:2], c1[65:2], c0[65:2]}.
- Otherwise bit 0 is 0, bits 4:1 are {c3[1], c2[1], c1[1], c0[1]} (1 for a data
  block), and bits 256:5 are the payloads c_j[65:2] in order from c0, except
  that the first control block contributes c_j[5:2] and c_j[65:10]. The
  second nibble of its block type field, c_j[9:6], is dropped, since the first
  nibble alone tells the block type. A local fault block (type 0x4B) in
  lane 0 thus sets bits 8:5 to 0xB.

The word of two 257b blocks is 514 bits, lanes 0 to 3 first.

6.5 Local fault
---------------

A local fault block is a control block of type 0x4B with bytes 0x00, 0x00,
0x01 in bits 17:10, 25:18 and 33:26, O code 0x0 in bits 37:34, and zeros in
bits 65:38. The core sends local fault words in place of client data while
``rd_active`` is 0, which covers ``ENABLE`` = 0, ``FORCE_LF`` = 1, a client
side in reset or with a stopped clock, and a lost ``rx_align`` (the client side
takes no word then, and the core sees ``rx_align`` low through a synchronizer
and clears ``rd_active``).

6.6 Packer
----------

Staging is a bit queue of up to 1,542 bits (three words of 514). T2 writes a
word into staging only when at least 514 bits are free after the current
cycle, without counting a grant in the next cycle. On a grant, P1 takes the
next 512 payload bits (384 in words 0, 59, 119 and 179) from staging, places
them in the payload bytes of the word and sets the overhead bytes to zero. The
frame position counts granted words from 0 to 238 and wraps; it advances on
every grant, and word 0 has ``odu_sof``.

When a grant finds fewer bits in staging than the word needs, a transcoded word
of eight local fault blocks is appended to staging first, the word is taken
from it, and the underrun is counted. The stream then stays a sequence of whole
257b blocks.

7 Rate control and registers
============================

7.1 Fill monitor
----------------

Rate control reads the fill level in every cycle. ``FILL_LOW`` and
``FILL_HIGH`` (defaults 16 and 32 words) set the band. The register block
stores a value above 50 in either field as 50, because the core must act on
its thresholds before the client side finds the buffer full.

The core's requests lag the client side's full test (section 5.3). A word
written on the client side reaches a request after at most 6.77 ns (the Gray
register on ``clk_rx``, up to three ``clk_core`` edges through the
synchronizer, then the binary, fill and request registers), which holds at
most 6 client words. A read reaches the full test after at most 4.75 ns (the
Gray register on ``clk_core`` and up to three ``clk_rx`` edges), and the
request already counts the reads of all but the last two cycles of that, so
the full test misses at most 4 reads that the request counts. Table 7a adds
these to the growth of the fill once ``delete`` is asked, at the steepest
offset that the block tracks (1%, section 7.3), where a 9,600-byte packet
takes 1.5 words before a deletion can follow it.

.. table:: Table 7a. Highest fill threshold

   ================================================= =======
   Item                                              Words
   ================================================= =======
   Highest fill that the client side accepts         63
   Writes not yet in the request                     -6
   Reads in the request, not yet in the full test    -4
   Fill above ``FILL_HIGH`` when ``delete`` is asked -1
   A 9,600-byte packet at a 1% offset                -1.5
   Highest ``FILL_HIGH``                             50
   ================================================= =======

``FILL_LOW`` needs less, because an insertion already decided holds back at
most one word of reads (section 6.3) once ``insert`` ends. The same limit of
50 words is kept for both fields.

7.2 Requests
------------

- Fill below ``FILL_LOW``: ``insert``, and ``reserve`` while the fill is also
  below 48 words. The pause is limited to 48 words whatever ``FILL_LOW``
  holds, which leaves room for the client words that arrive before it ends.
- Fill above ``FILL_HIGH``: ``delete``.
- Fill within the band: ``insert`` when the ramp credit is positive, ``delete``
  when it is negative, and neither when it is zero.

A fill below ``FILL_LOW`` gives insert even when it is also above
``FILL_HIGH``.

7.3 Resize ramp
---------------

A hitless ODUflex resize changes the grant rate linearly, frame by frame. Rate
control follows it with a feed-forward rate ``RAMP_RATE`` in blocks per frame
(signed), which moves by ``RAMP_STEP`` at each frame start toward
``RAMP_TARGET``, and a signed credit that gains ``RAMP_RATE`` at each frame
start and loses I - D with each read word adjusted while the fill level lies
within the band, so that corrections toward the band are not undone later. The
ramp and the credit move only while ``ENABLE`` is 1. The credit saturates at
+/-2^15. The last step is cut so that ``RAMP_RATE`` lands on ``RAMP_TARGET``.
Writing ``RAMP_TARGET`` during a ramp changes only the target; the rate moves
on from its present value.

A frame is 239 words of about 8 blocks, so a rate step of r needs about
1,896 r adjusted blocks per frame. A word takes at most ``ADJ_PER_WORD``
adjustments, and only where it has an idle block outside a packet. With
packets of 1,518 bytes (190 blocks) about 10 words of a frame have such a
block, so ``ADJ_PER_WORD`` = 2 tracks about 20 blocks per frame, a rate step of
1%, and the steepest ramp that the block follows without using its reserve
reaches that step in one frame. Beyond it the buffer band absorbs the
difference, and a 9,600-byte packet at a 1% step takes 1.5 words of the
16-word reserve. That reserve is kept by the pause of section 6.2: below
``FILL_LOW`` the reads pause at each gap between packets and whole idle words
are made, 8 blocks a cycle, until the fill is back at ``FILL_LOW``. Filler
words of idle blocks are also made when the buffer is empty outside a
packet.

7.4 Counters
------------

The core keeps the 32-bit counters of Table 8. Each wraps. The counters are
clocked by the ungated branch, because grants, frames and local fault words
also occur while ``ENABLE`` is 0 and the control gate is closed.

.. table:: Table 8. Counters

   ================== ==============================================================
   Counter            Counts
   ================== ==============================================================
   ``CNT_DELETED``    idle blocks deleted
   ``CNT_INSERTED``   idle blocks inserted, the idle words of the reserve pause and the
                      filler words included
   ``CNT_LF_WORDS``   local fault words made at A1 or at an underrun, the word that
                      separates two clients after a handshake included
   ``CNT_DROPPED``    client words dropped on a full buffer
   ``CNT_BAD``        blocks replaced by error blocks, counted as they are read
   ``CNT_GRANTS``     grants accepted
   ``CNT_UNDERRUN``   grants that found staging short
   ``CNT_FRAMES``     frames started
   ================== ==============================================================

The register map and the AHB rules are in the interface description.

8 Clocking
==========

8.1 Trunk and gates
-------------------

``clk_core`` enters at the north center. A trunk of large buffers on M6 and M7,
at double width and spacing, carries it to four taps, each within 120 ps of the
pin at SS. Each tap drives one regional gate, a single ``imp_clock_gate``
instance with dont_touch, and the clock tree below each gate is built without
cloning the gate. A fifth, ungated branch reaches the enable flip-flops, the
grant register, the read pointer and handshake, the synchronizers and the reset
synchronizer.

.. table:: Table 9. Regional gates

   ================= =========================== =======================================================
   Gate              Region                      Enable for the next edge
   ================= =========================== =======================================================
   ``u_gate_adapt``  buffer read side, A1 to A4  (a word can be read or made, or a word in A1 to A4)
                                                 and no stall; or, in a stall, a word can move up into
                                                 an empty stage and the present edge moves no stage
   ``u_gate_xcode``  T1, T2                      (a word leaves A4, or a word in T1 or T2) and no stall
   ``u_gate_pack``   staging, P1, P2             a grant sampled, a word in T2, or a word in P1 or P2
   ``u_gate_ctrl``   rate control                ``ENABLE``, or a pending configuration or snapshot request
   ================= =========================== =======================================================

The stall is set when T2 holds a word and staging will have fewer than 514 free
bits after the current cycle. A stall closes the transcoder gate, so T1 and T2
stay in place, and the backlog waits in the buffer. It closes the adaptation
gate too, except on every second cycle while a word can move up into an empty
stage of R1 to T1 (section 6.2). Each gate is held open while the core is in
reset.

8.2 Enable timing
-----------------

A gate sees the clock up to 230 ps before the leaves. Each enable is therefore
the output of a flip-flop on the ungated branch, placed beside its gate, with
only wire between that output and the gate's enable pin. The enable flip-flops
have no reset. Their input is the decision ORed with the synchronized core
reset, and the core reset lasts at least 16 cycles, so every region sees reset
edges whatever the enables held before. The gates' test enable is
``scan_en``, so shift clocks pass every gate.

8.3 Client and fabric clocks
----------------------------

``clk_rx`` enters on the west side and drives the client region and the nine
SRAM write clocks through a conventional tree. ``clk_fab`` enters on the south
side and drives the register block.

8.4 Crossings
-------------

Table 10 lists every crossing.

.. table:: Table 10. Crossings

   ============================ ============ ============ ============================================
   Signal                       From         To           Scheme
   ============================ ============ ============ ============================================
   write pointer (Gray)         ``clk_rx``   ``clk_core`` two-stage synchronizer per bit
   read pointer (Gray)          ``clk_core`` ``clk_rx``   two-stage synchronizer per bit
   drop count (Gray)            ``clk_rx``   ``clk_core`` two-stage synchronizer per bit
   ``rx_run``, clock toggle     ``clk_rx``   ``clk_core`` two-stage synchronizer
   ``rd_active``                ``clk_core`` ``clk_rx``   two-stage synchronizer
   echo (``active_echo``)       ``clk_rx``   ``clk_core`` two-stage synchronizer
   ``rx_align``                 pin          ``clk_core`` two-stage synchronizer
   SRAM words                   ``clk_rx``   ``clk_core`` qualified by the synchronized write pointer
   configuration request        ``clk_fab``  ``clk_core`` two-stage synchronizer; data held
   snapshot request             ``clk_fab``  ``clk_core`` two-stage synchronizer; address held
   acknowledge, ``core_run``    ``clk_core`` ``clk_fab``  two-stage synchronizer; snapshot data held
   reset pins                   pin          each domain  reset synchronizer
   ============================ ============ ============ ============================================

The data of both handshakes is held in flip-flops without reset. The
configuration words change only when the register block launches a request,
which it does only with no handshake pending, and the snapshot address only
when a transfer is accepted with none waiting. The core's copy changes only
when the core takes a new snapshot, which it does not do in reset. Each
therefore holds while the other domain can still load it, through a reset of
its own domain as well. Before its first load each holds an unknown value,
which no domain loads.

9 Floorplan and power
=====================

9.1 Outline
-----------

The outline is a rectangle of 1.6:1, long side east-west, sized at the first
full synthesis for 48% utilization of the core by cells and SRAMs, with every
flop counted as a scan flop (SDFHx1), since the swap comes before placement.
Table 11 gives the derivation, and the outline is fixed at RTL freeze.

.. table:: Table 11. Outline

   ================================= ==================================
   Item                              Value
   ================================= ==================================
   Cells, flops as scan flops        8,029 um2
   SRAMs, 9 x 8.36 x 28 um           2,107 um2
   Core area at 48%                  21,117 um2
   Core at 1.6:1                     183.8 x 114.9 um
   Core, whole sites and rows        184.032 x 115.020 um (21,167 um2)
   Margin to the die                 2.160 um on each side
   Die                               188.352 x 119.340 um (22,478 um2)
   ================================= ==================================

9.2 Placement of units and pins
-------------------------------

The data flows from west to east. The client pins (``rx_*``, ``clk_rx``,
``rst_rx_n``) lie on the west edge, with the client region against them. The
nine SRAMs stand in three columns of three, west of center, mirrored (MY) so
that their pins face east, with a 10 um channel east of each column for the
write and read registers. Idle adaptation, the transcoder and the packer
follow eastward, and the ``odu_*`` pins lie on the east edge. The AHB pins,
``clk_fab`` and ``rst_fab_n`` lie on the south edge, ``clk_core`` at the
center of the north edge with ``rst_core_n`` and the scan ports. Pins are on
M4 (west and east) and M5 (north and south).

9.3 Power grid
--------------

Signals route on M2 to M7, with M1 for cell pins only. M8 and M9 are left to
the top's grid. The block's grid has M1 and M2 rails on every row, M5 straps of
0.120 um and M6 straps of 0.288 um at a 5.4 um pitch, and M7 straps of
0.544 um at a 10.8 um pitch, which are the supply pins. Each SRAM's M4 supply
pins are joined by M5 straps across the macro at a 2.16 um pitch. The die
allows a static drop of 3% per rail from the bumps to the cells, and the top's
M8 and M9 grid lies in series with this block's grid, so the two levels share
it. The block's share is 1.5% per rail (9.45 mV at 0.63 V, 10.5 mV of the typical
corner's 0.70 V at which sign-off measures it), with 1.5 mW per SRAM from
ideal sources where the top's M8 straps cross the M7 pins, and the top keeps
the other 1.5%.

10 Verification
===============

The testbench is self-checking and sees only the ports. Its checks are:

- Every client block that enters on an accepted word leaves in order, once, as
  decoded from the payload, except that idle blocks outside packets may be
  deleted or inserted. No block inside a packet is changed.
- Overhead bytes are zero, ``odu_sof`` marks every 239th granted word, and each
  word follows its grant by two cycles.
- The sustained workload runs the client at line rate for at least 20,000 core
  cycles with grants in 72.2% of cycles, about 0.3% above the client's rate, and
  packets of 64 to 1,518 bytes, and prints
  ``FIGURE blocks_per_cycle`` over a window that starts after the buffer has
  settled. It fails on a lost, duplicated or reordered block and on a nonzero
  ``CNT_DROPPED``.
- The register port is driven with single and with pipelined transfers. A
  write followed in the next address phase by a read of the same register
  reads the new value, a transfer issued at once after an ERROR response ends
  as it would alone, and a write to one configuration register leaves the
  others unchanged. ``ahb_hrdata`` is 0 from a register block reset until the
  first read.
- Through a resize ramp, ``RAMP_RATE`` moves by exactly ``RAMP_STEP`` toward
  ``RAMP_TARGET`` at each frame start, the last step cut so that it lands on
  ``RAMP_TARGET``, and stops there, also after a write to
  ``FILL`` or ``CONTROL`` during the ramp, and ``STATUS``
  bit 4 is 1 from the ``RAMP`` write until ``RAMP_RATE`` reaches
  ``RAMP_TARGET``.
- After a core reset the configuration is sent again from the register
  block's copy, so with the fill inside the band no block is deleted.
- The time from a fall of ``rx_align`` to the first local fault block at the
  output is held to 6 cycles for the A1 decision plus the latency of section
  4.1, which gives 17 cycles with a grant in every cycle and 23 at the ODUflex
  grant rate.
- Every valid block type, as the first control block at each position of a
  257b block, decodes through a standard reverse transcoder, and the first
  words after a core reset carry 0xB in bits 8:5 of each 257b block.
- After the buffer and staging have filled, a grant in every cycle with
  ``delete`` asked finds no underrun, and neither does a spread grant pattern
  through a downward ramp. With ``FILL_LOW`` and ``FILL_HIGH`` at 0, twenty
  rounds of grants spread evenly for 800 cycles (at 72.2% of cycles in ten
  rounds and 70.0% in ten), which let the buffer run empty inside packets,
  then none for 200 cycles, then one in every cycle for 120, find no underrun
  in any run of grants.
- ``FILL_LOW`` and ``FILL_HIGH`` written at 58 or more drop no client word
  at the ODUflex grant rate or with grants 1% below the client.
- A ``clk_rx`` stop at any write pointer near its wrap, with or without a
  core reset during the stop, repeats no word and sends none that was not
  written.
- A counter read cut by a core reset ends ERROR or OKAY with the copy, and a
  register block reset just after a configuration write loads nothing that
  was not written.
- Two client stops in one pause of grants leave a local fault word between
  the two clients and the next client's first block outside a packet. The
  first stop (``ENABLE`` cleared and set, or a core reset) lets ``rd_active``
  rise with grants withheld, and the stall's moves read two client words that
  end inside a packet. The second, an ``rx_align`` loss or a client reset,
  comes before the grants return.

The last six checks are directed runs outside the sign-off's twelve, the
third of them two runs (``drain`` and ``grant_runs``). They
run at every ``ADJ_PER_WORD`` from 1 to 4, built by ``tests/directed/run.sh``.

The latency of section 4.1 is measured from the A1 decision by a probe that
wraps the testbench and reads signals inside the design: ``decide_valid`` and
``word_count`` of ``imp_idle_adapt`` on an edge that the adaptation gate
passes while A2 does not hold, the staging writes of ``imp_packer`` and the output register. It runs
the ``latency`` run, follows every decided word through staging to the output
and fails on a word over either bound. In that run the worst case is 11 cycles
with a grant in every cycle (472 words) and 16 cycles at the ODUflex grant
rate (9,008 words, 12.7 on average), and no word waits for more than 10
grants. The probe stands outside the testbench's runs, which also run on the
netlists, where these signals do not exist. It is built and run by
``tests/latency/run.sh``, and ``tests/test_latency_probe.py`` runs it as it
stands and once with the bounds at 10 and 15 cycles, below the worst cases
that it measures, where it must fail.

Table 12 lists the mutants of the sign-off mutation check that change no
output, so that no test can catch them.

.. table:: Table 12. Mutants that no test can catch

   ================================== =================================================================
   Mutant                             Reason
   ================================== =================================================================
   ``imp_idle_adapt``, reset value    ``decided_valid``, ``compacted_valid`` and ``inserted_valid`` are
   of ``decided_valid`` set to 1      read only by the adaptation gate's request. In the two cycles
                                      after a core reset the request is already 1, because the reset
                                      clears the packet state and ``rd_active`` stays 0 until the
                                      configuration handshake has completed.
   ``imp_rate_ctrl``, the compare     With ``RAMP_RATE`` equal to ``RAMP_TARGET`` the mutated branch
   ``ramp_rate_q > ramp_target_q``    computes ``RAMP_RATE`` - ``RAMP_STEP``, which is never above the
   of ``rate_next`` stuck at 1        target since the step is unsigned, and so returns the target,
                                      which is the present rate.
   ================================== =================================================================

The reference model computes the same datapath in Python, word by word, and
checks after every word, for every ``ADJ_PER_WORD`` from 1 to 4, that held plus
incoming blocks never exceed 16.
