==================================================
Run F12: release 1.1.1 with the stronger testbench
==================================================

1 Setup
=======

Run F12 is one ``make signoff RECORD=--record`` in a clean clone of commit
dfd7c42, on six threads (twelve in detailed routing and the ECO, eight for
sign-off), as run F11. The commit holds the RTL, constraints and flow of
release 1.1 (commit 437edf1) and changes the testbench, its vector sets,
the specification and two unit checks outside sign-off. Flow and sign-off
took 91 minutes and ``make views checks`` 13 minutes. Part of the flow
shared the machine with probe P12.

Probe P12 ran ``signoff run --only design,bench,gatesim,coverage,mutants``
on the merged testbench with run F11's synthesized and final netlists,
before run F12 was started. It passed every check, and its mutant verdicts
equal run F12's.

2 Mutants
=========

Sign-off's mutant check of release 1.1 left seven survivors. The table
gives each one's verdict in both runs and what caught it. Design review
section 3 gives the cases and the specification's reasons.

=======  =====  =====================================================  ========  ====================================
Mutant   Draw   Change                                                 Run F11   Run F12
=======  =====  =====================================================  ========  ====================================
8        all    branch B's prebuffered grid-3 pilot, PI bit 1          survived  caught, ``mode1`` (faded set)
11       all    transform sine table, bit 6                            survived  caught, ``echo12`` (threshold set)
21       all    W0's ``A_BIST_CLK`` inverted                           survived  caught, ``mbist`` (march over the engine)
90       ctrl   branch A's count-stage valid, reset value 1            survived  survived, no port shows it
94       ctrl   branch B's held first-write flag inverted              survived  survived, no port shows it
100      ctrl   start phase bit 1 at 1 in the written-flag lookup      survived  survived, no port shows it
104      ctrl   snapshot inverted as the load of the transform phase   survived  survived, proved equal
=======  =====  =====================================================  ========  ====================================

The first failures that the new cases print for the three caught mutants,
from the mutant runs of the mutated netlist:

.. code-block:: text

   mode1:  symbol 11 carrier 5: expected 0xee7e2ff061 (llr 1 3 -4 -1 2 -1, ... phase 3), got 0xee7e2f7061 (llr 1 3 -4 -2 2 -1, ...)
   echo12: symbol 7 carrier 0: expected 0xae0f67ee0f (llr 15 -16 -5 15 -10 7, ...), got 0xae0d57f20f (llr 15 -16 -4 15 -11 6, ...)
   mbist:  TAPS_B 0x00000001 with the request 3604 cycles after the snapshot, TAPS_A 0x00000000 with it 3599 cycles after

For mutants 90, 94 and 100, temporary copies of the testbench that record
every output port in every cycle gave equal traces with and without the
mutant on all twelve runs, on eight runs with a register reader in the
background, and on four random stress runs with forced phases, every kind
of contract error, core resets in mid-symbol and MODE 0. The mutated
netlist differs from sign-off's wording for two of them: mutant 90 holds
the count-stage valid high in every cycle, and mutant 94 feeds the
inverted flag back into the register's hold path, so the flag alternates.
``make formal`` proves the equality of mutant 104's register at every
snapshot by k-induction in under a second.

Sign-off's figures of the function checks:

================  ===================  ===================
Figure            Run F11              Run F12
================  ===================  ===================
Mutants, all      27 of 30             30 of 30
Mutants, control  16 of 20             16 of 20
Coverage          99.84% / 99.82%      99.84% / 99.82%
Gate-level runs   24 of 24             24 of 24
Vector sets       8                    10
Bench cycles      1,488,144            1,728,562
================  ===================  ===================

The runs ``mode1``, ``echo12`` and ``mbist`` grew by 68,562, 102,236 and
69,620 cycles; the other nine, ``workload`` among them, are unchanged to
the cycle and check count. Sign-off read 26.4 s of RTL simulation over
all runs, against 14.2 s in run F11, on a machine loaded by its other
checks.

3 Run F12
=========

SIGNOFF PASS; 28 checks passed (lock, frozen, rebuilt, levels, faults and
record not applicable). Of the 133 figures in sign-off's report, 131 equal
run F11's, among them setup, hold, power, IR drop, cell counts, wire
length and die. The two that differ are the mutant share and the RTL
simulation time. The final netlist and DEF are byte for byte those of run
F11, the flow's output up to sign-off equals run F11's line for line, and
``make views checks`` printed the same results: 9 planted
view faults caught, models within 0.084, 0.052 and 0.036 ns, SCAN PASS,
shift IR 0.23% and XCHECK PASS.

.. code-block:: text

   eco func slow setup WNS 0.237 ns TNS 0.000 ns, hold WNS 0.195 ns
   eco func fast setup WNS 3.088 ns TNS 0.000 ns, hold WNS 0.056 ns
   eco shift fast setup WNS 6.963 ns TNS 0.000 ns, hold WNS 0.051 ns
   SIGNOFF PASS bareilly_ceq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run --release`` on run F12's results, with its own ``--out``,
ended in SIGNOFF PASS with 29 checks passed in 27 minutes, the record of
``runs/signoff.csv`` among them. It notes that the kit's extra rules were
not run, since the block has over 10,000 cells.

.. code-block:: text

   SIGNOFF PASS bareilly_ceq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``.ci/run`` in a clean clone of commit dfd7c42, with no home folder,
passed its nine steps in 28 minutes beside the release run, ten of them
for the sign-off function checks.

4 Memory BIST fault cases
=========================

``make mbist-faults`` runs March C- through the BIST controller and one
pilot bank port with the kit's SRAM model and plants idempotent coupling
faults. Eight of its nine marches give the expected ``mbist_fail``. The
fault whose victim is word 511 and whose aggressor is word 0 is missed,
because ``mbist_fail`` is taken one cycle before the compare flag of the
march's last read reaches it. The case stays in as the check's one listed
miss (``tests/mbist/known_misses``), and the check fails if the misses
differ from that list, which was seen with an empty list, with another
case listed and with the planted faults turned off.

.. code-block:: text

   MBIST FAULTS: aggressor 0, victim 510: mbist_fail 1 as expected
   MBIST FAULTS FAIL: aggressor 0, victim 511: mbist_fail 0, expected 1
   MBIST FAULTS: aggressor 511, victim 0: mbist_fail 1 as expected

5 Not checked
=============

The arguments for mutants 90, 94 and 100 cover functional mode. In capture
only one clock group moves at a time, the datapath outputs carry no
specified values, and no test compares them. The march-over-the-engine
case catches mutant 21 at one request offset; the sweep that chose it
(offsets 65 to 6,720 cycles after the snapshot symbol) found seven offsets
at which the bank's clock edge shows. ``make mbist-faults`` plants its
faults in one pilot bank only.
