==========================
Bareilly-CEQ design review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second reading of the plan and
the requirements added the cases D1 to D4. Each row below gives the failing
case, its severity, the fix that the specification now carries and the test
or run that covers it. Runs named ``+test=...`` are runs of the top-level
testbench; the others are flow and sign-off runs recorded in ``runs/``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Phase 0 with 8 taps: carrier 13 needs grid carrier 24 of the current
       symbol, which would come back through its bank 4 or more cycles late,
       so the latency would become 52 to 54.
     - high
     - The stripped pilot enters the interpolator's window directly. The
       interpolator reads only the three banks that the current symbol does
       not write (specification, sections 4.4 and 9).
     - Every LLR beat of every run is checked at exactly 48 cycles, in all
       four pilot phases (``+test=workload``, ``mode1``, ``mode2``).
   * - R2
     - LLRs from symbol a+5 would use change-power codes computed against
       power-up contents and a filter chosen from a partly written grid, so
       random memory starts would give different LLRs.
     - high
     - Write count per bank, code 0 on the first write, LLRs from symbol
       a+8, the widest filter until a snapshot of a fully written grid
       (specification, section 3.4).
     - Bit-exact runs after reset (``+test=workload``) and after a mode
       change (``+test=mode2``); gate-level runs from random starts in the
       first full pass.
   * - R3
     - A capture edge of all groups switches every flip-flop, four times the
       shift load that the tester limit allows.
     - high
     - Capture pulses only the group that ``test_group`` selects
       (specification, section 11).
     - ``+test=testclk`` at RTL; ``make scan-sim`` on the netlist of the
       routed database counts every flop's clock edges in each capture and
       finds none outside the selected group (run F1).
   * - R4
     - ``mbist_start`` during a burst lets the march take the banks, and
       LLRs continue from banks that hold the march pattern.
     - high
     - A request is taken only between bursts, carriers are dropped during
       the march, and the block re-acquires (specification, section 12).
     - ``+test=mbist``.
   * - R5
     - ``axil_clk`` lags ``clk`` by 0.1 to 0.4 ns at the pins, and both
       crossing directions close hold with only the 50 ps uncertainty.
     - high
     - The integration notes require alignment within 0.4 ns, and every SDC
       sets early and late source latency of -0.4 and +0.4 ns on
       ``axil_clk``.
     - ``axil_clk`` exists only in ``func``, whose SDC carries the latency;
       the test modes put ``test_clk`` on every root. Sign-off ``slack`` in
       ``func`` at the slow and fast corners passed in run F6 (worst hold
       +0.027 ns at the fast corner); run F1 had missed.
   * - R6
     - Back to back, the tail of symbol n is still in the pipeline when
       symbol n+1 loads its settings, so a modulation change demaps it with
       the wrong constellation.
     - medium
     - Two shadow sets and a parity bit on every carrier; the transform
       engine uses its snapshot symbol's set (specification, section 10).
     - ``+test=layers``.
   * - R7
     - Five radix-4 passes of 1,024 cycles each, run for A and then B, need
       at least 10,750 cycles against 9,000.
     - medium
     - The engine interleaves the branches butterfly by butterfly on W0 and
       W1, and the tap search runs inside the last pass (specification,
       section 6.4).
     - ``FIGURE ir_cycles`` of ``+test=workload``.
   * - R8
     - Mode-1 and mode-2 symbols back to back are shorter than the
       transform, so a new snapshot would overwrite one in progress.
     - medium
     - A snapshot every I symbols (1, 2, 4 in modes 3, 2, 1), the filter
       taking effect at symbol m + 2I.
     - ``+test=mode1`` and ``+test=mode2`` against the model.
   * - R9
     - One lost or extra ``tuser`` leaves the phase off for good, and a
       merged burst addresses past word 511.
     - medium
     - Class sums in every symbol, re-acquisition with a status bit, stream
       contract checks and a saturating carrier index.
     - ``+test=contract``.
   * - R10
     - The IR check used the shift peak for shift and the workload mean for
       the burst, both below the 1.25 times larger peak.
     - medium
     - The power window is the burst peak with the 1.6% limit, and the
       shift case is scaled to the same power.
     - Sign-off ``power`` and ``ir`` with the window on the workload's
       burst (``burst_start_ns`` to ``burst_end_ns``), and ``make ir-shift``
       on the simulated shift activity, run F1.
   * - R11
     - The cell estimate left out about 4,000 fanout, clock and hold
       buffers.
     - medium
     - Buffers are budgeted, and ``INTERP_TAPS`` is set against the placed
       count.
     - Counts at synthesis and placement for each tap count tried
       (``runs/``).
   * - R12
     - A 7.7 ns stage misses setup by about 0.4 ns once the 5% derate and
       the unshared clock path are counted.
     - medium
     - Logic is designed to 7.3 ns of underated delay a stage.
     - Sign-off ``slack`` with extracted parasitics and derates passed in
       run F6 (``func`` setup +0.034 ns at the slow corner, after the ECO
       on the routed database). Run F4 missed by 1.317 ns on one
       die-crossing net driven by a weak gate, so the path's margin before
       the ECO stays small.
   * - D1
     - An in-guard echo of 0.3 at Tu/12 gives each pilot class its own
       gain, so a single-symbol class comparison picks a data class every
       fourth symbol and LLRs never start.
     - high
     - Each phase hypothesis is scored over four symbols, so every
       hypothesis sums every class once; LLRs count from the last of the
       four (specification, section 3).
     - ``+test=echo12``.
   * - D2
     - The filter was chosen from the spread of the picked taps alone, so a
       single path at 200 us gets the narrowest filter, which passes only
       delays near zero.
     - high
     - Passbands are stated in absolute delay with wrap-around, and the
       narrowest filter that contains every picked tap is chosen
       (specification, sections 5.2 and 6.3).
     - ``+test=farpath``.
   * - D3
     - An asynchronous clear of the register file just before the core
       loads a shadow set lets some bits load old and some reset values,
       or go metastable; status read during a core reset has the same
       fault.
     - high
     - Every reset is asserted and released synchronously in its own
       domain, and registers that feed another domain have synchronous
       clears (interface specification, section 5).
     - ``+test=resets`` (a register reset in every cycle around symbol
       start); sign-off timing of the crossing as related clocks.
   * - D4
     - With carrier 0 a pilot, a symbol marker delayed with the carrier has
       no valid beat in every fourth symbol.
     - medium
     - ``m_llr_tuser`` is high with ``m_llr_tvalid`` on the first data beat
       of each symbol (interface specification, section 3).
     - Every bit-exact run checks ``m_llr_tuser`` on every beat.

2 Clock distribution of release 1.1
===================================

The clock distribution of specification section 14.1 was reviewed as a
plan, before it was built, against the requirements and the specification
alone. Each row gives the case that was worked through it, the finding,
what the flow now does and the run that covers it. Run F8 is the first
full run of this distribution (``runs/f8_release.rst``), and release 1.1
was signed off by run F11 (``runs/f9_release.rst``); runs D1 to D8 are the
tree trials on run F6's placement (``runs/d1_clock_distribution.rst``).

.. list-table:: Findings on the clock distribution
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Case and finding
     - Severity
     - Outcome
     - Covered by
   * - K1
     - Mean register insertion at the slow corner: trunk 0.59 ns, mux
       0.2 ns, about 1.1 ns of buffered distance, cluster and leaf stages
       0.4 to 0.5 ns, so 2.35 to 2.50 ns against the goal of 2.2 ns. The
       clock of the west groups runs 1.2 mm east to the hub and back.
     - high
     - Not met. A mux for each group where its registers start, on a
       spine from the ``clk`` pin, is estimated at 2.05 to 2.15 ns and is
       not built.
     - ``make clock-skew`` on run F8; signoff/pending.
   * - K2
     - Four trees are built independently, so group means may differ by
       0.2 to 0.4 ns and the spread over all registers exceed 0.5 ns.
     - high
     - Taking the macros out of the trees (D7) brought the group means
       within 0.13 ns on run F6's placement. No group is padded.
     - ``make clock-skew`` on runs D7 and F8.
   * - K3
     - Macro lead re-derived for this tree: window from about 1.1 to
       1.2 ns upwards (1.38 ns as derived from run F8's tree); the hub
       gives the banks 0.6 to 1.1 ns (0.78 to 0.99 ns in run F8). A macro
       moved to its tree's root net drives the root wire unbuffered (0.7
       to 1.4 ns of slew against the SRAM's 0.595 ns).
     - high
     - Macros get branches from their group mux with trunk repeaters (at
       most 0.25 ns of slew on run D7's estimate). The lead stays below
       the window, and hold repair buffers the macro inputs.
     - Sign-off electrical and hold on run F8; signoff/pending.
   * - K4
     - Section 13.3 used one lead at both corners, while the lead is tree
       delay and shrinks at the fast corner to about half.
     - medium
     - The window is derived per corner and the fast bounds are referred
       to the slow corner by the tree's own ratio (section 13.3,
       ``make sram-timing``).
     - ``make sram-timing`` with run F8's figures.
   * - K5
     - The register file on ``axil_clk`` arrives about 1.2 ns before the
       ``clk`` registers, about 1 ns more than in release 1.0, so paths
       from it into the core need more hold delay.
     - medium
     - Left to hold repair. Delay ahead of the ``axil_clk`` mux input
       would remove it and is not built.
     - Sign-off hold on run F8, hold buffers counted by ``make
       cell-kinds``.
   * - K6
     - The gate of group 3 drives the register file's mux 1.5 mm away
       with no repeater: about 1.6 ns of slew in the test modes.
     - high
     - Every mux away from the hub gets a trunk from its gate (two
       repeaters).
     - Sign-off electrical in shift and capture on run F8; the ECO finds
       no clock net to buffer.
   * - K7
     - Gate copies at the leaves clock every cycle whether enabled or not
       (about 2,000 copies, about +5 mW), and the wire between the old
       gate positions and the leaves is no longer gated, so 21 mW of
       clock power is not credible.
     - high
     - Not met by this plan. Copies by region with a small gated subtree
       each, or gating in the RTL, are the levers; neither is built.
     - Sign-off ``clock_power_mw`` on run F8; signoff/pending.
   * - K8
     - Shift and capture through the hub: the gate enables arrive after
       the gate's edge at both corners, chains stay within one group, and
       the group gates' test enable is tied low in the RTL.
     - low
     - No change.
     - Sign-off timing in shift and capture on run F8, ``make scan-sim``.
   * - K9
     - Hold in every mode, including the leaf mismatch between a lightly
       loaded gate copy and a fully loaded buffer (about 0.09 ns at slow).
     - medium
     - Hold repair in each mode and at global route.
     - Sign-off hold in every mode and corner on run F8.
   * - K10
     - A leaf buffer loaded to 50 fF can drive up to 15 registers, over
       the fanout limit of eight.
     - medium
     - Leaf parts hold at most eight sinks.
     - Sign-off electrical on run F8.
   * - K11
     - The 110 enable nets now reach about 2,000 gate copies, and scan_en
       gains about 2,000 test enable loads.
     - medium
     - Design repair buffers them after the tree.
     - Sign-off timing and electrical on run F8.
   * - K12
     - The tree builder might trace through the leaf buffers or leave
       them on the root nets.
     - medium
     - The trees are built on the group nets only, and the leaf buffer is
       kept out of the builder's list (run D6 first found every net
       skipped, CTS-0105).
     - Tree stage log of run F8 (five clock nets found).
   * - K13
     - About 2,000 copies of 110 latch-based gates may not match by name
       in the equivalence check.
     - medium
     - Copies are named after their gate.
     - Sign-off ``equiv`` on run F8.
   * - K14
     - The copies and leaf buffers add about 64,000 um2, and the gate cell
       has one drive strength only.
     - low
     - The leaves are sized for that drive.
     - Sign-off utilization and clock slew on run F8.

The region level of section 14.1, a gate copy or buffer over the leaf
buffers, was added after run F8 for the clock power goal and was not part
of the plan reviewed above. Its code was read against that section before
run F9, for the connections of the gate copies, loads moved twice and the
edge cases of the splitting, and no connection fault was found. Two guards
came of it, for a gate without loads and for a gate that clocks anything
but registers, which this netlist does not have. Runs R1 to R6
(``runs/r1_clock_regions.rst``) and runs F9 to F11
(``runs/f9_release.rst``) cover it.

3 Survivors of the mutant check of release 1.1
==============================================

Sign-off's mutant check of release 1.1 left seven mutants that no run of
the testbench caught, three of the draw over all modules and four of the
control draw. Each was worked through the specification for a situation in
which a correct block and the mutant differ at a port. Four turned out to
change nothing that a port shows in functional mode, and the specification
now gives the reason in the section of the unit. The table below gives
each mutant as sign-off reports it, the case, what the testbench now shows
or why no port can show it, and what covers it. Run F12 is the sign-off run
of release 1.1.1 (``runs/f12_release.rst``).

.. list-table:: Survivors of release 1.1
   :header-rows: 1
   :widths: 5 27 38 30

   * - No.
     - Mutant
     - Case and what the test shows
     - Covered by
   * - S1
     - Bit 1 of the grid-3 pilot that branch B's interpolator holds in its
       prebuffer, inverted.
     - Only symbols of pilot phase 3 keep that pilot, and it enters the
       estimates of the lowest data carriers (4 to 15). In the earlier
       sets their LLRs were saturated or set by branch A. The faded set
       (mode 1, branch B 8 dB above a faded branch A, LLR shift 6) makes
       bits 0 and 1 of both parts of branch B's six lowest grid estimates
       each change an LLR, which a model test checks.
     - ``+test=mode1``; caught in run F12.
   * - S2
     - Bit 6 of the transform's sine table, inverted.
     - A one-LSB product error changes a tap only at a decision boundary.
       The threshold set places every echo of branch A one LSB above the
       tap threshold and of branch B one LSB below it, with a main-tap tie,
       so ``TAPS_A``, ``TAPS_B`` and the LLRs change (specification,
       sections 6.2 and 6.3).
     - ``+test=echo12``; caught in run F12.
   * - S3
     - The clock at ``A_BIST_CLK`` of work bank W0, inverted.
     - March C- never reads twice in a row against different backgrounds,
       so a macro sampling on the falling edge passes the same march. A
       march over a busy transform engine feeds the engine the march's
       read data, and branch B reads W1 five cycles after branch A reads
       W0, so ``TAPS_B`` with the march five cycles later must equal
       ``TAPS_A`` (specification, section 12).
     - ``+test=mbist``; caught in run F12.
   * - S4
     - The reset value of branch A's count-stage valid stuck at 1 (in the
       mutated netlist the valid is high in every cycle).
     - Not caught. Extra valid cycles of the count and map stages reload
       registers with the values they hold, and stage 3 is valid only
       with ``carrier_accept``, which the reset clears (specification,
       section 9).
     - The argument; port traces of all twelve runs and of four random
       stress runs equal with and without the mutant.
   * - S5
     - Branch B's held first-write flag, inverted (in the mutated netlist
       the register's hold path takes the inverted value too, so the flag
       alternates).
     - Not caught. Every carrier reads the held flag an odd number of
       edges after it was taken, or the symbol ends in a contract error
       (specification, section 4.3).
     - As S4.
   * - S6
     - Bit 1 of the start phase stuck at 1 where it selects the bank's
       written flag.
     - Not caught. It changes only codes of first writes in symbols a+2
       to a+4, which symbols a+6 to a+8 rewrite before any symbol emits
       (specification, section 3.4).
     - As S4.
   * - S7
     - The snapshot inverted as the load condition of the phase handed to
       the transform.
     - Not caught in release 1.1. The phase was stable for the two cycles
       before any snapshot, so the phase loaded one cycle earlier was the
       same.
     - The register no longer exists: the snapshot copy reads the banks in
       grid order and needs no phase (specification, section 6.1).

Release 1.4's RTL changed the text of ``ceq_carrier_in``, so sign-off
draws a different mutant there. Its draw (run F18) leaves S4 to S6 and one
more survivor of the draw over all modules, S8 below.

.. list-table:: New survivor of release 1.4
   :header-rows: 1
   :widths: 5 27 38 30

   * - No.
     - Mutant
     - Case and what the test shows
     - Covered by
   * - S8
     - Branch B's held bank write enable stuck at 1 (mutant 23), so every
       carrier but the first of a symbol that starts in ACQUIRE writes
       branch B's bank.
     - Not caught. Those writes land before the acquisition, and the first
       round of writes, symbols a+1 to a+4, rewrites every word of every
       bank with a first-write code before any code, estimate or snapshot
       reaches a port (specification, section 3.4). The one effect left
       is bank port traffic: a snapshot copy that runs into a symbol that
       starts in ACQUIRE (after a mode change, say) can stall a few cycles
       more, which moves ``IR_CYCLES``, and no test checks ``IR_CYCLES``
       exactly under traffic.
     - The argument only.

The argument for S4 to S6 covers functional mode. In capture only the
selected clock group moves, so the datapath outputs carry no specified
values there, and the RTL testbench checks only which edges they change
on.

Working through S3 found a fault of the memory BIST controller (V1 below).
ECO 1 of release 1.2 fixed it on the routed database, and the RTL carries
the fix since release 1.3. Rows V2 to V5 are faults of release 1.3, each
mended in release 1.4, and row V6 is a fault of release 1.4, mended in
release 1.5.

.. list-table:: Faults found in verification
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A coupling fault whose victim is word 511 and whose aggressor is
       word 0 or 510 falls, in a pilot or a work bank, is seen only by the
       march's last read (r0 of word 511 in the last element). The
       controller took ``mbist_fail`` one cycle before that read's compare
       flags reached it, so ``mbist_fail`` stayed low.
     - medium
     - ECO 1 takes the last read's compare flags into ``mbist_fail`` in
       the cycle that sets ``mbist_done`` (specification, section 12).
       ``mbist_done`` keeps its cycle and no register is added. The
       database of release 1.1.1 keeps the fault.
     - ``make mbist-faults``: 37 planted faults in a pilot and a work
       bank, none missed, where the controller of release 1.1.1 misses
       four (``make mbist-faults-bad``). ``+test=mbist`` on the final
       netlists of runs F13 and F14.
   * - V2
     - A mode-1 symbol with the standard's TMCC and AC placement, forced
       to the transmitter's phase: carrier 7, a data carrier, got no LLR
       beat and carriers 10, 28 and 70 (AC and TMCC) got beats. The map
       looked the rows up by segment number and repeated the mode-1 row in
       each 108-carrier part of a segment, which classed 72, 110 and 272
       carriers a symbol wrongly in modes 1, 2 and 3.
     - high
     - The row follows the 108-carrier column ``(k div 108) mod 13`` of
       the standard's arrangement tables (specification, section 2.4).
     - ``+test=mode1`` (carrier map set) and every vector set, with the
       bench's own check of each beat against the typed column table.
   * - V3
     - Branch A at ``tdata`` 0 (or 2 LSB of noise) beside a normal branch
       B: 92 to 97% of all LLRs were 0. The silent branch has the floor
       code and set the common exponent, which shifted the live branch's
       weight to 0.
     - high
     - A branch whose rounded power is 0 takes no weight and no part in
       the exponent (specification, section 7.2). A dead branch with more
       noise is row V6.
     - ``+test=farpath`` (silent sets of either branch) and
       ``+test=reacquire`` (2 LSB of noise), against the model and a
       bound on the share of zero LLRs; model tests of the rule.
   * - V4
     - ``CTRL`` written with a new ``PHASE_VALUE`` during the first
       snapshot symbol: ``TAPS_B`` read 0xa00130 against 0xa00131. The
       copy read the bank of phase ``h + n + 1`` first, which the next
       symbol rewrote under it when the new forced setting moved the
       phase.
     - low (status only)
     - The copy reads the banks in grid order, which stays ahead of any
       later symbol's writes whatever its phase (specification, section
       6.1).
     - ``+test=mode2`` (forced change set, four snapshots each followed
       by a new forced value), with ``TAPS_A`` and ``TAPS_B`` checked after
       every snapshot of every set.
   * - V5
     - ``scan_en`` falls before each capture pulse and rises for the next
       load, but every mode held it by case analysis and gave it no input
       delay, so no setup, hold or gating check covered its path to the
       test enables and group gates. Timed against ``test_clk`` with 0 to
       4 ns, the tree of release 1.3 reached the test enables 0.97 ns
       (slow) and 0.46 ns (fast) before the group clock of the same edge.
     - medium
     - Shift and capture time ``scan_en`` with 4 ns on ``test_clk``, and
       four delay cells ahead of its tree and one ahead of the group gate
       logic meet hold without hold buffers at the leaves (specification,
       section 16.2). The registers on its paths in group 3 spread 0.68 ns
       against the 0.5 ns allowed for port registers, an open item.
     - Sign-off ``slack`` in shift and capture; ``make check-scan-enable``
       at every test enable and group gate enable.
   * - V6
     - Branch B with noise alone (8 to 30 LSB) beside a clean branch A:
       with ``H_A = (1333, 200)``, code 68, and ``H_B = (10, 8)``, code
       40, ``a_B = 1`` gave ``E = 5``, branch A's weight ``158 >> 8 = 0``
       and ``x = (0, -512)``, branch B's noise alone, on 0.1 to 0.8% of
       the data carriers.
     - high
     - Each product is formed with the whole weight ``RCP[m_b]`` and then
       rounded to the common exponent, so a share of ``g`` rounds to 0
       only below 1/274 of the other branch's CSI (specification, section
       7.2). The worked carrier gives ``x = (371, 25)``.
     - ``+test=mode1``, ``mode2``, ``farpath`` and ``reacquire`` (noise
       sets of either branch, 8 to 30 LSB), against the model and a limit
       on the LLRs that disagree with the transmitted bits; model tests
       of the rule over random pairs of powers and noise codes.
