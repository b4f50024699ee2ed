.. ============================================================================
.. design_review.rst : findings of the plan reviews
.. ============================================================================

=======================================
IMP mapper design review
=======================================

1 Scope
=======

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan. Each finding is a concrete case that
breaks the plan. Table 1 gives the first review and Table 2 the second, each
with the fix that the specification now carries and the testbench run or flow
check that covers it. The change of release 1.2 was reviewed in the same way
before its patch was written (Table 3). Bench runs are named by their
``+test`` argument.

2 First review
==============

The first review found the cases of Table 1.

.. table:: Table 1. First review

   ====== ========================================== ======== ============================================ ==================================
   Id     Failing case                               Severity Fix                                          Covered by
   ====== ========================================== ======== ============================================ ==================================
   DR-1   A word reaching empty staging in a cycle   high     Each enable includes the valid bits of its   ``gaps``
          without a grant is lost, since the                  own stages (specification, Table 9).
          transcoder and packer gates open only for
          new work.
   DR-2   One deletion then two insertions bring 17  high     The decision keeps its own held count and    ``idle_only``; model test
          blocks to a 16-block realignment buffer.            allows at most min(ADJ, 8 - held + D)
                                                              insertions; a held count of 8 flushes.
   DR-3   A pause in grants with staging at two      high     A stall closes the transcoder gate and the   ``pause``
          words loses about six words uncounted.              adaptation gate, which opens only to move
                                                              words up over empty stages; the backlog
                                                              waits in the buffer.
   DR-4   Enable flops reset to 0 close every gate   high     Enable flops have no reset; their input is   ``reset_core``
          one edge into reset, so closed regions              the decision ORed with the core reset, which
          are never reset.                                    lasts at least 16 cycles.
   DR-5   A one-cycle core reset is missed by the    high     Reset handshake per pair of domains, minimum ``reset_rx``, ``reset_core``,
          client side, and a late one leaves                  reset width, pointers held until the partner ``regs``
          crossed pointers.                                   has stopped, AHB ERROR for a core in reset.
   DR-6   With the block disabled the control gate   medium   A pending configuration or snapshot request  ``regs``
          is closed and a counter read never ends.            opens the control gate.
   DR-7   A throughput goal of 5.68 passes a design  medium   Goal at least 5.71; the workload fails on    ``workload``
          that loses 0.5% of blocks.                          any lost, duplicated or reordered block.
   DR-8   Swapping to scan flops after placement     medium   The outline is sized with every flop         floorplan check in CI
          pushes utilization from 48% to about 52%.           counted as a scan flop, and the swap comes
                                                              before placement.
   DR-9   The plan's counts (1,200 of 10,110 flops   medium   The clk_rx and total flop counts are taken   scan chain check
          on clk_rx) miss the 5% chain balance.               at the first synthesis and chains are
                                                              balanced on them.
   DR-10  The top's grid drops in series with the    medium   Adopted. The block takes 1.5% per rail from  ``signoff`` ir
          block's.                                            its supply pins and the top the other 1.5%.
   DR-11  80 ps of skew does not keep port           low      The tree balances port registers to the      ``signoff`` clocks
          registers within 5% of the mean arrival.            mean arrival.
   DR-12  The 11-cycle latency holds only with a     low      The bound is stated with a grant in every    ``latency``, A1 latency probe
          grant in every cycle.                               cycle and the rate case is derived.
   ====== ========================================== ======== ============================================ ==================================

3 Second review
===============

The second review worked through resets, stopped clocks and long packets. Its
cases held for the plan and are fixed in the specification as Table 2 shows.

.. table:: Table 2. Second review

   ====== ========================================== ======== ============================================ ==================================
   Id     Failing case                               Severity Fix                                          Covered by
   ====== ========================================== ======== ============================================ ==================================
   SR-1   A client reset stops the payload, since    high     Grants are accepted whenever the core is out ``reset_rx``
          grants are refused and the buffer empties.          of reset. The core makes local fault filler
                                                              words while it does not read the client,
                                                              and a grant on short staging still gives a
                                                              word (specification, sections 6.2 and 6.6).
   SR-2   A client reset during a stall deadlocks:   high     The read pointer, the handshake and their    ``reset_rx``
          the read pointer sits behind the closed             synchronizers are on the ungated branch
          adaptation gate.                                    (specification, section 5.3).
   SR-3   A stopped ``clk_rx`` hangs AHB accesses    medium   A clock monitor treats a stopped ``clk_rx``  ``reset_core``
          and keeps the core from leaving reset.              as a client in reset; no AHB access waits
                                                              on ``clk_rx`` (section 5.4).
   SR-4   Clearing the Gray write pointer on a       high     The pointer is frozen first and cleared only ``reset_rx``
          client reset lets the core read a stale             after the core has stopped reading; the core
          word at the old address.                            restarts only when the client side's echo
                                                              shows the pointer cleared (section 5.3).
   SR-5   With 9,600-byte packets and a 1% upward    medium   Rate control regulates on the buffer fill    ``jumbo``
          resize, too few gaps remain for                     with a 16 to 32 word band; filler words of
          insertion and staging runs dry.                     idle blocks are made when the buffer is
                                                              empty outside a packet (section 7.3).
   ====== ========================================== ======== ============================================ ==================================

4 Review of the release 1.2 change
==================================

The change of release 1.2 lets ``rd_active`` rise only when the last word
decided at A1 was a local fault filler. Its review had the specification, the
change and the affected RTL, and worked the client reset handshake through
stalls that start and end before, inside and after it, a core reset, changes
of ``ENABLE`` and ``FORCE_LF``, a stopped ``clk_rx``, alignment losses, and a
flush or reserve pending at A1. It ran the bench of release 1.1 on both RTL
versions with a handshake monitor, and about 3,200 randomized handshakes with
grant pauses on each. It found no case in which the patched RTL lets
``rd_active`` rise with the packet state set or with an old client's word
after the last local fault word, and none in which it deadlocks while grants
run. Its findings are in Table 3.

.. table:: Table 3. Review of the release 1.2 change

   ====== ========================================== ======== ============================================ ==================================
   Id     Failing case                               Severity Fix                                          Covered by
   ====== ========================================== ======== ============================================ ==================================
   ER-1   Release 1.1: a handshake that completes    high     ``rd_active`` rises only when the last word  ``reset_rx`` (phases with a stall),
          while a stall closes the adaptation gate            decided at A1 was a local fault filler,      the checker's local fault rule in
          leaves the packet state set, with no                which needs R0 and R1 empty (specification,  every run, model tests of the
          local fault word between the clients. A             sections 5.3 and 6.1).                       stalled handshake
          gate that opens during the handshake only
          to take an old word from R1 clears the
          packet state but makes no local fault
          word, and the second old word follows
          the rise.
   ER-2   With the change and grants withheld,       medium   The specification (section 5.3, Table 2)     ``reset_rx``, phases with grants
          ``rd_active`` stays 0 after a handshake             and the interface description (``STATUS``,   withheld after a client reset, an
          for as long as grants stay off (over                Table 4) state it; the model follows.        alignment loss, an ``ENABLE``
          20,000 cycles seen), ``STATUS`` bit 0                                                            toggle and a ``FORCE_LF`` pulse
          reads 0 and client words are discarded
          uncounted. A sequence that waits for
          that bit before it grants would hang.
   ER-3   No run of the release 1.1 bench fails on   medium   Directed phases with the handshake inside a  ``reset_rx``, which fails on the
          the 1.1 RTL: 25 handshakes of ``reset_rx``          stall, and a checker that requires a local   1.1 RTL at every seed
          end with the packet state set and no                fault word between the clients of every
          local fault word, and every run passes,             handshake.
          so a wrong ECO would pass too.
   ====== ========================================== ======== ============================================ ==================================

