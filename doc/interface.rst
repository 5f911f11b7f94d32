====================================
Bareilly-CEQ interface specification
====================================

1 Ports
=======

All ports are scalars or packed vectors. Inputs are sampled on the rising
edge of the clock given in the table, and outputs change after it.

1.1 Port list
-------------

The block has the ports below, grouped by interface and by the die edge
that they are placed on.

=========================  =====  =====  ==========  =====  ==========================================
Port                       Dir    Width  Clock       Edge   Function
=========================  =====  =====  ==========  =====  ==========================================
``clk``                    in     1      --          west   core clock, 120 MHz
``rst_n``                  in     1      async       west   core reset, active low
``s_carrier_a_tvalid``     in     1      ``clk``     west   branch A carrier valid
``s_carrier_a_tdata``      in     24     ``clk``     west   branch A carrier, I in 11:0, Q in 23:12
``s_carrier_a_tuser``      in     1      ``clk``     west   branch A first carrier of a symbol
``s_carrier_b_tvalid``     in     1      ``clk``     west   branch B carrier valid
``s_carrier_b_tdata``      in     24     ``clk``     west   branch B carrier, I in 11:0, Q in 23:12
``s_carrier_b_tuser``      in     1      ``clk``     west   branch B first carrier of a symbol
``m_llr_tvalid``           out    1      ``clk``     east   LLR beat valid
``m_llr_tdata``            out    40     ``clk``     east   LLR beat (specification, section 8.3)
``m_llr_tuser``            out    1      ``clk``     east   first LLR beat of a symbol
``axil_clk``               in     1      --          north  register clock, 60 MHz, ``clk`` divided by 2
``axil_rst_n``             in     1      async       north  register reset, active low
``s_axil_awvalid``         in     1      ``axil``    north  write address valid
``s_axil_awready``         out    1      ``axil``    north  write address ready
``s_axil_awaddr``          in     12     ``axil``    north  write byte address
``s_axil_awprot``          in     3      ``axil``    north  not used
``s_axil_wvalid``          in     1      ``axil``    north  write data valid
``s_axil_wready``          out    1      ``axil``    north  write data ready
``s_axil_wdata``           in     32     ``axil``    north  write data
``s_axil_wstrb``           in     4      ``axil``    north  write byte strobes
``s_axil_bvalid``          out    1      ``axil``    north  write response valid
``s_axil_bready``          in     1      ``axil``    north  write response ready
``s_axil_bresp``           out    2      ``axil``    north  write response, always OKAY
``s_axil_arvalid``         in     1      ``axil``    north  read address valid
``s_axil_arready``         out    1      ``axil``    north  read address ready
``s_axil_araddr``          in     12     ``axil``    north  read byte address
``s_axil_arprot``          in     3      ``axil``    north  not used
``s_axil_rvalid``          out    1      ``axil``    north  read data valid
``s_axil_rready``          in     1      ``axil``    north  read data ready
``s_axil_rdata``           out    32     ``axil``    north  read data
``s_axil_rresp``           out    2      ``axil``    north  read response, always OKAY
``test_clk``               in     1      --          south  test clock, 100 MHz
``test_rst_n``             in     1      async       south  test reset, active low
``test_mode``              in     1      static      south  test mode
``test_group``             in     2      static      south  capture group
``scan_en``                in     1      ``test``    south  scan shift enable
``scan_in``                in     8      ``test``    south  scan chain inputs
``scan_out``               out    8      ``test``    south  scan chain outputs
``mbist_start``            in     1      async       south  memory BIST request, rising edge
``mbist_done``             out    1      ``clk``     south  memory BIST finished
``mbist_fail``             out    1      ``clk``     south  memory BIST found a fault
=========================  =====  =====  ==========  =====  ==========================================

2 Carrier streams
=================

2.1 Normal operation
--------------------

Both carrier streams are AXI4-Stream without ``tready``. During a burst,
both branches are valid together on every second cycle, and ``tuser`` is
high on both for the first carrier of a symbol. A symbol holds exactly
``Nc`` carriers of the applied mode. Between bursts both ``tvalid`` are
low for any number of cycles, and a new symbol can start two cycles after
the last carrier of the previous one (symbols back to back).

2.2 Contract errors
-------------------

The block checks the contract and sets the sticky bit
``STATUS.CONTRACT_ERROR`` on any of the following:

==================================  ===========================================
Error                               Seen when
==================================  ===========================================
Branches out of step                ``tvalid`` or, on a valid beat, ``tuser``
                                    differs between the branches
Too fast                            a valid beat follows a valid beat directly
Gap inside a symbol                 a symbol's next carrier does not arrive
                                    two cycles after the previous one
Short symbol                        ``tuser`` arrives before the symbol's
                                    carrier ``Nc - 1``
Long symbol                         a valid beat without ``tuser`` follows
                                    carrier ``Nc - 1``
==================================  ===========================================

After an error the symbol in progress is abandoned. LLR beats registered
at the output up to the edge that samples the offending input (or the slot
where a beat was due) leave, and they are correct, because their carriers'
look-ahead windows end before the error. Beats of the next two edges may
be cut, and no later beat leaves. When the error abandons a
symbol after its carrier ``Nc - 25``, whether that symbol's close acts (its
``PHASE_LOST`` and lock decision) is not specified. Carriers are dropped
until the next ``tuser``, and the phase logic enters ACQUIRE with an empty
history. A short symbol's early ``tuser`` starts the next symbol. The
carrier index saturates at ``Nc - 1``, so no bank is addressed beyond word
468.

A valid beat without ``tuser`` is a long-symbol error only after a
symbol's last carrier. After a reset, a march, a ``MODE`` 0 symbol or an
error, such a beat is dropped without an error. Out-of-step and too-fast
beats are errors in every state except during a march, when nothing is
checked.

3 LLR stream
============

``m_llr_*`` is AXI4-Stream without ``tready``. One beat leaves for every
data carrier of an emitting symbol, 48 ``clk`` cycles after the carrier was
sampled at the input. ``m_llr_tvalid`` is low in every other cycle, for
pilot, TMCC and AC carriers, and for symbols that emit no LLRs.
``m_llr_tuser`` is high only together with ``m_llr_tvalid``, on the first
data-carrier beat of each symbol, whatever its carrier index. A receiver
that needs the time of carrier 0 takes it as 48 cycles after the input
symbol start, or from the beat's carrier order. ``m_llr_tdata`` is 0 when
``m_llr_tvalid`` is low.

4 Register interface
====================

4.1 AXI4-Lite
-------------

The slave accepts one write and one read at a time. A write completes when
both address and data have been taken, in either order, and its response
is always OKAY. A read returns OKAY with the register's value, or 0 for an
unmapped address. ``wstrb`` selects the bytes written. ``awprot`` and
``arprot`` are ignored. The low two address bits are ignored.

A read returns the value of every write to the same register whose last
handshake (address or data) came in a cycle before the read's address
handshake, and of no other write. A read and a write whose address
handshakes fall in the same cycle therefore return the value from before
the write.

4.2 Register map
----------------

The registers are listed below. Reserved bits read 0 and ignore writes.

=======  ===============  ====  ========================================
Offset   Register         Kind  Fields
=======  ===============  ====  ========================================
0x000    ``ID``           RO    31:0 ``0x43455101``
0x004    ``CTRL``         RW    1:0 ``MODE`` (reset 3), 3:2 ``GUARD``
                                (reset 0), 4 ``PHASE_FORCE`` (reset 0),
                                6:5 ``PHASE_VALUE`` (reset 0)
0x008    ``LAYER_A``      RW    3:0 ``SEGMENTS`` (reset 13), 5:4
                                ``MODULATION`` (reset 2), 10:8
                                ``LLR_SHIFT`` (reset 3)
0x00C    ``LAYER_B``      RW    3:0 ``SEGMENTS`` (reset 0), 5:4
                                ``MODULATION`` (reset 2), 10:8
                                ``LLR_SHIFT`` (reset 3)
0x010    ``LAYER_C``      RW    5:4 ``MODULATION`` (reset 2), 10:8
                                ``LLR_SHIFT`` (reset 3)
0x014    ``ESTIMATION``   RW    4:0 ``ICI_SHIFT`` (reset 8), 31:16
                                ``TAP_THRESHOLD`` (reset 0x0040)
0x018    ``STATUS``       RO,   0 ``LOCKED``, 2:1 ``PHASE`` (of the last
                          W1C   started symbol), 3 ``EMITTING``, 8
                                ``CONTRACT_ERROR`` (W1C), 9
                                ``PHASE_LOST`` (W1C), 16 ``MBIST_DONE``,
                                17 ``MBIST_FAIL``, 18 ``MBIST_BUSY``
0x01C    ``TAPS_A``       RO    9:0 main tap, 20:10 picked count, 21
                                beyond guard, 23:22 filter chosen
0x020    ``TAPS_B``       RO    as ``TAPS_A`` for branch B
0x024    ``SYMBOLS``      RO    15:0 symbols started since core reset
0x028    ``IR_CYCLES``    RO    15:0 cycles from the last carrier of the
                                latest snapshot symbol to its filter choice
=======  ===============  ====  ========================================

``MODE`` 1 to 3 selects the mode. With ``MODE`` 0 a ``tuser`` still starts
a symbol, which counts in the symbol counter and in ``SYMBOLS``, and the
datapath drops its carriers. Applying ``MODE`` 0, and later a mode again,
is each a change of the applied mode. ``GUARD`` 0 to 3 is 1/32, 1/16, 1/8
and 1/4 of the useful symbol. ``MODULATION`` 0 to 2 is QPSK, 16QAM and
64QAM, and 3 acts as 64QAM.

Every read-only field other than ``ID`` resets to 0. ``EMITTING`` is high
when the last started symbol emits LLR beats, and a contract error and a
march clear it. A status field shows its cause within 32 ``clk`` cycles,
and the decision of a symbol's close within 48, before a symbol back to
back can start. ``TAPS_A`` and ``TAPS_B`` change together with
``IR_CYCLES`` when the filter is chosen.

A write of 1 to ``CONTRACT_ERROR`` or ``PHASE_LOST`` clears the bit at the
``clk`` edge one cycle after the edge at which its ``bvalid`` rises. A set
that reaches the bit at that edge or later survives the clear.

4.3 Settings against symbol start
---------------------------------

The core copies ``CTRL``, ``LAYER_*`` and ``ESTIMATION`` at each symbol
start into the shadow set of that symbol. With ``t0`` the ``clk`` edge
that samples the symbol's first carrier, the window for a write's response
``bvalid`` is as follows.

=====================  ==============================================
``bvalid`` rises at    Write seen by
=====================  ==============================================
``t0 - 2`` or earlier  the symbol
``t0 - 1`` or ``t0``   the symbol or the next symbol, whole
``t0 + 1`` or later    the next symbol
=====================  ==============================================

A write is never seen in part.

5 Resets
========

Every domain has its own reset synchronizer, which is asserted and released
synchronously, and every register that feeds another domain has a
synchronous clear. A reset therefore changes state only on clock edges of
its own domain, and each clock must run while its reset is held.

======================  =========================================  ===========
Reset                   Clears                                     Minimum
======================  =========================================  ===========
``rst_n``               the core: carrier pipelines, phase logic,  8 ``clk``
                        bank write counts, transform engine, BIST
                        controller, status and ``SYMBOLS``
``axil_rst_n``          the register file and the AXI4-Lite        4
                        handshake state                            ``axil_clk``
``test_rst_n``          the shift phase counter; in test mode,     4
                        every internal reset                       ``test_clk``
======================  =========================================  ===========

The reset takes effect at the second rising edge of its clock after the pin
is sampled low, and ends at the second rising edge after the pin is sampled
high. The edge at which a reset takes effect takes no transfer, and the
edge at which it ends is the first that takes one.

While ``rst_n`` is in effect, carriers are dropped and no LLR beat leaves.
After it ends the block waits for a ``tuser`` and enters ACQUIRE. The
register file keeps its settings, and reads return the status reset
values. While ``axil_rst_n`` is in effect, ``awready``, ``wready``,
``arready``, ``bvalid`` and ``rvalid`` are low, so no transfer is accepted.
The core keeps running on its shadow sets, and the next symbol start takes
the register file's reset values. The SRAM contents survive every reset,
and the write counts make them unused until rewritten.

In test mode ``test_rst_n`` is pulsed once before the first pattern and is
then held high through every shift and capture. The test constraints rely
on this and do not check hold from the test reset synchronizer to the
group flip-flops.

6 Memory BIST
=============

``mbist_start`` is asynchronous and synchronized in the ``clk`` domain.
Its rising edge requests a march. The block starts the march once 64
``clk`` cycles have passed without an accepted carrier, so a symbol that
starts earlier is processed and postpones the march, and symbols back to
back postpone it for as long as they last. A rising edge of
``mbist_start`` while a march runs is ignored. When the march starts, the
phase logic enters ACQUIRE (``LOCKED`` and ``EMITTING`` read 0). During
the march carriers are dropped, ``tuser`` included, so no symbol starts
and ``SYMBOLS`` does not count. ``mbist_done`` and ``mbist_fail`` are static levels, also in
``STATUS``, cleared by the core reset and at the next request.
``mbist_fail`` is high when any read of the march, the last one included,
returned a word other than the background that it expects.
