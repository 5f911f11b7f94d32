===========================================
Bareilly-CEQ channel estimator and demapper
===========================================

1 Function
==========

Bareilly-CEQ is the two-branch channel estimator and soft demapper of an
ISDB-T receiver. It sits between the two-branch FFT and the time
deinterleaver. It takes the carriers of both antenna branches, estimates
each branch's channel from the scattered pilots, combines the branches by
maximal ratio and emits 5-bit log-likelihood ratios (LLRs) for every data
carrier, a fixed 48 core cycles after the carrier arrived.

The block is one flat hard macro (``bareilly_ceq``) on IHP SG13G2 with ten
single-port SRAM macros, clocked at 120 MHz. Its ports, registers and reset
behaviour are specified in the interface specification. This document
specifies the signal processing bit-exactly, the pipeline, the memories and
the clock structure. The reference model (``model/``) implements sections 2
to 8 and is the arbiter wherever the RTL and this text are compared.

All arithmetic is on two's complement integers. ``x >> n`` is an
arithmetic shift right (floor division by 2^n). ``sat_w(x)`` clips ``x`` to
the range of a ``w``-bit signed integer. ``round_n(x)`` is
``(x + 2^(n-1)) >> n`` for ``n >= 1``.

2 Carrier structure
===================

2.1 Modes and carriers
----------------------

The active mode ``M`` (1, 2 or 3) is a register setting. The block uses the
numbers in the table below.

======  ===============  ======================  ============  ==============
Mode    Carriers ``Nc``  Segment width ``S``     Grid ``G``    Data carriers
======  ===============  ======================  ============  ==============
1       1,405            108                     469           1,248
2       2,809            216                     937           2,496
3       5,617            432                     1,873         4,992
======  ===============  ======================  ============  ==============

Carriers are numbered ``k = 0 .. Nc-1`` from the lowest frequency, in the
order in which they arrive. Grid carriers are those with ``k mod 3 = 0``;
grid index ``g = k / 3`` runs from 0 to ``Gmax = G - 1``.

2.2 Symbols and the symbol counter
----------------------------------

A symbol starts with a carrier whose ``tuser`` is high and contains exactly
``Nc`` carriers, one every second cycle. The block keeps a 2-bit symbol
counter ``n``, cleared by the core reset and incremented at every symbol
start; the first symbol after reset has ``n = 1``. A full symbol counter of
16 bits is readable in the ``SYMBOLS`` register.

2.3 Carrier classes
-------------------

Every carrier belongs to exactly one class, decided in this order:

1. ``SP``, scattered pilot: ``k mod 12 = 3 p`` where ``p`` is the symbol's
   pilot phase (section 3). This includes ``k = Nc - 1`` when ``p = 0``.
2. ``CP``, continual pilot: ``k = Nc - 1`` in the other phases.
3. ``TMCC`` or ``AC``: the positions of section 2.4.
4. ``DATA``: every other carrier.

Only ``DATA`` carriers produce LLR beats.

2.4 Carrier map
---------------

Segment position ``s = k div S`` (0 to 12, from the lowest frequency) holds
segment number ``SEG[s]``, with ``SEG = [11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8,
10, 12]``, following the frequency arrangement of ARIB STD-B31
(Transmission System for Digital Terrestrial Television Broadcasting),
section 3.12. The carrier ``k = Nc - 1`` lies above segment position 12 and
is segment number 12 for layer purposes.

The ``TMCC`` and ``AC`` positions are those of the arrangement tables of AC
and TMCC carriers for synchronous modulation segments in ARIB STD-B31,
section 3.13, which has a table of its own for each of modes 1, 2 and 3.
Each table has one column for each segment, in frequency order (segment
numbers 11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10 and 12 from the lowest
frequency). The entries of all three tables equal the mode-1 band pattern of
13 columns of 108 carriers, continued over the wider band with a period of
1,404 carriers. Carrier ``k`` lies in column ``c = (k div 108) mod 13`` at
offset ``q = k mod 108``, and a carrier ``k < Nc - 1`` is ``TMCC`` or ``AC``
exactly when ``q`` is an entry of row ``c`` in the table below. A segment
spans 1, 2 or 4 columns in modes 1, 2 and 3, so it holds 1, 2 or 4 ``TMCC``
carriers and 2, 4 or 8 AC1 carriers. In mode 2, for example, segment 0
(segment position 6) spans columns 12 and 0 and has its ``TMCC`` carriers at
segment offsets 23 and 178.

The table below is the standard's mode-1 table with its columns as rows, so
each row is a frequency position, shown with the segment number that heads
its column.

=========  =======  =========  ==========  ======
Row ``c``  Segment  AC1 first  AC1 second  TMCC
=========  =======  =========  ==========  ======
0          11       10         28          70
1          9        53         83          25
2          7        61         100         17
3          5        11         101         86
4          3        20         40          44
5          1        74         100         47
6          0        35         79          49
7          2        76         97          31
8          4        4          89          83
9          6        40         89          61
10         8        8          64          85
11         10       7          89          101
12         12       98         101         23
=========  =======  =========  ==========  ======

No listed position is a multiple of 3, and the column width of 108 is, so
no ``TMCC`` or ``AC`` carrier is ever a grid carrier.

2.5 Layers
----------

Layer A holds the segment numbers below ``SEGMENTS_A``, layer B those from
``SEGMENTS_A`` to ``SEGMENTS_A + SEGMENTS_B - 1``, and layer C the rest.
Each layer has its own modulation (QPSK, 16QAM or 64QAM) and LLR shift.

2.6 Pilot polarity
------------------

The scattered pilot on carrier ``k`` is transmitted as ``(4/3)(1 - 2 w_k)``
where ``w_k`` is the output of the PRBS ``x^11 + x^9 + 1``. The block uses
one sequence over the whole band: the 11-bit register starts at all ones
for ``k = 0`` and advances once a carrier, ``w_k`` being the register's
last stage before the step. ARIB STD-B31, section 3.13, states the PRBS as
initial values per segment; that these equal one continuous sequence over
the frequency order is this design's reading and was not checked against
the standard's table.

In terms of the register ``R[10:0]`` (``R[0]`` is the first stage):
``w_k = R[10]``, then ``R <= {R[9:0], R[10] ^ R[8]}``.

3 Pilot phase
=============

3.1 Class sums
--------------

For each symbol the block accumulates, over both branches, four class sums

``C[c] = sum over k with k mod 12 = 3c and k <= Nc - 25 of
((yI_A^2 + yQ_A^2) >> 8) + ((yI_B^2 + yQ_B^2) >> 8)``

for ``c = 0 .. 3``. The last 24 carriers are left out so that the decision
is ready before the next symbol starts. A symbol closes when its carrier
``Nc - 25`` has been added. The sums of the four most recent closed
symbols are kept as ``H[j][c]``, ``j = 0`` being the newest.

3.2 Hypotheses
--------------

Hypothesis ``h`` (0 to 3) states that symbol ``n`` carries its pilots in
class ``(h + n) mod 4``. When symbol ``n`` closes, each hypothesis is scored
over the last four symbols:

``score[h] = sum over j = 0..3 of H[j][(h + n - j) mod 4]``

and ``h*`` is the hypothesis with the greatest score, the lowest ``h`` among
equals. Every hypothesis sums each class exactly once, so an echo that
gives the four classes different gains (an echo delay of ``Tu/12``, for
example) cannot favour a wrong hypothesis.

3.3 Acquisition and tracking
----------------------------

The phase logic has two states.

=========  =========================================================
State      Behaviour
=========  =========================================================
ACQUIRE    Closed symbols are counted. When the fourth closes (symbol
           ``n``), the block locks with ``h = h*``. Symbol ``n`` is the
           acquisition symbol ``a``.
LOCKED     Symbol ``n`` has pilot phase ``p = (h + n) mod 4``. When a
           symbol ``n`` closes with ``h* != h``, the block sets the sticky
           status bit ``PHASE_LOST``, takes ``h = h*`` at once and makes
           ``n`` the new acquisition symbol.
=========  =========================================================

The block enters ACQUIRE with an empty history after the core reset, a
change of the applied mode and a stream contract error, and at the start
of a memory BIST march. A forced phase (``PHASE_FORCE = 1``) sets ``h = PHASE_VALUE``; the
symbol before the first symbol that applies a new forced setting is the
acquisition symbol, and class sums are still kept but do not act. When the
force is released the block stays LOCKED and the class sums act again.

3.4 What follows acquisition
----------------------------

With acquisition symbol ``a``:

- pilots are written to the banks from symbol ``a + 1``;
- each bank's write count (0, 1 or 2, saturating) is cleared at acquisition
  and counts the symbols that wrote the bank;
- LLR beats are emitted for symbols ``n >= a + 8``, the first symbol in which
  every change-power code is valid. Whether a symbol emits, writes the banks
  and writes first codes is decided when it starts, so a re-acquisition at
  the close of symbol ``n`` leaves the rest of that symbol's beats as they
  were;
- the transform takes a snapshot after symbols ``a + 4 + j I``
  (``j = 0, 1, ...``; ``I`` = 1, 2, 4 in modes 3, 2, 1), and the filter
  chosen from the snapshot after symbol ``m`` is used from symbol
  ``m + 2 I`` on. Before that every carrier uses the widest filter (3).

Symbols are counted with the full symbol count, not the 2-bit ``n``.

No code written in the first round of writes, symbols ``a + 1`` to
``a + 4``, reaches an LLR or any other port. Every locked symbol advances
the phase by one, and the phase jumps only at a new acquisition or a new
forced setting, which clear the write counts. The first round therefore
writes each bank exactly once. A locked symbol writes every pilot of its
phase, because a symbol that is cut short is a contract error or a core
reset, and both re-enter ACQUIRE. Symbol ``a + 4 + i`` (``i`` = 1 to 4)
thus rewrites every word that symbol ``a + i`` wrote, with a code formed
from the two pilot parts alone. Symbol ``a + 8``, the first to emit, takes
its noise codes from the words of symbols ``a + 5`` to ``a + 7`` and from
its own pilots (section 4.4), and every later symbol from still later
words. Symbols ``a + 1`` to ``a + 7`` emit no beats, so ``m_llr_tvalid``
stays low and ``m_llr_tdata`` stays 0 for their carriers (interface
specification, section 3). The pilot parts, and with them the transform's
input and the ``TAPS_A`` and ``TAPS_B`` registers, do not depend on the
codes.

A write in symbols ``a + 2`` to ``a + 4`` that read its old word, and
formed a code that the second round replaces, would leave the ports
unchanged as well. The read goes to the bank that its symbol writes, which
the interpolator does not read in that symbol, and it stalls no snapshot
copy. The last copy before the acquisition, of symbol ``a`` or earlier,
ends within 1,100 cycles of that symbol's last carrier (section 6.4), and
symbol ``a + 2`` starts at least 2,812 cycles after that carrier (mode 1,
more in the other modes). The first copy after the acquisition, of symbol
``a + 4``, reads banks 0 and 2 in cycles ``t + 2`` and ``t + 3``, where
``t`` accepts the last carrier of ``a + 4`` (section 6.1), because no bank
is in use then. It reads bank 1 in cycle ``t + 4``, when the read of the
last pilot of ``a + 4`` goes to bank 0 (phase 0), and every other read of
``a + 4`` comes before cycle ``t + 2``. The copy timing, and with it
``IR_CYCLES``, is therefore the same.

4 Pilot extraction and the pilot banks
======================================

4.1 Stripped pilots
-------------------

For an ``SP`` carrier of branch ``b`` with input ``y = (yI, yQ)``, the
stripped pilot is ``P = sat_12(y)`` if ``w_k = 0`` and ``P = sat_12(-y)``
otherwise, component by component. ``P`` is 4/3 times the channel, and all
later scaling allows for that factor.

4.2 Bank contents
-----------------

Bank ``p`` of a branch holds grid carrier ``k = 12 q + 3 p`` at address
``q`` (0 to 468). Its 32-bit word is ``{code[7:0], PQ[11:0], PI[11:0]}``
(``code`` in bits 31 to 24).

4.3 Change-power code
---------------------

When pilot ``P`` replaces the old word ``(P', code')`` of the same grid
carrier, the change ``D = P - P'`` (13-bit components) gives
``x = DI^2 + DQ^2`` (25 bits, unsigned). Its code is

- 0 if ``x = 0``;
- otherwise ``8 e + m``, where ``e = floor(log2 x) + 1`` (1 to 25) and ``m``
  is the three bits of ``x`` just below its leading one, zeros filling
  below bit 0 when ``x < 8``.

If the bank's write count is 0 when the symbol starts, the code written is
0 whatever ``x`` is. The same encoder ``enc(x)`` is used in section 7.

The first-write decision is made when the symbol starts and is held in each
branch's carrier input for the rest of the symbol. For a first carrier
sampled at edge ``t``, the carrier input takes the decision from the symbol
controller at edge ``t + 3``, when that carrier leaves the map stage, and
the first carrier itself uses the controller's value directly. Carrier
``j`` of the symbol is sampled at edge ``t + 2 j`` and reads the held
decision in the cycle before edge ``t + 2 j + 3``, that is ``2 j - 1``
edges after it was taken. Any other spacing of a symbol's carriers, and a
first carrier on one branch only, is a contract error after which the rest
of the symbol is dropped (interface specification, section 2.2). A first
carrier on both branches starts a symbol of its own, which takes the
decision again. In functional mode the held decision therefore acts only an
odd number of edges after it was taken. A held value that is right after an
odd number of edges and wrong after an even number gives the same codes,
pilots and LLRs as one that holds.

The code stands for the power ``dec(8 e + m) = (8 + m) 2^(e - 1) / 8``; its
reciprocal is used through the table ``RCP[m] = round(2048 / (8 + m))``,
which is ``[256, 228, 205, 186, 171, 158, 146, 137]`` (halves round up).

4.4 Latest estimate
-------------------

``E_b[g]`` denotes, for branch ``b`` and grid index ``g``, the stripped
pilot and code most recently written for ``g``, including the current
symbol's pilots. The interpolator never reads a value older than this:
pilots of the current symbol reach its window directly from the extractor,
and the other classes come from the three banks that the current symbol
does not write.

5 Frequency interpolation
=========================

5.1 Window
----------

With ``T = INTERP_TAPS`` (4 to 8, a synthesis parameter), carrier ``k`` is
interpolated from grid indices

``g_i = clamp(ceil(k / 3) - floor(T / 2) + i, 0, Gmax)``, ``i = 0 .. T-1``.

Clamping is the edge rule: at both band edges the nearest grid carrier is
repeated, so no carrier waits for carriers that never come. The furthest
look-ahead is ``3 ceil(T/2) - 1`` carriers.

5.2 Filters
-----------

There are four filters ``f = 0 .. 3``, each with three phase sets
``r = k mod 3`` of ``T`` complex coefficients ``c[f][r][i] = (cR, cI)``,
12-bit signed with 10 fractional bits. Filter ``f`` passes delays ``d``
(in transform taps, section 6) for which ``(d + 32) mod 1024 < W[f]``, with
``W = [128, 256, 512, 1024]``. The coefficients are the regularized
least-squares fit of the fractional shift over the passband, quantized.
Filter 3 passes every delay for the filter choice, but its fit covers
only delays -32 to 767, the longest guard interval, because a fit over the
whole circle cannot follow the direct path where the passband wraps;
``model/coefficients.py`` computes them and writes the table
``rtl/ceq_interp_coef_pkg.sv`` for every ``T``, and that table is the
definition.

5.3 Output
----------

The estimate is

``HR = sat_12(round_10(sum_i (cR_i ER_i - cI_i EI_i)))``
``HI = sat_12(round_10(sum_i (cR_i EI_i + cI_i ER_i)))``

where ``(ER_i, EI_i)`` is the pilot part of ``E_b[g_i]``. The carrier's noise
code is the code part of ``E_b[round(k/3)]``, ``round(k/3) = floor((k +
1)/3)``.

The filter of each branch applies for a whole symbol; it is the one in use
when the symbol starts (section 3.4).

6 Transform and filter choice
=============================

6.1 Input
---------

At each snapshot (section 3.4) the engine copies, for each branch, 1,024
grid estimates into its work bank as 16-bit complex samples ``X[i]``
(pilot part sign-extended, without shift):

- mode 3: ``X[i] = E[i + 424]``, the central 1,024 of the 1,873;
- modes 1 and 2: ``X[i] = E[i]`` for ``i < G`` and 0 above.

The copy reflects the bank contents at the end of the snapshot symbol.

The copy runs word by word in grid order and needs no pilot phase. Element
``n`` (0 to 1,023) reads word ``n div 4`` (plus 106 in mode 3) of bank ``b``
into sample ``i = 4 (n div 4) + b``, where ``b`` is ``n mod 4`` with its two
bits swapped, so the banks of each word follow in the order 0, 2, 1, 3. In
modes 1 and 2 a sample from ``G`` up is written as 0 without a read. The
interpolator's reads move on by one bank every six cycles, and a copy that
moved on by one bank a cycle would fall into step with them after one
stall and then stall at each of them. The order 0, 2, 1, 3 avoids this
(section 6.4).

The snapshot is decided in the cycle ``t`` that accepts the snapshot
symbol's last carrier, and element 0 is requested in cycle ``t + 2``. An
element reads the same bank of both branches in one cycle, with the lowest
priority at the bank port after the extractor and the interpolator, and
the next element is requested in the cycle after. A carrier accepted in
cycle ``u`` requests a pilot bank in cycle ``u + 4`` (an interpolator read,
or the extractor's read of the old word for a pilot that is not a first
write) and, if it is a pilot, in cycle ``u + 10`` (its write). Carriers are
accepted at least two cycles apart, and carrier ``k`` of a symbol whose
first carrier is accepted in cycle ``s`` is accepted in cycle ``s + 2 k``.
A symbol that starts after a contract error makes first writes only, or
none, so it reads no old word, and a first carrier makes no interpolator
request.

No pilot bank is requested in three consecutive cycles ``c`` to ``c + 2``,
because the carriers that this would need do not exist. They would have to
be accepted in cycles ``c - 4``, ``c - 9`` and ``c - 2``, or in ``c - 10``,
``c - 3`` and ``c - 8``. Consecutive carriers of one symbol never request
the same bank at the same offset, so in both cases the latest of the three
is the first carrier of a symbol.

- In the first case the symbol of carrier ``c - 4`` started after cycle
  ``c - 9``, an odd number of cycles earlier, so the first carrier in
  ``c - 2`` cuts it short, which is a contract error, and that carrier
  requests nothing.
- In the second case the pilot of the first carrier in ``c - 8`` is in
  bank 0, and carrier ``c - 3``, an odd number of cycles later, belongs to
  a symbol that starts after a gap, which is a contract error. As that
  symbol's first carrier it requests nothing, and as its second it reads
  bank 1.

Each element therefore waits at most two cycles, and element ``n`` is read
by cycle ``t + 4 + 3 n``. A later symbol, with its first carrier accepted
in cycle ``s >= t + 2``, writes word ``q`` of bank ``p`` (its carrier
``12 q + 3 p``) in cycle ``s + 24 q + 6 p + 10``, which is
``t + 12 + 24 q + 6 p`` at the earliest. The element that reads that word
is ``4 r`` for bank 0 and at most ``4 r + 3`` for the others, with
``r = q`` (``q - 106`` in mode 3), so it is read by cycle ``t + 4 + 12 r``
or ``t + 13 + 12 r``, before the write. The snapshot symbol itself writes
its pilot of grid index ``g`` in cycle ``t + 10 - 2 (Nc - 1) + 6 g``, and
the element of ``g`` is requested in cycle ``t + 1 + g`` at the earliest
(``t + 1 + g - 424`` in mode 3), after that write for every copied ``g``.
In modes 1 and 2 the last pilot, grid ``G - 1`` in bank 0, is written in
cycle ``t + 10`` and read at least 460 cycles later.

This holds for every carrier stream, legal or not, every settings change
and every phase jump. A core reset clears the engine, and a march during a
copy is described in section 12.

A transform runs to its end and updates ``TAPS_A``, ``TAPS_B`` and
``IR_CYCLES`` whatever follows its snapshot symbol, be it a contract error,
a mode change, a new forced phase, ``PHASE_LOST`` or a march. Only a core
reset stops it.

6.2 Radix-4 passes
------------------

The engine computes the 1,024-point inverse DFT in five in-place radix-4
decimation-in-frequency passes. In pass ``s`` (0 to 4) the block length is
``L = 4^(5 - s)`` and the stride ``Q = L / 4``. For each block base ``B``
(a multiple of ``L``) and ``j = 0 .. Q-1``, with ``a, b, c, d`` the samples
at ``B + j``, ``B + j + Q``, ``B + j + 2Q`` and ``B + j + 3Q``:

==============  ============================================
Output place    Butterfly ``t`` and twiddle exponent ``e``
==============  ============================================
``B + j``       ``t = a + b + c + d``, ``e = 0``
``B + j + Q``   ``t = a + jb - c - jd``, ``e = j``
``B + j + 2Q``  ``t = a - b + c - d``, ``e = 2j``
``B + j + 3Q``  ``t = a - jb - c + jd``, ``e = 3j``
==============  ============================================

Here ``jb`` is ``(-bI, bR)``. The output is
``sat_16(round_16(t W))`` per component, where ``W = (WR, WI)`` with
``WR = round(16384 cos(2 pi e' / 1024))`` and ``WI = round(16384 sin(2 pi
e' / 1024))``, ``e' = e 4^s``, and ``t W`` is the exact complex product.
The shift of 16 takes out the twiddle's 14 fractional bits and scales each
pass by 1/4. After five passes, place ``i`` holds tap ``d = rev4(i)``, the
base-4 digit reversal of ``i``.

Tap ``d`` is formed at place ``d_s`` of pass ``s``, where ``d_s`` is its
base-4 digit ``s``. It therefore depends on the twiddles ``e' = d_s j 4^s``
(``j = 0 .. Q-1``) of every pass 0 to 3 in which ``d_s`` is not 0. A tap
whose digits 0 to 3 are all nonzero depends on all four of these passes, and
if ``d_0`` is odd its pass-0 twiddles take every magnitude
``round(16384 sin(2 pi m / 1024))``, ``m = 0 .. 256``. The outputs at places
1 to 3 with ``j = 0`` are products like the others, with ``W = (16384, 0)``.

6.3 Tap search
--------------

The tap power is ``Pd = hR^2 + hI^2`` (unsigned). The main tap is the tap
with the greatest power, the lowest ``d`` among equals. A tap is picked
when ``Pd >> 12 >= TAP_THRESHOLD``; the main tap is always picked.

The engine reports, per branch, the main tap, the number of taps with
``Pd >> 12 >= TAP_THRESHOLD``, and whether a picked tap lies beyond the
guard interval, that is ``d >= 96 * 2^GUARD`` and ``d < 992``.

The powers are exact integers and the comparisons have no margin. The
threshold test is ``Pd >= 4096 TAP_THRESHOLD``, so a tap that lies one LSB
of either component from that power changes the count, and possibly the
guard flag and the filter, when it is itself off by one LSB. Likewise, when
two taps have equal power, one LSB in either of them decides the main tap.
``TAPS_A`` and ``TAPS_B`` must therefore equal the values of the reference
model exactly, and the taps of section 6.2 must be reproduced bit for bit.
Note that the engine meets the taps in the digit-reversed order of pass 4,
so the rule for equal powers needs its own comparison of ``d``.

The filter chosen is the narrowest ``f`` whose passband (section 5.2)
contains every picked tap. Filter 3 contains every tap, so one is always
chosen. Because passbands are stated in absolute delay with wrap-around,
a channel whose only path lies far from delay zero gets a filter that
passes that delay, never one that merely matches the small spread.

6.4 Cycle budget
----------------

One complex-product unit serves both branches, one product a cycle, and
the branches alternate group by group on W0 and W1. Each work bank moves
two samples a word. A group is four words of one branch, and in pass 4
branch B reads its group from W1 exactly five cycles after branch A reads
the same group from W0. Output 0 of every butterfly (twiddle 1) bypasses
the product unit, and in the last pass the same multipliers form the tap
powers.

The copy stalls in each cycle in which the extractor or the interpolator
uses the bank that it reads (section 6.1). In a legal stream only the
snapshot symbol and the next symbol use the banks during the copy.
Counted cycle by cycle for every pilot phase and mode of both symbols,
with and without first writes in the next symbol, and for every start of
the next symbol from cycle ``t + 2`` to the end of the copy, the stalls
number at most 5, and 5 occur (for example after a phase-0 snapshot symbol
of mode 1, with a phase-2 symbol of mode 1 whose first carrier is accepted
in cycle ``t + 5``). The budget from the snapshot request to the filter
choice, with this worst-case traffic on the pilot banks, is below.

=============================================================  =========
Step                                                           Cycles
=============================================================  =========
Snapshot copy, 1,024 samples a branch                          1,024
Copy stalls                                                    5
Passes 0 to 3, 4 x 128 periods of 12 cycles                    6,144
Pass 4 with the tap search, 128 periods of 11 cycles           1,408
Fill and drain                                                 23
Filter choice and status                                       1
Total                                                          8,605
=============================================================  =========

This is within the 9,000 cycles planned and the 11,234 cycles of a mode-3
symbol. The testbench's workload reports ``FIGURE ir_cycles`` from the
``IR_CYCLES`` register (8,600 without bank traffic).

7 Combining and normalization
=============================

For each carrier the combiner takes, per branch ``b``, the data
``y_b = (yI, yQ)``, the estimate ``H_b = (HR, HI)`` and the noise code
``code_b``.

7.1 CSI derated for ICI
-----------------------

``A_b = HR^2 + HI^2`` (24 bits) and ``a_b = round_8(A_b)``. A branch is
without signal on a carrier when ``a_b = 0``, that is when ``A_b`` is below
128. The noise code is raised to the ICI floor and to a floor of one:

``c_b = max(code_b, enc(A_b >> ICI_SHIFT), 8)``, ``e_b = c_b >> 3``,
``m_b = c_b mod 8``.

7.2 Maximal-ratio weights and sum
---------------------------------

A branch with signal has the weight ``w_b = RCP[m_b]`` at the exponent
``e_b``, so its CSI is ``w_b a_b 2^-e_b``. A branch without signal has
``w_b = 0``. The common exponent ``E`` is the smallest ``e_b`` among the
branches with signal, and ``s_b = e_b - E`` (0 for a branch without
signal). Each product is formed with the whole weight and then brought to
``E``:

``pR_b = round_8(HR yI + HI yQ)``, ``pI_b = round_8(HR yQ - HI yI)``

``zR = sum_b r_b(w_b pR_b)``, ``zI = sum_b r_b(w_b pI_b)``,
``g = sum_b r_b(w_b a_b)``

where ``r_b(v) = v`` when ``s_b = 0`` and ``r_b(v) = round_s(v)`` with
``s = s_b`` otherwise. At most one branch is shifted.

``g`` is therefore the sum of the branches' CSI in units of ``2^-E``, each
rounded to a unit. The branch that sets ``E`` contributes at least 137
units, so a branch's share of ``g`` can round to 0 only when its CSI is
below 1/274 of the other branch's, and the branch with the larger CSI keeps
its share whatever the two powers and noise codes are. A branch without
signal has no say in ``E``, so an input of zero or a few LSB leaves the
live branch's result exactly as it is alone. When neither branch has
signal, ``E`` has no effect, because the carrier's ``csi`` is then 0
(section 7.3) and so is each of its LLRs (section 8.2).

With ``ICI_SHIFT = 8``, branch A at ``H = (1333, 200)``, ``y = (1000, 300)``
and code 68 and branch B all zero give ``E = 13``, ``x = (393, 56)`` and
``csi = 136`` (section 7.3), the same as branch A alone. With branch B at
``H = (10, 8)``, ``y = (12, -9)`` and code 40 (noise only, ``a_B = 1``),
``E = 5``, ``s_A = 8``, ``g = round_8(158 x 7,097) + 256 = 4,636`` and
``x = (371, 25)``, ``csi = 144``. This is ``512 (c_A pR_A + c_B pR_B) /
(c_A a_A + c_B a_B)`` with ``c_b = RCP[m_b] 2^-e_b``, in which branch A's CSI
is 17 times branch B's.

7.3 Normalization
-----------------

``g`` is 0 exactly when neither branch has signal, because the branch that
sets ``E`` has a weight of at least 137 and is not shifted. If ``g = 0``,
``xR = xI = 0`` and ``csi = 0``. Otherwise, with ``lz`` the leading zeros of ``g`` in 26 bits
and ``gn = g << lz``:

=================================================  ==========================
Step                                               Width
=================================================  ==========================
``t = gn[24:18]``                                  7 bits
``y0 = round(2^24 / (257 + 2 t))``                 16 bits, table of 128
``gq = gn[25:10]``                                 16 bits
``q = 2^32 - gq y0``                               33 bits
``y1 = (y0 (q >> 15)) >> 16``                      17 bits
``xR = sat_12(round_F(zR y1))``, ``F = 32 - lz``   12 bits
``xI = sat_12(round_F(zI y1))``                    12 bits
``csi = gn[25:18]``                                8 bits
=================================================  ==========================

``x = (xR, xI)`` is the equalized carrier with 512 per unit of the
transmitted constellation times 3/4, and ``csi 2^(19 - lz - E)`` is the
combined CSI.

8 Demapping and output
======================

8.1 Bit metrics
---------------

With ``u = 121`` for 16QAM and ``u = 59`` for 64QAM, the max-log metrics
are:

==========  ==================================================
Modulation  Metrics ``psi_0 .. psi_(B-1)``
==========  ==================================================
QPSK        ``xR``, ``xI``
16QAM       ``xR``, ``xI``, ``|xR| - 2u``, ``|xI| - 2u``
64QAM       ``xR``, ``xI``, ``|xR| - 4u``, ``|xI| - 4u``,
            ``||xR| - 4u| - 2u``, ``||xI| - 4u| - 2u``
==========  ==================================================

A positive metric favours bit 0. The bit order (``b0`` and ``b1`` the signs
of I and Q) and the Gray labels (outer levels carry bit 0 in the second and
third bits of each axis) follow this design's reading of the mapping of
ARIB STD-B31, section 3.6, which was not checked against the standard's
figures.

8.2 Scaling and saturation
--------------------------

With the layer's ``LLR_SHIFT`` and ``S = lz + E + LLR_SHIFT - 12``, each LLR
is

- 0 if ``psi = 0`` or ``csi = 0``;
- 15 if ``S <= 0`` and ``psi > 0``, -16 if ``S <= 0`` and ``psi < 0``;
- ``sat_5(round_S(psi csi))`` otherwise.

8.3 Output beat
---------------

One beat leaves for each ``DATA`` carrier of a symbol that emits LLRs
(section 3.4), in carrier order. ``m_llr_tuser`` is high on the first beat
of each symbol, whatever the carrier index of that beat. The beat packs:

=========  ============================================================
Bits       Contents
=========  ============================================================
4:0        LLR of bit 0
9:5        LLR of bit 1
14:10      LLR of bit 2 (0 for QPSK)
19:15      LLR of bit 3 (0 for QPSK)
24:20      LLR of bit 4 (0 for QPSK and 16QAM)
29:25      LLR of bit 5 (0 for QPSK and 16QAM)
31:30      layer (0 A, 1 B, 2 C)
33:32      modulation (0 QPSK, 1 16QAM, 2 64QAM)
37:34      segment number
39:38      pilot phase ``p`` of the symbol
=========  ============================================================

9 Pipeline and latency
======================

Carrier ``k`` sampled at the clock edge ``t`` leaves as an LLR beat
registered at edge ``t + 48``, for every mode, layer, modulation and value
of ``INTERP_TAPS`` (limit 52). The stages are fixed as below; a tap count
below 8 pads the look-ahead delay line, and no stage group lends cycles to
another.

=============================================  ======  ===========
Stage group                                    Cycles  Ends at
=============================================  ======  ===========
Input register, class and PRBS                 3       ``t + 3``
Interpolator look-ahead (``3 x 8 - 2``)        22      ``t + 25``
Interpolator filter                            4       ``t + 29``
CSI and ICI derating                           3       ``t + 32``
Maximal-ratio weights, products and sum        4       ``t + 36``
Normalization (one stage holds the result)     7       ``t + 43``
Demapper and output register                   5       ``t + 48``
=============================================  ======  ===========

At ``T = 8`` the last grid value of the window (11 carriers ahead) leaves
the PRBS stage at ``t + 25``, exactly when carrier ``k`` enters the filter.
Carriers are never closer than two cycles at any stage, because a beat
that follows a beat directly is a contract error and is dropped, so the
combiner and demapper compute two products on each multiplier per
carrier.

In functional mode only the valid bits of the input stages decide what
happens to a carrier. The data registers of the map stage and of stage 3,
and the class power, load on the valid of the stage before them only to
save power. Each of them loads from registers of the stage before, which
change only at an edge that takes a beat into that stage, and the valid of
that stage is high in the cycle after such an edge, so the new value is
loaded at the next edge in any case. A load in any other cycle would take
the value that the register already holds. The settings and symbol fields
that join a carrier at the map stage change only in a cycle in which a
first carrier is in the map stage, which is a valid cycle, and the
first-data flag keeps its value in a cycle without a carrier. The one
exception is a core reset, which clears the valid bits and the carrier
counters while the count stage may take a last beat. Until the first beat
after the reset has passed the map stage, no stage-3 data is used, because
stage 3 is valid only with ``carrier_accept``, which the reset clears and
which the symbol controller raises two cycles after it accepts a beat valid
on both branches, and the reset also clears the interpolator's arrival
logic. A count or map stage marked valid in more cycles than it holds beats
would therefore give the same LLR beats, class sums and register values.

10 Settings and status
======================

Settings are registers in the ``axil_clk`` domain (interface
specification, section on registers). The core copies them at each symbol
start into one of two shadow sets, chosen by the symbol's parity, and every
carrier carries that parity bit down the pipeline, so the last carriers of
a symbol and the first of the next each see their own settings. The
transform engine uses the shadow set of its snapshot symbol.

Status registers (phase, errors, taps, ``IR_CYCLES``, BIST) are written in
the ``clk`` domain with synchronous clears and read directly by the
register file, because the two clocks are related.

11 Clocks and test structure
============================

=====================  ===================  =========  =================
Clock                  Source               Period     Modes
=====================  ===================  =========  =================
``clk``                port ``clk``         8.333 ns   func
``axil_clk``           port ``axil_clk``    16.667 ns  func
``test_clk``           port ``test_clk``    10 ns      shift, capture
``shift_g0`` .. ``3``  group gates          40 ns      shift
=====================  ===================  =========  =================

``axil_clk`` is the core clock divided by two outside the block. Its rising
edges lie within 0.4 ns of every second rising edge of ``clk``, so the two
are timed as related clocks and the register file reaches the core without
synchronizers.

The flip-flops form four groups, each driven by its own clock root:

=====  ==============================================================
Group  Contents
=====  ==============================================================
0      branch A: carrier input, pilot extraction, interpolation, banks
       A0 to A3
1      branch B: the same for banks B0 to B3
2      transform engine and work banks W0 and W1
3      phase tracking, combiner, demapper, registers, BIST, resets
=====  ==============================================================

In functional mode each group root carries ``clk`` (the register file's
carries ``axil_clk``). With ``test_mode`` high every root carries
``test_clk`` through the group's clock gate: in shift (``scan_en`` high)
group ``g`` pulses on the test-clock edges with phase ``g`` of a 2-bit
counter, so each group shifts at 25 MHz and no two switch together; in
capture only the group selected by ``test_group`` pulses. The shift phase
counter runs on ``test_clk`` and is cleared by ``test_rst_n``.

Every register with an enable sits behind a clock gate (``sg13g2_slgcp_1``)
whose test enable is ``scan_en``. There are eight scan chains, two in each
group, stitched by location after placement.

12 Memory BIST
==============

A rising edge of the synchronized ``mbist_start`` requests a March C-
(``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0``) on all ten
macros at once through their BIST ports, with solid data backgrounds. The
march starts once 64 ``clk`` cycles have passed without an accepted
carrier and no symbol is in progress, so a symbol that starts earlier is
processed and postpones it, and symbols back to back postpone it for as
long as they last. A rising edge while a march runs is ignored. When the
march starts the phase logic enters ACQUIRE. During the march the datapath
drops every carrier, ``tuser`` included, so no symbol starts and
``SYMBOLS`` does not count. ``mbist_done`` rises when the march ends and
``mbist_fail`` shows whether any read differed, and both hold until the
next request or core reset.

The compare flags of a read reach the controller in the third cycle after
the read. For the march's last read (r0 of word 511 in the last element)
that is the cycle at whose end ``mbist_done`` is set, and ``mbist_fail`` is
set with it if that read or any earlier one differed.

The march makes one access a cycle, 5,120 in all, and holds the BIST enable
of every macro from its first access to its last. Every macro samples its
BIST pins at the rising edge of ``clk``, exactly as it samples its
functional pins, because ``A_BIST_CLK`` is tied to ``A_CLK`` (section
13.2). The word of a read therefore reaches the bank port's capture
register at the second rising edge after the read and is compared one
cycle later with the background that the element expects.

The transform engine is not stopped by a march. A march requested within
about 8,600 cycles of the last carrier of a snapshot symbol overlaps the
engine's work on that snapshot. The engine then keeps its schedule, so
``IR_CYCLES`` is unchanged, but its writes to the work banks are lost while
the march runs, and each of its reads returns the word of the latest read
that the bank made in or before the cycle of the engine's read, which is a
read of the march once the first element is over. The re-acquisition
discards the result, while ``TAPS_A`` and ``TAPS_B`` show it until the
next snapshot completes or the core reset clears them.

When such a march starts at least 512 cycles (its first element) before
the first read of pass 4, every word that pass 4 receives comes from the
march, as the data of one of its reads or as the background it leaves
behind, so the result depends only on the cycle at which the march starts
and on the settings of the snapshot symbol. Because branch B reads five
cycles after branch A (section 6.4), ``TAPS_B`` then equals the ``TAPS_A``
of the same snapshot with the march started five cycles earlier.

13 Memories and derived sizes
=============================

13.1 Pilot and work banks
-------------------------

The block holds eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` pilot banks and
two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` work banks. Each sits behind a bank
port whose capture register takes ``A_DOUT`` with no logic between. The
clock-to-``A_DOUT`` times below were read from the kit's Liberty tables at
a clock slew of 0.1 to 0.3 ns and a load of 5 to 20 fF, which covers the
capture register beside the macro and its wire.

=======  ==========================  ==========================
Corner   512x32 clock to DOUT (ns)   512x64 clock to DOUT (ns)
=======  ==========================  ==========================
slow     6.32 to 6.51                6.35 to 6.54
typical  3.78 to 3.91                3.80 to 3.93
fast     2.33 to 2.42                2.34 to 2.43
=======  ==========================  ==========================

At the slow corner the read path leaves 8.333 - 0.25 - 1.05 x 6.54 =
1.22 ns for the wire to the capture register and its setup, before the
lead of the macro clock (section 13.3) is added.

13.2 Macro inputs
-----------------

The setup and hold times of the macro inputs were read from the same
tables. Each figure below is the worst over both macros, rising and falling
data, a data slew of 0.1 to 0.3 ns and a clock slew of 0.1 to 0.3 ns. The
BIST pins have exactly the figures of their functional counterparts
(``A_BIST_ADDR`` those of ``A_ADDR``, and so on), and ``A_BIST_CLK`` is
tied to ``A_CLK``. ``A_BM`` of the pilot banks and ``A_BIST_BM`` of every
bank are tied high, so only the work banks' ``A_BM`` is timed.

===============  ==========  ==========  ==========  ==========  ==========  ==========
Pin              Setup slow  Hold slow   Setup typ   Hold typ    Setup fast  Hold fast
===============  ==========  ==========  ==========  ==========  ==========  ==========
``A_ADDR``       -0.42       1.02        -0.16       0.69        -0.03       0.50
``A_DIN``        -0.51       1.04        -0.18       0.62        -0.02       0.39
``A_BM``         -0.51       1.04        -0.18       0.62        -0.02       0.39
``A_MEN``        0.62        0.56        0.46        0.42        0.36        0.33
``A_WEN``        0.61        0.55        0.46        0.42        0.36        0.33
``A_REN``        0.30        0.59        0.26        0.44        0.24        0.34
===============  ==========  ==========  ==========  ==========  ==========  ==========

The registers that drive these pins and capture ``A_DOUT`` are scan
flip-flops (``sg13g2_sdfrbpq_1``), whose figures at the same slews and loads
are below (ns).

=======  ============  =======  =======
Corner   CLK to Q      D setup  D hold
=======  ============  =======  =======
slow     0.34 to 0.50  0.41     -0.18
typical  0.22 to 0.33  0.27     -0.11
fast     0.16 to 0.23  0.18     -0.06
=======  ============  =======  =======

Setup at the macro is short, but address and data must be held for
1.04 ns after the macro's clock edge at the slow corner, three times the
clock-to-Q delay of the flip-flop that drives them.

13.3 Macro clock lead
---------------------

The clock pin of every macro leads the registers' mean clock arrival by a
lead ``L``. The lead helps the read path and the hold of the macro inputs,
and it takes as much from the setup of the macro inputs and from the hold
of the capture register. The bounds below use sections 13.1 and 13.2, the
uncertainties of 0.25 ns (setup) and 0.05 ns (hold) and the 5% derates on
data paths. They also rest on the clock trees of run F11 (section 14.1):

- The macro and register branches part at the group mux. The derates on
  the parted branches cost 0.10 ns at the slow corner and 0.04 ns at the
  fast corner.
- A register arrives up to 0.39 ns before and 0.35 ns after the mean at
  the slow corner, and up to 0.15 ns before and 0.13 ns after it at the
  fast corner.
- The lead is clock tree delay, so at the fast corner it is 0.38 times the
  lead at the slow corner (0.40 against 1.06 ns in run F11).
- The capture register lies within 0.2 ns of wire of ``A_DOUT``, and the
  shortest input path is a flip-flop that drives the macro pin directly.

The table below gives each bound at its corner and as a lead at the slow
corner.

=====  ============================  ================  ================
Bound  Path                          L at corner (ns)  L at slow (ns)
=====  ============================  ================  ================
lower  read path setup, slow         -0.11             -0.11
lower  input hold, slow              1.26              1.26
lower  input hold, fast              0.59              1.55
upper  read path hold, slow          5.68              5.68
upper  read path hold, fast          2.06              5.41
=====  ============================  ================  ================

The window is 1.55 to 5.41 ns at the slow corner, set by the input hold at
the fast corner. The hub of section 14.1 gives the macros their clock from
the group mux through one or two trunk repeaters, the earliest clock that
the structure offers, and in run F11 they lead by 0.95 to 1.20 ns at the
slow corner, below the window. The shortfall is met by hold buffers on the
macro inputs, and hold is met in every mode. A lead inside the window
needs the macro clocks taken ahead of the hub, from a copy of each group
mux near the banks, which is not built. ``make sram-timing`` reproduces
every figure of sections 13.1 to 13.3 from the kit's Liberty tables and
these assumptions.

13.4 Cells by unit
------------------

The frozen RTL, synthesized with ``INTERP_TAPS`` = 4 (``make synth``), has
63,831 standard cells and the ten macros (937,964 um2), 63,841 cells in
all. The table below counts the standard cells by unit, with areas from the
kit's Liberty, and its last column counts every flip-flop at the area of
its scan twin, as it is placed. A cell that synthesis named after an RTL
register carries its unit in its name, a register that drives a unit's
output port (and so takes the name of the top-level net) belongs to the
unit that drives that net, and every other cell is counted with the unit of
the registers, macros or outputs that it feeds through the fewest cells,
the majority deciding among equals. ``make cell-table`` prints the table.

======================  ==========  =======  =======  =============  ==========  ==========  =============
Unit                    Flip-flops    Logic    Cells  Flip-flop um2   Logic um2    Area um2  With scan um2
======================  ==========  =======  =======  =============  ==========  ==========  =============
u_combiner                     919   13,071   13,990         45,021     124,405     169,426        182,766
u_transform                  1,127   11,703   12,830         55,210     104,748     159,958        176,317
u_interp_a                   1,540    7,650    9,190         75,443      69,769     145,212        167,565
u_interp_b                   1,260    7,343    8,603         61,726      66,846     128,572        146,861
u_symbol_ctrl                  795    2,415    3,210         38,946      20,988      59,934         71,473
u_pilot_b                      275    2,430    2,705         13,472      23,335      36,807         40,799
u_pilot_a                      275    2,363    2,638         13,472      22,887      36,359         40,351
u_carrier_a                    317    1,880    2,197         15,529      18,035      33,564         38,166
u_carrier_b                    293    1,705    1,998         14,354      16,513      30,866         35,119
u_demapper                     230    2,116    2,346         11,267      19,167      30,435         33,773
u_bank_port_w0, w1             284    1,401    1,685         13,913      11,736      25,649         29,771
u_regs                         348      389      737         17,048       3,406      20,454         25,505
u_bank_port_a0 to a3           144      645      789          7,054       5,015      12,070         14,160
u_bank_port_b0 to b3           140      575      715          6,858       4,473      11,331         13,363
u_mbist                         28      121      149          1,372       1,032       2,404          2,810
u_clock_reset                    8       34       42            392         410         802            918
top level                        0        7        7              0          60          60             60
Total                        7,983   55,848   63,831        391,078     512,825     903,903      1,019,778
======================  ==========  =======  =======  =============  ==========  ==========  =============

The block's target is about 33,000 placed instances. The synthesized
netlist alone has 63,831 standard cells, 1.93 times the target, and
placement adds repair buffers and tie cells to them (run F1, on the RTL
before the freeze, placed 73,015 instances). No unit is padded, and none
was cut to approach the target. Most of the difference lies in the
arithmetic units. The two interpolators, the combiner and the transform
engine hold 44,613 cells, 70% of the total, and the 7,983 flip-flops take
43% of the cell area.

13.5 Die size
-------------

The outline is fixed at RTL freeze from the frozen netlist and does not
follow later syntheses. Synthesized at the freeze, the block has 63,841
cells with 903,903 um2 of cell area. The flip-flops are replaced by their
scan twins after the floorplan, so the core is sized with every flip-flop
at its twin's area, which gives 1,019,927 um2. The ten macros add
937,964 um2. The outline follows from these figures as the table shows.

===============================  =============================
Quantity                         Value
===============================  =============================
Starting utilization             54%
Core area needed                 3,625,724 um2
Aspect ratio (west to east)      1.6 to 1
Core                             2,408.64 x 1,504.44 um
Core in sites and rows           5,018 sites x 398 rows
Margin west and east             10.08 um (21 sites)
Margin south and north           11.34 um (3 rows)
Die                              2,428.80 x 1,527.12 um
Die area                         3,709,069 um2
Die area limit                   3,725,000 um2
===============================  =============================

The margins are whole sites and rows, so the core stays on the placement
grid. Run P1 (``runs/``) placed 1,014,382 um2 of cells on the earlier RTL,
which agrees with the scan-sized area within 1%.

14 Clock trees and test timing
==============================

14.1 Trees
----------

Every clock of the block enters through one structure. The four group
muxes and the four group gates stand together at the clock hub at
(1,214, 765) um, near the die centre on the line of the ``clk`` pin, the
muxes in a row at a 12 um pitch and each gate two rows below its mux. The
hub cells are placed before the trees and held there. Each group's tree
starts at its mux output, so it carries ``clk`` in functional mode and the
group's gated ``test_clk`` in both test modes. The register file's tree
starts at its own mux on ``axil_clk``, which stands by the register file.

The trunks are sized below. A trunk runs straight from a ``sg13g2_buf_16``
at its start to the centre of its loads, with ``sg13g2_buf_16`` repeaters
evenly spaced at most 600 um apart, about 0.16 ns a stage at the slow
corner.

======================================  ==========  =========
Trunk                                   Length      Repeaters
======================================  ==========  =========
``clk`` pin to the group muxes          1,204 um    2
``test_clk`` pin to the group gates     1,380 um    2
group 3 gate to the axil_clk mux        1,480 um    2
group mux to a pair of macros           700 to      1 or 2
                                        1,560 um
======================================  ==========  =========

The ``test_clk`` root at its pin also drives the shift phase counter and
the test reset synchronizer. ``axil_clk`` gets one ``sg13g2_buf_16`` at its
pin.

Every register hangs below a leaf buffer (``sg13g2_buf_2``), and every leaf
buffer below a region driver. A gated register's region driver is a copy
of its own clock gate, on the same clock, enable and test enable nets, and
a free register's is a ``sg13g2_buf_1``, which is about 40 ps faster than
the gate at the same load. A driver's registers are split in halves along
the longer side until each leaf has at most eight registers and 50 fF of
load, counted as 2.75 fF a clock pin and 0.16 fF/um over one and a half
times the half perimeter. The leaves are then split the same way into
regions of at most eight leaves and 30 fF, counted as 2.45 fF a leaf
buffer and the wire between the leaves' centres. A leaf buffer gives about
0.16 ns of slew at the slow corner (about 110 ps at typical against the
150 ps limit), and a region driver about 0.2 ns on a net that reaches no
register. The leaf buffers of a gated region clock only while its gate is
open, which is about a tenth of the workload, so most of the network below
the trees is quiet. Run F11 placed 484 gate copies, 375 region
buffers and 1,746 leaf buffers.

The tool's tree builder then builds one tree on each group mux output and
on the register file's mux output, with the region drivers and the macros
as sinks: clusters of at most eight sinks within 100 um, ``sg13g2_buf_4``
and ``sg13g2_buf_8`` at most 300 um apart. The leaf buffer and the region
buffer are kept out of its buffer list, since the builder skips a net that
already holds a buffer of that list. No net is split and no branch is
padded afterwards. Each group spans the die, so its tree takes four binary
levels and a cluster level of 0.15 to 0.2 ns at the slow corner, plus the
mux, which drives the macro branches and the wire to the tree's root. The
expected mean register insertion is 0.54 ns to the muxes, 0.4 to 0.55 ns
in the mux, 1.0 to 1.2 ns in the tree, 0.2 ns in the region driver and
0.22 ns in the leaf buffer, 2.4 to 2.7 ns in all. This misses the 2.2 ns
goal of release 1.1, and the region level adds 0.16 ns of insertion and
0.13 ns of spread to the leaf drivers of run F8 for about 9 mW less clock
power (runs R1 to R6).

The tree builder balances the macros against the registers. Each pair of
macros within 400 um is then taken off its tree and given a branch of its
own from its group's mux output, a ``sg13g2_buf_16`` at the hub and trunk
repeaters, which is the earliest clock the hub offers, and the tree
buffers left without loads are removed. The BIST clock pin is tied to the
clock pin and moves with it.

The gate copies' test enables hang on ``scan_en``, whose tree is built
again over all its sinks once the copies stand (section 16.2).

The figures of run F11 in functional mode are below (``make clock-skew``
on the final database). Release 1.1 aims at a mean of at most 2.2 ns and a
spread of at most 0.35 ns within a group and 0.5 ns over all registers at
the slow corner.

=================  ==========  =========  =========  ==========
Sinks              Corner      Mean (ns)  Min (ns)   Max (ns)
=================  ==========  =========  =========  ==========
all registers      slow        2.511      2.126      2.857
group 0            slow        2.585      2.289      2.857
group 1            slow        2.451      2.153      2.615
group 2            slow        2.567      2.318      2.705
group 3            slow        2.450      2.126      2.657
macros             slow        1.453      1.310      1.557
all registers      fast        1.019      0.871      1.146
macros             fast        0.616      0.559      0.670
=================  ==========  =========  =========  ==========

The spread over all registers is 0.73 ns and within the groups 0.39 to
0.57 ns. The region and leaf stages each vary by about 0.17 ns with their
loads, a region with one leaf arrives about 0.1 ns early, and a free
register's ``sg13g2_buf_1`` is about 50 ps faster than a gate copy with
the same leaves. The ``axil_clk`` registers arrive at 0.93 to 1.07 ns at
the slow corner.

14.2 Scan port timing
---------------------

Chains ``2g`` and ``2g + 1`` lie in group ``g``, so the tester drives and
strobes them at that group's pulse. In shift, their port budgets count from
the mean clock arrival of the generated clock ``shift_g<g>``, not from the
raw test clock, which arrives about 3 ns earlier than the group trees. In
capture each group gate carries a copy of ``test_clk`` (``capture_g0`` to
``capture_g3``). Only the selected group pulses in a capture cycle, so a
path between two groups never launches and captures on one edge, and its
hold check is cut while its setup stays checked at 10 ns.

``test_rst_n`` is held high through every pattern, so the test reset
synchronizer does not change while the groups shift or capture. Its hold
race with the group trees is cut in both test modes, and its setup stays
checked.

``scan_en`` falls in the test clock period before the capture pulse and
rises in the period after it, so it changes in every pattern. Shift and
capture both time it with the 4 ns budget of the scan ports, an input delay
of 0 to 4 ns, with no exception and no idle test clock cycle. The budget
counts from the mean clock arrival at the registers of ``test_clk`` itself,
the shift phase counter and the test reset synchronizer by the pin (0.17
ns at the slow corner), and not from a group's, because ``scan_en``
reaches all four groups and also the group gates, which the raw test clock
clocks. Each change must reach every test enable before the next edge and
must not reach a group's flops before the clock of its own edge does
(section 16.2).

15 Power grid
=============

Each rail enters through the five TopMetal1 pins under the chip's taps. At
257 mW, the peak estimated at placement with default activity, each rail
carries 238 mA at 1.08 V, about 48 mA per tap. The east third of the die
draws nearly half of it, 400 to 600 um from the nearest taps. The 2% limit
at 1.25 times the peak leaves 1.6% at the peak, and the grid is sized for
1.4% (15 mV).

The grid is built from the layers below.

==================  ============================  ===============  ===============
Layer               Straps per net                Pitch            Role
==================  ============================  ===============  ===============
TopMetal1 trunk     80 um under each tap, edge    at each tap      tap to die
                    to edge, as three 24 um
                    straps with 4 um slits
TopMetal1 column    10 um, north to south         50.53 um         north to south
Metal5              6 um, east to west            30.24 um         east to west
Metal4              1 um, north to south          12.63 um         Metal5 to rails
Metal1 rails        0.44 um                       row pitch        cells
==================  ============================  ===============  ===============

The kit allows TopMetal1 no wider than 30 um without a slit (rule
Slt.c.TM1 of its extra rules), so each rail's trunk is drawn as three
parallel straps of 24 um with 4 um between them, which hold the trunk's
80 um and the tap pin within one strap. A slit, like the 4 um gap between
a tap's two rails, is narrower than a TopMetal1 wire with its spacing on
both sides, yet the router counts tracks in it, so each of the 25 gaps
carries a TopMetal1 routing obstruction from die edge to die edge.

Metal5 sets most of the remaining drop, because it carries the current east
and west away from the tap columns. The Metal4 pitch matters as much,
because each Metal4 crossing is where Metal5 meets the rails. With Metal4
only under the TopMetal1 columns, 101 um apart, the rails carried the
current sideways and the drop reached 12%. The SRAMs' upright Metal4 supply
pins are crossed by 4 um Metal5 straps at a 20 um pitch that meet
TopMetal1 above. Fed only at the ten tap pins, with the kit's resistances,
the placed design drops 13.5 mV (1.25%) on VDD and 11.5 mV (1.06%) on VSS
at 257 mW (estimate, placement parasitics and default activity). On the
routed block of run F1, sign-off measured 93.8 mW in the burst window of
the workload and a drop of 2.2 mV (0.18%), and the shift case, scaled to
1.25 times that burst peak (117.3 mW), drops 2.6 mV (0.24%).

16 Placement and repair
=======================

16.1 Placement
--------------

Global placement is timing driven at a target density of 0.78. The cells
fill about 62% of the free core, so at release 1.2's 0.68 the placer
spread them over all of it. Trial Q9 at 0.78 routed 4.1% less wire (5.30
against 5.53 m at global route) with no overflow and 31.7% of the routing
resources in use, for less switching power and fewer repair buffers. At
0.85 (run F15) the routed block held 2,622 um2 less cell area than run
F14's before the ECO, but only +0.040 ns of setup, so 0.78 is kept. The
timing-driven passes of global placement repair against the flow's slew
limit of section 16.3 and keep their buffers. Made virtual, with repair
only on the finished placement, they left 2,100 more cells (trial Q1).

16.2 Tie cells and test nets
----------------------------

Every constant and every flop without a reset hangs on a tie cell, and the
kit's fanout limit of eight binds its net. The loads of each tie net are
split in halves along the longer side of their box, at a multiple of
eight, until each group holds eight, and each group gets a tie cell at its
centre. This needs the fewest tie cells and keeps each group local.

``test_mode`` is held by case analysis in every mode, so its net never
switches in a timed path and needs only meet Liberty's limits at sign-off.
``scan_en`` is held low in functional mode only. It changes in every
pattern, and shift and capture time each change (section 14.2) into the
test enable (``SCE``) of every scan flop and clock gate, the group gate
select and the shift phase enable.

The tree of ``scan_en`` serves the test enables, 8,085 at placement and
8,577 once the clock gate copies stand. They are split into groups of eight
by location, with a ``sg13g2_buf_1`` at each group and a ``sg13g2_buf_4`` at
each level above, until the port drives eight loads at most, against the
1,749 buffers in 20 levels that fanout repair left in run B1. The six
inputs of the group gate logic stay on the port, so the tree takes four
levels and 1,156 buffers at placement and five levels and 1,229 buffers
once the copies stand. The tree is taken apart and built again after the
clock gate copies, before any parasitic estimate, because an insertion on
a timed netlist costs about a second.

Hold sets the delay between the port and the tree. ``scan_en`` may change
right after the ``test_clk`` edge that pulses a group, and that group's
clock reaches its flops through the test clock trunk, the group gate and
mux, the group tree and the region and leaf drivers, 2.8 to 3.0 ns after
the pin on average at the slow corner and 1.2 to 1.3 ns at the fast one.
With the tree alone, hold at the test enables fails by up to 0.97 ns at
the slow corner and 0.46 ns at the fast one. On the same placement, hold
repair alone fixed this with 38 cells in the upper levels of the tree (26
``sg13g2_dlygate4sd3_1`` and 12 ``sg13g2_buf_16``), which also delayed the
group gate logic and left its setup with 0.20 ns at the slow corner.
Instead, four ``sg13g2_dlygate4sd3_1`` stand between the port and the
tree's top, about 0.6 ns each at the slow corner and 0.25 ns at the fast
one. Three would leave about 0.45 ns of hold at the fast corner, but the
hold repair session, which loads both corners, times the group clocks with
the slow corner's test clock trunk up to the group gates, 0.54 ns late at
the fast corner, and would add the fourth itself. The group gate logic is
clocked by the test clock at the hub, about 0.7 ns after the pin at the
slow corner, so its setup has less room, and it gets one delay cell of its
own.

The worst ``scan_en`` paths of run F20 (``make check-scan-enable`` on the
antenna stage's database with its extraction) are given below in ns. Shift and
capture give the same figures, and hold repair added no buffer in either
mode.

===================  ======  ==========  =========  ==========  =========
Endpoint             Pins    Setup,      Hold,      Setup,      Hold,
                             slow        slow       fast        fast
===================  ======  ==========  =========  ==========  =========
Scan flop ``SCE``    8,095   0.866       1.703      3.956       0.621
Clock gate ``SCE``   581     1.368       2.127      4.130       0.770
Group gate ``GATE``  4       3.420       1.364      4.917       0.442
Shift phase ``D``    2       3.869       1.183      5.034       0.422
===================  ======  ==========  =========  ==========  =========

The slew of the tree counts in these paths, which keep at least 0.42 ns,
so the tree keeps the test net limit of section 16.3.

16.3 Design repair
------------------

Design repair runs after placement, after the tree and at global route.
Each round repairs every net that switches in some mode to the flow's slew
limit, once with the holds of each mode (``func``, ``capture``, ``shift``),
because repair skips a net that the holds make constant. At global route,
each mode then repairs the pins whose Liberty limit lies below the flow's,
with a margin of their own. Last, with the holds lifted, the ``scan_en`` and
``test_mode`` trees are repaired to their own limit. The values are
derived below from run B1, release 1.2's flow on this RTL, by
``make repair-nets``, which times every net on placement estimates and on
the routed extraction.

==================  ===============  ===========================================
Setting             Value            Derivation
==================  ===============  ===========================================
Flow slew limit     1.0 ns           at most 1.52 times the estimate on nets over
                                     100 um after extraction, so 0.9 ns stays
                                     under 1.4 ns, inside Liberty's 2.5074 ns
Slew margin         10%              extracted over estimated slew at most 1.08
                                     on nine nets in ten
SRAM input margin   40% at global    their Liberty limit of 0.6 ns is sign-off's,
                    route            and trial Q8's extraction read 1.67 times
                                     the target of repair at global route there
Capacitance margin  20%, 40% at      the 99th percentile of extracted over
                    global route     estimated capacitance is 1.21 on nets up
                                     to 100 um and 1.53 on nets of 100 to 500 um
Test net limit      1.6 ns           2.5074 ns over the ratio of 1.52
Wire length rule    none             the slew limit covers long wires
==================  ===============  ===========================================

Release 1.2 repaired to 0.75 ns with a 20% margin and buffered every wire
over 500 um, which put 3,610 buffers (51,090 um2, 4.0 mW) on nets of eight
sinks or fewer in run B1. Setup repair follows each round and fixes the
paths that a slower slew makes critical. Power recovery by downsizing
(``repair_timing -recover_power``) was tried after the tree and at global
route (trial Q4). It gave back 4,500 um2 but swapped repair buffers for
delay cells, whose slews reached 1.4 ns, and left setup at -0.217 ns on the
routed block, so it is not used.

16.4 Antenna diodes
-------------------

The router's antenna repair works by the technology LEF's rules: three
rounds at global route and up to two after detailed routing and after
the ECO, each with a ratio margin of 30%. It knows an SRAM only as its LEF
states it, and the gates and wire inside a macro appear only in its
layout. A net into an SRAM input, or from an SRAM output into a gate, can
so break the rule in the GDS, and a new route moves such a fault to
another net. Every SRAM input and every gate input that an SRAM output
drives therefore has a ``sg13g2_antennanp`` of its own, named after the
pin and placed beside it: after the repairs at global route, which would
count the diodes as fanout, and again in the ECO for a gate that its
repairs put behind an SRAM output. The ten SRAMs have 1,816 connected
inputs and drive 384 gate inputs, so 2,200 diodes (11,975 um2) are placed
(run F20), on average 41 um from their pins across the macro halo (probe
P19's placement).

``make antenna-gds`` measures the streamed GDS with the kit's antenna deck
made stricter: at each metal layer a gate's metal counts unless a driver
or diode joins the gate through that layer or a lower one, where the kit's
deck counts any driver or diode on the net. Every marker fails it.

The antenna stage, after the ECO, runs the same measurement on the ECO's
database. It gives each input of every cell whose gate the deck marks a
diode beside the pin, routes only those nets again and extracts the block
anew; without a marker the ECO's database passes on. In run F20 the
router's repair added 139 diodes at global route and 50 after detailed
routing, and the antenna stage marked one cell, the hold buffer
``hold27426`` at a ratio of 202.9 from Metal4 up, and added one diode;
``make antenna-gds`` then found no marker on the final GDS.
