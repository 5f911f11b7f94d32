====================================================
Run P2: registers at the macro inputs, placement A/B
====================================================

Run F1's worst setup paths ran from the transform engine in the centre to
``u_bank_port_w0.c2_wdata`` and ``u_bank_port_w1.c2_wdata``, the work
banks' write data registers, which the placer had put next to the banks'
pins on the north and south edges. The paths carried about 25 levels of
logic and crossed the die on their last nets.

Run P2 placed the frozen RTL twice from the same power grid database, with
the same settings except one. In variant A, global placement was followed
by a pass that found every register within three levels of logic of a
macro input, moved each one that stood over 400 um from the mean of the
registers launching its data to that mean, held it there and placed the
rest again incrementally. It moved 145 of 296 such registers (both work
banks' 128 ``c2_wdata`` bits, their request, write enable and some address
bits, by 770 to 1,070 um). Variant B left them where the placer put them.

=======================  =================  ==================
Point (func, slow)       A: moved           B: not moved
=======================  =================  ==================
global placement         -1.833 ns          -0.872 ns
stitch, before repair    -1.869 ns          -0.917 ns
placement, after repair  -0.780 ns          -0.780 ns
worst ``c2_wdata``       -0.05 ns           better than +0.06 ns
=======================  =================  ==================

The write data register takes its data from three places, the transform
result in the centre, the pilot banks' read registers in the west corners
(copies) and its own output, so no single location shortens all of them.
With the register moved, the last mux gates stayed between the sources and
the long wire moved in front of the register's D pin without gain. The
pass was taken out again. Both variants showed the same worst path after
repair, a string of 36 ``rebuffer`` cells that setup repair had left on a
path into ``u_transform.state[0]``, so chained rebuffer cells are now
removed after every setup repair, as after the clock tree.
