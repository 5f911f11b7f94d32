======================================
Runs Q1 to Q10: repair recovery trials
======================================

The analysis of run B1 (record B1, sections 3 to 5) found four causes of
the repair cost: the timing-driven global placement repairs against a
different slew limit than the later rounds, the flow's 0.6 ns slew target
buffers short nets that no limit of sign-off asks for, the held test nets
are buffered as if they switched, and the slew margin follows no measured
bound. The trials below took them one at a time from run B1's power grid
database (commit ddb2be6), each judged at placement or at global route
before any routing. Cell area here is that of the standard cells. Power
is an estimate by ``make power-estimate``: the global-routed database at
the typical corner on placement parasitics, with the pin activity of run
B1's sign-off power run, which reads run B1's own global-routed database
at 90.29 mW against sign-off's 91.46 mW on its routed one.

1 Trials
========

Each trial keeps the changes of the one it names, unless it says
otherwise.

=====  ========================================================  ==========
Trial  Change                                                    Verdict
=====  ========================================================  ==========
Q1     global placement's repair made virtual, one repair after  rejected
       placement
Q2     global placement repairs against the flow's slew limit;   kept
       no wire length rule
Q3     Q2 with a flow slew limit of 1.0 ns                       kept
Q4     Q3 with trees for ``scan_en``, tie groups by bisection,   recovery
       repair with each mode's holds, 10% slew margin, and       rejected
       power recovery after the tree and at global route
Q5     Q4 with 1.25 ns                                           not kept
Q6     Q4 with global placement virtual and fanout trees built   rejected
       like the ``scan_en`` tree on every net over eight loads
Q7     Q4 with design repair after power recovery                stopped
Q8     Q4 without power recovery                                 kept
Q9     Q8 at a placement density of 0.78                         kept
Q10    Q9 with 1.25 ns                                           not kept
=====  ========================================================  ==========

The next table gives their figures. Placement is the cell area after
placement repair; the global-route columns are after that stage's repair,
on its estimates.

=====  ==========  ============  ==========  ============  =======  ========
Run    Placement   Global route  Cells at    Setup at      Hold     Power
       (um2)       (um2)         global      global        buffers  estimate
                                 route       route (ns)             (mW)
=====  ==========  ============  ==========  ============  =======  ========
B1     1,124,750   1,205,547     79,819      +0.113        773      90.29
Q1     1,147,942   --            --          --            --       --
Q2     1,115,009   --            --          --            --       --
Q3     1,101,495   --            --          --            --       --
Q4     1,099,149   1,165,625     78,201      +0.018        807      87.75
Q5     1,094,773   1,159,904     77,722      +0.091        827      88.37
Q6     1,115,890   --            --          --            --       --
Q8     1,099,149   1,170,123     77,994      +0.098        799      87.86
Q9     1,096,291   1,160,568     77,468      +0.136        769      86.04
Q10    1,091,040   1,156,756     76,991      +0.001        808      86.02
=====  ==========  ============  ==========  ============  =======  ========

2 Findings
==========

Run B1's global placement repaired against Liberty's 2.5074 ns, because its
script set no flow limit, and placement repair then found 1,753 nets over
0.6 ns and buffered them again (2,110 ``wire`` buffers and 1,108 resized
cells). With the flow's limit set before global placement (Q2), placement
repair found 174 slew violations and inserted 1,895 buffers, most of them
on ``scan_en``, and the cell area after placement fell by 9,700 um2.

Made virtual (Q1), the timing-driven passes left every buffer to design
repair after placement, which inserted 11,019 buffers in 3,482 nets and
added 23,200 um2. The placer's own buffering by timing builds smaller
fanout trees than design repair does, so it is kept. Fanout trees built by
location on every net over eight loads (Q6) needed 5,092 buffers and 1,907
more for slew, 16,700 um2 more than Q4.

The 1.0 ns limit (Q3) took another 13,500 um2 off the placed area. The
``scan_en`` tree of Q4 has 1,157 buffers in four levels at placement and
1,241 after the clock gate copies, against 1,749 in 20 levels.

Power recovery (Q4) resized 1,442 cells after the tree and 880 at global
route and saved about 4,500 um2, but it swapped ``wire`` buffers on the
``scan_in`` paths for ``sg13g2_dlygate4sd3_1`` cells with 1.38 ns of slew,
ignored the flow's slew limit (260 violations at global route against 3 in
run B1) and left the routed block at -0.217 ns of setup and 70 slew misses
before the ECO, -0.179 ns after it. With design repair run again after it
(Q7), the placed area after the tree fell by only 450 um2 against Q8, so
power recovery is not used.

Without it (Q8), the routed block read +0.357 ns of setup and +0.026 ns of
fast hold before the ECO. The ECO left 16 SRAM inputs at up to 0.90 ns
against their Liberty limit of 0.6 ns, on nets that repair at global route
had taken to 0.54 ns, 1.67 times as much. Release 1.3 therefore repairs
those pins at global route with a margin of 40%. Sign-off of Q8's final
database (own output folder) failed ``electrical`` on those 16 pins and
the goals on power and cell area, and passed every other check but
``record``:

==================================  ===========  ===========
Figure                              Run B1       Q8
==================================  ===========  ===========
Burst power                         91.46 mW     90.30 mW
Combinational                       26.26 mW     25.05 mW
Clock network                       18.43 mW     18.46 mW
Cell area                           1,205,838    1,170,486
Wire length                         --           4,169,758 um
Setup, func, slow                   +0.027 ns    +0.357 ns
==================================  ===========  ===========

Q8's estimate at global route was 87.86 mW, 2.8% below sign-off, where run
B1's was 1.3% below. Nearly all of the difference lies in the repair
buffers of global placement (5.43 mW estimated, 6.65 mW at sign-off),
whose nets are now longer and whose extracted capacitance runs above the
estimate, so the estimates of the trials rank them but read low.

A placement density of 0.78 (Q9) cut the global-route wire length from
5.53 to 5.30 m, with 31.7% of the routing resources in use and no
overflow, and the power estimate by 1.82 mW, 1.07 mW of it in the clock
network. 1.25 ns (Q5, Q10) took 3,800 to 5,700 um2 more off the area, but no
power: Q5's estimate rose by 0.62 mW against Q4 and Q10's equalled Q9's.
Q10's setup at global route fell to +0.001 ns and its hold buffers rose
above run F13's 803, so 1.0 ns is kept.

Run F15 took release 1.3's commit to a placement density of 0.85 and ran
design repair again after setup repair in the ECO, from a clean clone, to
see whether the denser placement meets the goals that run F14 missed. Its
global route read 1,159,884 um2 and +0.060 ns, and its power estimate
86.01 mW against run F14's 86.07 mW. Its routed block held 1,160,211 um2
before the ECO, at +0.040 ns of setup and +0.057 ns of fast hold, below
the +0.10 ns goal, so it was stopped there and release 1.3 stays at 0.78.

3 Not checked
=============

Trials Q1 to Q3, Q6 and Q7 stopped before global route, Q5, Q9 and Q10 at
global route, and run F15 at the ECO. Only Q4, Q8 and F15 were routed, and
only Q8 was signed off. The power estimates rest on run
B1's activity by pin name, which the flow's added cells take by
propagation, and on placement parasitics, so they are estimates.
