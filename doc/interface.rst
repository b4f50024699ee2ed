.. ============================================================================
.. interface.rst : IMP mapper ports and registers
.. ============================================================================

=======================================
IMP mapper interface
=======================================

1 Ports
=======

The ports, their clocks and their budgets are listed in the specification
(section 3). This description gives what is seen at them, cycle by cycle, and
the outcome wherever two requests meet on one address or resource.

1.1 Client port
---------------

.. table:: Table 1. Client port

   ================ ===== ===================================================================
   Port             Bits  Meaning
   ================ ===== ===================================================================
   ``rx_valid``     1     a client word is present
   ``rx_align``     1     PCS alignment status; a word is taken only with ``rx_align`` = 1
   ``rx_data``      528   eight 66b blocks, block i in bits 66i+65 to 66i, block 0 first
   ================ ===== ===================================================================

A word is taken on a rising ``clk_rx`` edge with ``rx_valid`` = 1 and
``rx_align`` = 1, while the client side is running and the core reads the
client (specification, section 5.3). A word presented at any other time is
discarded without a count. A word that finds the buffer full is dropped and
counted in ``CNT_DROPPED``.

1.2 Payload port
----------------

.. table:: Table 2. Payload port

   ================ ===== ===================================================================
   Port             Bits  Meaning
   ================ ===== ===================================================================
   ``odu_grant``    1     the multiplexer asks for one word
   ``odu_valid``    1     a payload word is present, two cycles after its grant
   ``odu_sof``      1     the word is word 0 of a frame
   ``odu_data``     512   the word, byte k in bits 8k+7 to 8k, byte 0 first
   ================ ===== ===================================================================

Every accepted grant gives exactly one word, two ``clk_core`` cycles after it,
whatever the state of the client, of staging or of the ``ENABLE`` bit. Grants
in consecutive cycles give words in consecutive cycles. A grant during a core
reset, and in the first two edges after ``rst_core_n`` rises, is ignored and
gives no word, and the frame position is cleared by the reset. When ``rst_rx_n``
is low, or the client is disabled, grants still give words, which carry local
fault blocks. Between the last block taken from a client before a client
reset, an alignment loss or a change of ``ENABLE`` or ``FORCE_LF``, and the
first block taken after it, the payload holds at least one word of eight
local fault blocks, and the first packet after it is handled as the start of
a new stream (no packet is taken as open), with or without a pause in grants
during the reset.

1.3 Register port
-----------------

The AHB-Lite slave takes 32-bit transfers (``ahb_hsize`` = 2) with
``ahb_htrans`` NONSEQ or SEQ while ``ahb_hsel`` and ``ahb_hready`` are 1.
Address bits 1:0 are ignored. A transfer to a ``clk_fab`` register completes
in its data phase with no wait state. A transfer that needs the core (a read of
``STATUS``, ``RAMP_RATE`` or a counter, a write to a configuration register) inserts wait
states until the core has answered, about 6 to 10 ``clk_fab`` cycles.

A two-cycle ERROR response (``ahb_hreadyout`` low then high, ``ahb_hresp`` = 1
in both) ends:

- a transfer with ``ahb_hsize`` other than 2;
- a transfer that needs the core while the register block sees the core in
  reset, or when the core enters reset while the transfer waits, unless the
  core answered it before the reset. A read answered that way ends OKAY with
  the copy that the core took.

A transfer to an address not in Table 3 reads 0, ignores its write data and
ends OKAY. Writes to read-only registers are ignored and end OKAY, also during
a core reset.

2 Registers
===========

Table 3 gives the register map.

.. table:: Table 3. Registers

   ======== ================ ====== ====== =============================================================
   Address  Name             Type   Reset  Fields
   ======== ================ ====== ====== =============================================================
   0x000    ``ID``           RO     fab    31:0 0x494D5001
   0x004    ``CONTROL``      RW     fab    0 ``ENABLE`` (0), 1 ``FORCE_LF`` (0)
   0x008    ``STATUS``       RO     core   0 ``rd_active``, 1 client side running, 2 ``clk_rx``
                                           stopped, or the client in reset for over 32 core
                                           cycles, 3 ``rx_align`` lost, 4 ramp active,
                                           14:8 fill level in words, 19:16 held count
   0x00C    ``FILL``         RW     fab    5:0 ``FILL_LOW`` (16), 13:8 ``FILL_HIGH`` (32),
                                           each 0 to 50 words, a larger value is stored as 50
   0x010    ``RAMP``         RW     fab    15:0 ``RAMP_TARGET`` (0, signed), 23:16 ``RAMP_STEP``
                                           (0)
   0x014    ``RAMP_RATE``    RO     core   15:0 present ``RAMP_RATE`` (signed)
   0x100    ``CNT_DELETED``  RO     core   31:0
   0x104    ``CNT_INSERTED`` RO     core   31:0
   0x108    ``CNT_LF_WORDS`` RO     core   31:0
   0x10C    ``CNT_DROPPED``  RO     core   31:0
   0x110    ``CNT_BAD``      RO     core   31:0
   0x114    ``CNT_GRANTS``   RO     core   31:0
   0x118    ``CNT_UNDERRUN`` RO     core   31:0
   0x11C    ``CNT_FRAMES``   RO     core   31:0
   ======== ================ ====== ====== =============================================================

Fields not listed read 0. ``STATUS`` bits 0 to 4 give the present state; none
is sticky. ``CONTROL``, ``FILL`` and ``RAMP`` form the
configuration. The register block keeps them and the core keeps a shadow.

A write to ``FILL`` may give either field any value from 0 to 63. Each field
is stored as the written value or 50, whichever is less, and the stored value
is the one that the core uses and that a read returns (specification,
section 7.1).

``STATUS`` bit 0 is 1 while the core reads the client. After a client reset,
an alignment loss or a change of ``ENABLE`` or ``FORCE_LF``, it rises only
once the core has made a local fault word with no client word read after
it, which needs room in staging. While grants are withheld it stays 0 unless
the last word decided before the grants stopped was a local fault word and no
client word has been read since, so a sequence that starts grants must not
wait for it.

3 Requests that meet
====================

Table 4 gives the outcome wherever two requests meet on one register or
resource.

.. table:: Table 4. Colliding requests

   ========================================== =====================================================================
   Case                                       Outcome
   ========================================== =====================================================================
   write to a configuration register          The register block updates its copy and sends the whole configuration
                                              to the core; the transfer ends OKAY when the core acknowledges. The
                                              core applies all fields in one cycle.
   configuration write during a resize ramp   ``RAMP_RATE`` moves on from its present value toward the new
                                              ``RAMP_TARGET`` at the new ``RAMP_STEP``; the credit is kept.
   configuration write while the core is in   ERROR; the register block's copy is not changed.
   reset
   core reset ends                            The register block sends its configuration again, without a
                                              transfer. A transfer that needs the core waits for that update.
   register block reset ends                  The configuration (reset values) is sent to the core, which then
                                              stops reading the client. A configuration write that the reset
                                              cut short may reach the core before that, as written.
   counter read during its increment          The core copies the counter on the edge where it first sees the
                                              request. The value read includes every increment before that edge
                                              and none after it; an increment on that edge is included.
   read of ``STATUS``                         A copy taken on the same edge as a counter's.
   grant during a core reset                  ignored, no word
   grant that finds staging short             a word is sent; a local fault word is placed in staging first and
                                              ``CNT_UNDERRUN`` counts it
   client word during a client reset or       discarded, not counted; with grants withheld the handshake ends
   before the handshake ends                  only after they return, unless the last word decided before they
                                              stopped was a local fault word and no client word has been read
                                              since
   client word on a full buffer               dropped, counted in ``CNT_DROPPED``
   AHB transfer during a register block reset not accepted; ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0
   ========================================== =====================================================================

4 Integration
=============

Supply, scan, the clocks at the boundary and the hand-off views are described
in the integration notes, with the pin map, the port budgets and the
placement of the four copies on the die.
