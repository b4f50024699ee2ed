.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

======================================
Runs
======================================

Each run of the flow that decided something is listed below, with its own
record. Slack is at SS (hold at FF), in ps; a dash marks a figure that the
run did not reach.

.. table:: Table 1. Runs

   ===== ========== ============== ======== ========== ======== ========== ======== ============ ===============================
   Run   Commit     Stage reached  WNS      TNS        Hold     Overflow   DRC      Area (um2)   Record
   ===== ========== ============== ======== ========== ======== ========== ======== ============ ===============================
   R01   ebb2a0a    detailed       +6.3     0          --       0 (trial)  --       9,908        r01_first_placement.rst
                    placement
   R02   2c53d13    clock tree     +0.4     0          +4.9     --         --       10,447       r02_clock_tree.rst
   R03   ba421b6    routed,        -48.0    -6,609     -39.2    0          0        10,328       r03_first_signoff.rst
                    sign-off
   R04   7770c22    timing ECO,    +13.0    0          +0.4     0          0        10,361       r04_timing_eco.rst
                    sign-off
   R05   8dee40c    closure ECOs,  +7.6     0          +10.0    0          0        10,664       r05_closure.rst
                    sign-off
   R06   04dcc55    shift ECO,     +7.7     0          +9.9     0          0        10,664       r05_closure.rst
                    SIGNOFF PASS
   R07   4b92b33    clean rebuild, +7.7     0          +9.9     0          0        10,664       r07_release.rst
                    SIGNOFF PASS
   R08   3525845    release        +7.7     0          +9.9     0          0        10,664       r07_release.rst
                    sign-off,
                    SIGNOFF PASS
   R09   582a493    release        +7.7     0          +9.9     0          0        10,664       r07_release.rst
                    commit,
                    SIGNOFF PASS
   R10   b6882d5    rebuild from   +8.9     0          +9.5     0          0        10,615       r10_release_1_1.rst
                    shift hold,
                    SIGNOFF PASS
   R11   31655c9    release        +8.9     0          +9.5     0          0        10,615       r10_release_1_1.rst
                    commit,
                    SIGNOFF PASS
   R12   31655c9    clean          +8.9     0          +9.5     0          0        10,615       r10_release_1_1.rst
                    checkout,
                    whole flow,
                    SIGNOFF PASS
   R13   3925990    ECO 1 on the   +8.9     0          +9.5     --         0        10,615       r13_eco1.rst
                    1.1 block,
                    SIGNOFF PASS
   R14   cd65e8a,   release        +8.9     0          +9.5     --         0        10,615       r13_eco1.rst
         70ca890    sign-off of
                    both
                    configurations
   R15   913ca0b,   closure from   +13.8    0          +5.8     0          0        10,699       r15_release_1_3.rst
         982af27    empty build,
                    release
                    sign-off,
                    SIGNOFF PASS
   R16   d6617f6    closure from   +6.1     0          +10.0    0          0        11,083       r16_release_1_4.rst
         (6c486dd), empty build,
         6378464    release
                    sign-off,
                    SIGNOFF PASS
   R17   c7805cb,   closure,       +5.6     0          +7.6     0          0        --           r17_release_1_5.rst
         6e60e06,   record PASS,
         fe6551d    release
                    SIGNOFF FAIL
   R18   c7805cb    closure from   +7.9     0          +10.0    0          0        --           r18_release_1_5.rst
         (680a4ac), tree stage,
         bb5a432,   record PASS,
         480da9a    release
                    sign-off,
                    SIGNOFF PASS
   ===== ========== ============== ======== ========== ======== ========== ======== ============ ===============================

Area is that of cells and SRAMs, as the placer reports it. R13's global route ran
incrementally on the six changed nets alone and reports no overflow figure.
R15's figures are its fourth try's (``make closure`` on 913ca0b, sign-off on
982af27, whose views it wrote); its first try stopped in the clock ECO
round (record, section 5).
R16 ran ``make closure`` on a clean clone of 6c486dd, whose RTL, constraints
and flow scripts are those of d6617f6, and was signed off on 6378464, which
holds the views it wrote; a second try on a branch that placed the grant
register beside its pin was stopped at global route (record, section 1).
R17 ran ``make closure`` on a clean clone of c7805cb and its added rounds on
6e60e06, and was signed off on fe6551d, which holds the views it wrote. Its
release run failed the record check, which it ran before the record run had
written the csv, and the trunk report failed on the xcode gate's enable
chain; its area was not read before its build was lost (record, sections 5
and 6). R18 ran ``make closure`` from the tree stage on with the flow of
680a4ac and RTL of c7805cb, and was recorded on bb5a432; its area column
was not read (record, section 5).
