==============================
Bareilly-CEQ integration notes
==============================

1 Placement in the chip
=======================

Bareilly-CEQ is a flat hard block. Carriers enter on its west edge from the
two-branch FFT, LLRs leave on its east edge toward the time deinterleaver,
the AXI4-Lite port is on the north edge and the test pins are on the south
edge. The block uses Metal1 to TopMetal1; TopMetal2 belongs to the chip.

2 Requirements on the chip
==========================

The chip must meet the conditions below, because the block's timing and
power analysis assume them.

.. list-table:: Conditions on the chip
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Condition
   * - ``axil_clk``
     - Divided by two from ``clk``. Each rising edge lies within 0.4 ns of
       every second rising edge of ``clk`` at the block's pins, either way.
   * - ``test_clk``
     - 100 MHz, asynchronous to both functional clocks, used only with
       ``test_mode`` high.
   * - ``test_mode``, ``test_group``
     - Static during a test pattern.
   * - Resets
     - Held for at least the minimum lengths of the interface
       specification, section 5, with their clocks running.
   * - Supplies
     - Each rail is fed through five TopMetal2 taps of 20 x 20 um: three
       over the north edge at 1/6, 1/2 and 5/6 of the width and two over
       the south edge at 1/4 and 3/4, VDD west of VSS. The block's supply
       pins are TopMetal1 shapes under those taps only.
   * - IR drop
     - The block holds its static drop within 2% per rail at 1.25 times its
       peak power, measured from the taps. The chip's own drop to the taps
       comes on top.

3 Deinterleaver interface
=========================

The deinterleaver's addressing assumes fixed latency. Every LLR beat leaves
exactly 48 ``clk`` cycles after its carrier entered, and ``m_llr_tuser`` is
high on the first data-carrier beat of each symbol, whatever its carrier
index; in symbols whose carrier 0 is a scattered pilot that beat is carrier
1 or later. The deinterleaver must take the symbol start from that beat, or
as 48 cycles after the input symbol start, and this reading must be agreed
with its owner.

4 Hand-off views
================

The views handed to the chip are built in ``build/final`` and
``build/scan`` by ``make gds views scan-map`` and are listed below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - ``bareilly_ceq.gds``, the routed and filled block, with the SRAM
       macros as the kit's cells
   * - LEF
     - ``bareilly_ceq.lef``, the block's abstract, pins and obstructions on
       Metal1 to TopMetal1
   * - Liberty
     - ``bareilly_ceq_<corner>.lib`` in functional mode at the slow,
       typical and fast corners, each written in a session with that corner
       alone
   * - Netlist
     - ``bareilly_ceq.v``, the final Verilog netlist without fill cells
   * - SPEF
     - ``bareilly_ceq_<corner>.spef`` at the slow, typical and fast
       corners, from the platform's single extraction model
   * - SDC
     - ``bareilly_ceq_func_<corner>.sdc`` at each corner and the shift
       and capture constraints at the slow corner, as read on the final
       database
   * - Shift-group map
     - ``shift_group_map.csv``, each scan flip-flop with its group, chain
       and position, and the group pulse order
