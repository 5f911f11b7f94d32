==============================
Bareilly-CEQ integration notes
==============================

1 Block
=======

Bareilly-CEQ is a flat hard block on IHP SG13G2 with ten single-port SRAM
macros. It takes the carriers of both antenna branches from the FFT on its
west edge and emits 5-bit LLRs toward the time deinterleaver on its east
edge. The AXI4-Lite register port is on the north edge and the test pins
are on the south edge. The block uses Metal1 to TopMetal1, and TopMetal2
belongs to the chip. The block is flat, with no hardened block inside it,
so its views come from one netlist and no timing across an inner hierarchy
has to be reconciled.

Every figure below names the run that gave it. The figures come from run
F11, a complete ``make signoff`` in a clean clone of commit 437edf1, which
ended in SIGNOFF PASS and is the release run of version 1.1. Release 1.2
is release 1.1.1 with ECO 1 on its routed database, and section 9 gives
what ECO 1 changed. Release 1.3 is release 1.2's function placed and
routed again for power and area with the same outline and pins, and
section 10 gives what changed at its views.

The outline below is that of run F11.

=================  ========================  =========
Item               Value                     Source
=================  ========================  =========
Size               2,428.80 x 1,527.12 um    run F11
Origin             lower left corner at 0,0  abstract
Signal pins        235                       abstract
Supply pins        5 VDD and 5 VSS           abstract
Routing layers     Metal1 to TopMetal1       abstract
=================  ========================  =========

2 Pins
======

Signal pins are 0.2 um wide and reach 0.72 um into the block from its
edge, on Metal3 on the west and east edges and on Metal2 on the north and
south edges. Each bus is placed in bit order at one step. The tables below
are generated from the abstract by ``make views``, here from run F11.

.. include:: integration_pins.rst

The abstract obstructs every layer from Metal1 to TopMetal1 over the whole
block except the pin shapes, so the chip reaches a signal pin from beyond
the edge and a supply pin from TopMetal2 above.

3 Clocks and resets
===================

3.1 Clocks
----------

The block has three clock inputs.

==============  =========  ================================================
Clock           Frequency  Source
==============  =========  ================================================
``clk``         120 MHz    core clock (period 8.333 ns)
``axil_clk``    60 MHz     ``clk`` divided by two in the chip
``test_clk``    100 MHz    tester, asynchronous to both, ``test_mode`` high
==============  =========  ================================================

The register file reaches the core without synchronizers, because the two
functional clocks are timed as related clocks. The chip must therefore hold
every rising edge of ``axil_clk`` within 0.4 ns of every second rising edge
of ``clk`` at the block's pins, either way, at every corner and with its own
skew and jitter included. ``axil_clk`` has exactly twice the period of
``clk``. ``test_clk`` must stay low in functional mode, and ``scan_en``
must be low whenever ``test_mode`` is low.

The insertion delays below are taken from the timing models of run F11, from
a sharp edge at the block's pin. The mean is the average arrival at the
block's registers as the model check times it, from which every port budget
counts.

======  ===========  ===============  ==========  ================
Corner  Clock        Min to max (ns)  Mean (ns)   Source
======  ===========  ===============  ==========  ================
slow    ``clk``      1.25 to 2.80     2.45        run F11
slow    axil_clk     0.89 to 1.03     0.97        run F11
typ     ``clk``      0.80 to 1.73     1.53        run F11
typ     axil_clk     0.55 to 0.64     0.60        run F11
fast    ``clk``      0.54 to 1.13     1.00        run F11
fast    axil_clk     0.36 to 0.42     0.39        run F11
======  ===========  ===============  ==========  ================

The spread of ``clk`` includes the macros' clock pins, which are tapped
ahead of the registers for the SRAM read path, by 0.95 to 1.20 ns against
the registers' mean at the slow corner in run F11.

3.2 Resets
----------

Every reset is asynchronous at its pin and is asserted and released through
a two-flop synchronizer on its own clock, which must run while the reset is
held (interface specification, section 5). The minimum lengths are given
below.

================  ===============  ======================================
Reset             Minimum          Clears
================  ===============  ======================================
``rst_n``         8 ``clk``        the core and the BIST controller
``axil_rst_n``    4 ``axil_clk``   the register file and its handshakes
``test_rst_n``    4 ``test_clk``   the shift phase counter, and in test
                                   mode every internal reset
================  ===============  ======================================

4 Interfaces
============

4.1 Port budgets
----------------

The chip's share of each port path is given below. For an input it is the
delay from the chip's launching register to the pin, and for an output the
delay from the pin to the chip's capturing register with its setup time.
Each counts from the mean clock arrival of section 3.1, with a
``sg13g2_buf_4`` driving each input and 15 fF on each output. The block's
sign-off times its own share of every port path against these budgets at
every corner. A chip register that drives
or samples a port must be clocked near that mean arrival for the budgets to
hold as stated.

======================  ===========  ==========  ==========
Ports                   Clock        Max (ns)    Min (ns)
======================  ===========  ==========  ==========
``s_carrier_*``         ``clk``      3.8         0.0
``m_llr_*``             ``clk``      4.2         0.0
``s_axil_*`` inputs     axil_clk     6.7         0.0
``s_axil_*`` outputs    axil_clk     6.7         0.0
``scan_in*``            group clock  4.0         0.0
``scan_out*``           group clock  4.0         0.0
``scan_en``             test_clk     4.0         0.0
======================  ===========  ==========  ==========

The ``scan_en`` budget counts from the mean clock arrival at the registers
of ``test_clk`` itself, which stand by its pin (0.17 ns at the slow corner
and 0.08 ns at the fast one), and not from a group clock, because
``scan_en`` serves every group and the group gates (section 6.2).

``rst_n``, ``axil_rst_n``, ``test_rst_n`` and ``mbist_start`` are
asynchronous, and the block only bounds each pin's path to its synchronizer
to one period of its clock. ``mbist_done`` and ``mbist_fail`` are static
levels. ``test_mode`` and ``test_group`` are static during a test.

4.2 Deinterleaver
-----------------

The deinterleaver's addressing assumes fixed latency. Every LLR beat leaves
exactly 48 ``clk`` cycles after its carrier entered, and ``m_llr_tuser`` is
high on the first data-carrier beat of each symbol, whatever its carrier
index. In symbols whose carrier 0 is a scattered pilot that beat is carrier
1 or later. The deinterleaver must take the symbol start from that beat, or
as 48 cycles after the input symbol start, and this reading must be agreed
with its owner.

5 Memory BIST
=============

The BIST runs a March C- on all ten macros at once through their BIST
ports. It is requested as follows:

1. Keep ``clk`` running and ``rst_n`` high.
2. Raise ``mbist_start`` and hold it for at least two ``clk`` cycles, so
   that its synchronizer sees the level (the testbench holds it for six).
   The rising edge is the request.
3. The march starts once 64 ``clk`` cycles have passed without an accepted
   carrier, so symbols back to back postpone it. During it the datapath
   drops every carrier, ``tuser`` included.
4. Wait for ``mbist_done``. ``mbist_fail`` low then means that every read
   matched.

From the first ``clk`` edge that samples ``mbist_start`` high to the edge
that registers ``mbist_done``, the block takes 5,126 cycles when the
request comes at least 64 cycles after the last carrier. The testbench's
``+test=mbist`` run counts 5,121 of them after the sixth edge of its
request pulse, on the RTL and on the final netlist. The results are given below.

================  =====  ==================================================
Pin               Dir    Meaning
================  =====  ==================================================
``mbist_done``    out    high from the end of the march until the next
                         request or core reset (also ``STATUS`` bit 16)
``mbist_fail``    out    high when any read differed, valid with
                         ``mbist_done`` (also ``STATUS`` bit 17)
================  =====  ==================================================

``STATUS`` bit 18 is high while the march runs. The block re-acquires the
pilot phase after the march, as after a reset.

In release 1.2 every read of the march, the last one included, can raise
``mbist_fail``. The database of release 1.1.1 has a known fault here:
``mbist_fail`` is taken one cycle before the compare of the march's last
read (word 511 in its last element) reaches it, so a fault that only this
read shows, such as a coupling fault with word 511 as its victim and word
0 as its aggressor, leaves ``mbist_fail`` low. ECO 1 fixes it (section 9).

A march requested within about 8,600 cycles after a snapshot symbol
overlaps the transform engine, which then computes from the march's data.
The block discards that result when it re-acquires, but ``TAPS_A`` and
``TAPS_B`` show it until the next snapshot completes.

6 Test
======

6.1 Tester conditions
---------------------

``test_mode`` is high for the whole test, and ``test_clk`` runs at 100 MHz.
``test_rst_n`` is pulsed low once before the first pattern for at least 4
``test_clk`` cycles and is then held high through every shift and capture,
because the test constraints rely on it. The functional inputs are held
through each pattern and the functional outputs are strobed once in it.

In shift (``scan_en`` high), the flip-flops form four groups. Group ``g``
pulses on every test-clock edge whose shift phase is ``g``, so after the
test reset the groups pulse in the order 0, 1, 2, 3, 0 and so on, each at
25 MHz, and no two switch together. Loading the longest chain therefore
takes four times its length in test-clock cycles. In capture (``scan_en``
low), only the group selected by ``test_group`` pulses, so one group is
captured at a time.

``scan_en`` falls in the test-clock period before the capture pulse and
rises in the period after it. Each change is made 0 to 4 ns after a rising
``test_clk`` edge at the pin (section 6.2), and no idle test-clock cycle is
needed around the capture pulse.

The chains of run F20 are listed below. Chains ``2g`` and ``2g + 1`` lie in
group ``g``.

=====  =====  ======  ==============  ===============
Chain  Group  Flops   Input           Output
=====  =====  ======  ==============  ===============
0      0      1,149   ``scan_in[0]``  ``scan_out[0]``
1      0      1,148   ``scan_in[1]``  ``scan_out[1]``
2      1      990     ``scan_in[2]``  ``scan_out[2]``
3      1      990     ``scan_in[3]``  ``scan_out[3]``
4      2      705     ``scan_in[4]``  ``scan_out[4]``
5      2      704     ``scan_in[5]``  ``scan_out[5]``
6      3      1,205   ``scan_in[6]``  ``scan_out[6]``
7      3      1,204   ``scan_in[7]``  ``scan_out[7]``
=====  =====  ======  ==============  ===============

The shift-group map names every scan flip-flop with its group, chain and
position (position 1 is next to ``scan_in``), and its header gives the pulse
order and each chain's length and ports.

6.2 Scan port timing
--------------------

The windows below count from the ``test_clk`` edge at the pin that pulses
the group, in shift, from the tester files of run F20's views
(``bareilly_ceq_tester_CORNER.txt``). A scan input must not change inside
its window, and a scan output changes inside its window. Each window spans
both chains of the group and is rounded outward. The tree delay is the
group's mean clock arrival from the ``test_clk`` pin, and all times are in
ns.

=====  ==========  ==================  ==================  ==========  ==================  ==================
Group  Tree, slow  scan_in held, slow  scan_out, slow      Tree, fast  scan_in held, fast  scan_out, fast
=====  ==========  ==================  ==================  ==========  ==================  ==================
0      2.73        1.13 to 2.21        3.39 to 4.13        1.12        0.32 to 0.94        1.40 to 1.69
1      2.81        1.44 to 2.13        3.59 to 4.35        1.15        0.46 to 0.90        1.42 to 1.77
2      2.79        1.52 to 2.23        3.46 to 3.88        1.14        0.49 to 0.99        1.38 to 1.59
3      2.69        1.36 to 2.02        3.37 to 3.82        1.13        0.45 to 0.88        1.42 to 1.61
=====  ==========  ==================  ==================  ==========  ==================  ==================

A tester that changes each chain's input at the falling ``test_clk`` edge
before its group's pulse and strobes its output before the next
``test_clk`` edge meets every window by more than 4 ns.

``scan_en`` reaches every group and the group gates, so its window counts
from every rising ``test_clk`` edge at the pin, in shift and in capture
alike. It must not change from its setup time before an edge until its hold
time after it, and a negative hold time means that the window closes
before the edge. The figures below come from the same tester files of run
F20, timed on the final database with its extraction, and the window is
rounded inward. All times
are in ns.

======  ======  ======  =================================
Corner  Setup   Hold    ``scan_en`` may change
======  ======  ======  =================================
slow    4.98    -1.04   from 1.04 before to 5.02 after
typ     3.05    -0.60   from 0.59 before to 6.95 after
fast    1.98    -0.36   from 0.36 before to 8.02 after
======  ======  ======  =================================

A tester that changes ``scan_en`` 0 to 4 ns after a rising ``test_clk``
edge meets every corner by at least 0.36 ns. Changed at the falling edge,
as the scan inputs can be, it would meet the slow corner's setup by only
0.02 ns.

6.3 Shift current
-----------------

Each group draws its shift current in the test-clock periods in which it
pulses. The figures below were taken on run F20's database from the scan
simulation's shift activity, in which every other pulse of a group toggles
each of its flip-flops, split by the group that pulses. The draw of a group
is its power over its own periods, which is four times its share of the
whole window.

=====  ======  ================  ==============  ================  ==============
Group  Flops   Slow draw (mW)    Slow (mA)       Fast draw (mW)    Fast (mA)
=====  ======  ================  ==============  ================  ==============
0      2,297   44.5              41.2            65.4              49.6
1      1,980   41.3              38.2            60.9              46.2
2      1,409   32.7              30.3            49.9              37.8
3      2,409   34.4              31.8            49.6              37.5
=====  ======  ================  ==============  ================  ==============

Averaged over the four groups the shift draws 38.1 mW at the slow corner
and 56.4 mW at the fast corner, as the sum of the groups' shares. These
are static averages over a test-clock period. The current within one
period peaks higher at each pulse, and that peak was not analysed.

7 Power
=======

Each rail is fed through five TopMetal2 taps of the chip, three over the
north edge at 1/6, 1/2 and 5/6 of the width and two over the south edge at
1/4 and 3/4, with VDD west of VSS and 4 um between them. The block's supply
pins are the 20 x 20 um TopMetal1 squares under those taps (section 2 gives
their positions), and the block's grid carries the current from there.

The peaks and the block's own static IR drop, measured from the taps, are
given below for run F11.

===========================  ===========  ===================  ===========================
Case                         Power        Static drop          Source
===========================  ===========  ===================  ===========================
functional burst             91.0 mW      0.19% (2.2 mV)       sign-off power and ir
shift, at 1.25 x the burst   113.8 mW     0.23% (2.5 mV)       shift IR check
===========================  ===========  ===================  ===========================

The burst is mode 3, 64QAM, symbols back to back with the transform engine
running. The block holds its drop within 2% per rail at 1.25 times the
larger peak. The chip's own drop to the taps comes on top and must be
shared out against that limit.

8 Hand-off views
================

8.1 Views
---------

``make views`` builds the views from the final database in
``build/final``, and writes the shift-group map to ``build/scan``. The list
``views.txt`` holds the checksum of each.

=====================================  =========================================================
View                                   Contents
=====================================  =========================================================
``bareilly_ceq.gds``                   routed and filled block, the macros as the kit's cells
``bareilly_ceq.v``                     final netlist without supply pins
``bareilly_ceq_pg.v``                  final netlist with ``VDD`` and ``VSS`` on every cell
``bareilly_ceq.lef``                   abstract, as section 2 describes
``bareilly_ceq_<corner>.lib``          timing model, latest clock-to-output arcs
``bareilly_ceq_<corner>_min.lib``      timing model for min analysis, earliest arcs
``bareilly_ceq_<corner>.spef``         parasitics for the chip's flat analysis
``bareilly_ceq_<mode>_<corner>.sdc``   constraints of ``func``, ``shift`` and ``capture``
``bareilly_ceq_tester_<corner>.txt``   scan port windows of section 6.2
``shift_group_map.csv``                shift-group map of section 6.1
=====================================  =========================================================

Both netlists leave out the filler cells, which hold no devices. The
parasitics are extracted as sign-off extracts them, with the kit's
extraction rules and the sign-off cut resistances (22 ohms for contacts,
20 for Via1 to Via4, 4 for TopVia1 and 2.2 for TopVia2), and each corner's
capacitance is scaled through the SPEF header (1.12 at slow, 1 at typ, 0.88
at fast). The constraints are each mode's own as read on the final
database, with the port budgets bound to the registers nearest each clock's
mean arrival. For flat timing in the chip, the port delays, drivers and
loads among them are replaced by the chip's own.

The views are rebuilt from the final database of a commit by ``make gds
views`` and are not kept in the repository. The pin tables of section 2
are generated from the abstract by ``scripts/pin_tables.py``.

8.2 Timing models
-----------------

The models cover functional mode at the three corners below, one model
each. Each was written by OpenROAD's ``write_timing_model`` in a session
that loaded that corner alone, because with several corners loaded every
model takes the slow corner's clock-to-output times. The constraints were
the functional ones without ``set_driving_cell``, so that no driver is built
into the input arcs.

======  ===============  ====================================
Corner  Conditions       Libraries
======  ===============  ====================================
slow    1.08 V, 125 C    cells and macros at 1.08 V, 125 C
typ     1.20 V, 25 C     cells and macros at 1.20 V, 25 C
fast    1.32 V, -40 C    cells at -40 C, macros at -55 C
======  ===============  ====================================

The model writer keeps one clock-to-output arc for each output, from the
latest path, so hold at the chip would be optimistic wherever an output's
earliest path is shorter (by up to 0.77 ns at the slow corner on the
AXI4-Lite handshake outputs in run F11). Each corner therefore has a second
library for min analysis, in which each output arc is lowered by the
block's own spread between its latest and earliest arrival at the same
load. It is read as the min library of the corner (``read_liberty -min``
in OpenSTA). ``VDD`` and ``VSS`` are supply pins of the models.

The models hold nominal delays. The 5% derates of the block's sign-off are
not in them, because the model writer leaves derates out. The chip's own
derates apply to the clock-to-output arcs, but not to the setup and hold
values of the inputs, which at the slow corner of run F11 are then up to
0.25 ns optimistic against the block's derated timing. The block's sign-off
holds its side of the port budgets of section 4.1 with its derates, so a
chip that keeps to the budgets needs no margin of its own at the ports.

8.3 Checks of the views
-----------------------

``make check-views`` compares the views with the final database, and each
check has been seen to fail on a planted fault. On run F11 all nine planted
faults were caught.

.. list-table:: Checks of the views
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Result on run F11
     - Planted faults caught
   * - Abstract against the database: pins, layers, sides, size, and
       obstructions that cover the block outside the pins
     - 237 pins on their edges, obstructions on Metal1 to TopMetal1
     - a moved pin, an open TopMetal1, the writer's covered pins, a wider
       block
   * - Models against the block's own port timing, both under the port
       budgets
     - largest difference 0.084 ns at slow, 0.052 ns at typ, 0.036 ns at
       fast, against 0.167 ns allowed
     - the fast models timed at slow, an LLR arc 0.3 ns early
   * - Shift-group map against the shift simulation of the final netlist
     - 7,979 flip-flops on 8 chains, each at its position and in its
       group, and the pulse order
     - two positions swapped, a flip-flop left out, a wrong pulse order

The model check times each port of the block on its final parasitics and
the same port through the model in a wrapper, both without derates and
with the same clocks, budgets, drivers and loads, and allows a difference
of 2% of the ``clk`` period.

Not checked: the test modes have no timing model (section 6.2 and the
shift and capture constraints stand for them), the asynchronous and static
pins are bounded in the block but not compared through the model, the
input setup and hold values of the models do not depend on the input slew,
and no noise or crosstalk analysis was made on the views.

9 Release 1.2 and ECO 1
=======================

ECO 1 changes the next state of one register, ``mbist_fail``, so that the
compare flags of the march's last read reach it. Five cells were added
beside the BIST controller, three gates that no longer drive a load were
removed, and 15 nets were routed again. No other cell moved, and the clock
tree, ports and pins are those of release 1.1.1.

Nothing changed at the pins. The abstract and the pin tables of run F13
are byte-identical to those of release 1.1.1, so the outline, pin shapes,
pin order and obstructions are unchanged.

In timing, the clock-to-output of ``mbist_fail`` is up to 18 ps shorter at
the slow corner (10 ps typical, 6 ps fast), because its register's output
net was routed again with the new load. Every other arc of the timing
models moved by at most 10 ps at the slow corner (6 ps typical, 3 ps fast)
against run F12's models. The block's own setup and hold slack in every
mode changed by less than 2 ps (run F13), and the scan port timing of
section 6.2 by 1 ps at most.

10 Release 1.3
==============

Release 1.3 carries release 1.2's function in its RTL and builds the block
again with the same outline, pins, pin order, macro slots, power grid and
clock distribution (run F14, commit 2f37806). The abstract and the pin
tables of run F14 are byte-identical to those of run F13, so section 2
and the pin tables hold as they stand.

Every cell behind the pins was placed and routed again, so the timing
models were built anew. ``scripts/compare_models.py`` sets each timing
table of run F14's models against run F13's. The median table moved by
40 ps at the slow corner (23 ps typical, 14 ps fast), and the tables below
moved most, at the slow corner.

==================================  ======================  ========
Arc                                 Table                   Change
==================================  ======================  ========
``axil_clk`` to ``s_axil_awready``  clock to output, fall   +1.08 ns
``clk`` to ``scan_in[2]``           setup                   -1.07 ns
``clk`` to ``s_carrier_a_tvalid``   hold                    +0.84 ns
``axil_clk`` to ``s_axil_rdata``    clock to output         +0.77 ns
==================================  ======================  ========

Each stays inside the port budgets of section 4, which the block's own
sign-off times from the registers' mean clock arrival and which run F14
met in every mode. The hold requirement of ``s_carrier_a_tvalid`` rose
from 0.65 to 1.49 ns after the ``clk`` pin at the slow corner, because
the input's path to its registers carries fewer buffers, and it stays
below the 2.43 ns mean clock insertion that its budget counts from. A chip
that was timed with release 1.2's models must be timed again with these.
The burst power fell from 91.0 mW (run F13) to 88.0 mW and the shift peak
from 38.3 to 37.5 mW, with static drops of 0.19% (2.3 mV) in the burst and
0.23% (2.5 mV) in shift at 1.25 times the burst (run F14), against run
F11's figures in section 7.

11 Release 1.5
==============

Release 1.5 changes the combiner's arithmetic (specification, section 7.2)
and builds the block again with the same outline, pins, pin order, macro
slots, power grid and clock distribution (run F19, commit 5a623ed). The
pin tables generated from run F19's abstract are identical to those of
releases 1.3 and 1.4, so section 2 and the pin tables hold as they stand.
The latency stays 48 cycles, and no port, register or interface rule
changed.

The timing models were built anew. ``scripts/compare_models.py`` sets each
table of run F19's models against run F18's (release 1.4). The median
table moved by 50 ps at the slow corner (30 ps typical, 17 ps fast), and
the tables below moved most, at the slow corner.

==================================  ======================  ========
Arc                                 Table                   Change
==================================  ======================  ========
``axil_clk`` to ``s_axil_rdata``    clock to output         -1.55 ns
``axil_clk`` to ``s_axil_rvalid``   clock to output         -0.91 ns
``axil_clk`` to ``s_axil_awready``  clock to output         +0.71 ns
``clk`` to ``rst_n``                setup                   +0.61 ns
==================================  ======================  ========

Each stays inside the port budgets of section 4, which run F19 met in
every mode. A chip that was timed with release 1.4's models must be timed
again with these. The scan chains hold 8,095 flip-flops against 8,008, so
the chain lengths, scan port windows and shift currents of section 6 are
those of run F19. The burst power rose from 88.4 mW (run F18) to 89.6 mW,
with static drops of 0.18% (2.2 mV) in the burst and 0.24% (2.6 mV) in
shift at 1.25 times the burst (run F19).

12 Release 1.5.1
================

Release 1.5.1 builds release 1.5's RTL again (run F20, commit b5fdb2d)
with the same outline, pins, pin order, macro slots and clock
distribution. The pin tables generated from run F20's abstract are
identical to release 1.5's, so section 2 and the pin tables hold as they
stand. Two things change inside the block. The TopMetal1 trunk under each
tap is now three straps of 24 um with 4 um slits per rail, still 80 um
wide with the 20 x 20 um supply pin inside one strap, and the slits and
tap gaps are closed to routing (specification, section 15); the supply
pins and the chip's taps above them are unchanged. Every SRAM input and
every gate that an SRAM output drives has an antenna diode, and the
antenna ratios of the GDS are measured with the SRAMs' gates and wire
counted (section 16.4).

The timing models were built anew from run F20's database and checked
against its port timing (``make check-model``). They were not set against
run F19's models, whose views were not at hand. The scan chains keep run
F19's lengths, and the chains, scan port windows and shift currents of
section 6 are run F20's. The burst power is 89.7 mW, with static drops of
0.23% (2.78 mV) on VDD and 0.24% (2.92 mV) on VSS in the burst (run F20).
