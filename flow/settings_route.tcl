# ============================================================================
# settings_route.tcl
# Flow settings from the clock tree onwards
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Group muxes and gates stand at the hub, in a row at this pitch. The hub
# lies on the clk pin's line and about as far from the test_clk pin.
set clock_hub      {1214.0 765.0}
set hub_pitch      12.0
set trunk_buffer   sg13g2_buf_16
set trunk_spacing  600.0

# Each leaf buffer (sg13g2_buf_2) is loaded for 0.16 ns of slew at the
# slow corner, about 110 ps at typical against the 150 ps limit, and each
# region driver, a clock gate copy (sg13g2_slgcp_1) or a sg13g2_buf_1,
# for about 0.2 ns, which is no limit's concern on a net without register
# clock pins. Loads are counted in fF from the scan flop's clock pin, the
# leaf buffer's input and the clock wire at the slow corner.
set leaf_buffer         sg13g2_buf_2
set leaf_buffer_load    50.0
set region_buffer       sg13g2_buf_1
set region_load         30.0
set sink_pin_cap        2.75
set leaf_buffer_pin_cap 2.45
set leaf_wire_cap       0.16
set leaf_max_sinks      8

# The kit's fanout limit of eight binds clock nets too. The tree builder
# skips a net that already holds a buffer of its list, so the leaf buffer
# is left out of it.
set cts_root_buffer      sg13g2_buf_8
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size     8
set cts_cluster_diameter 100
set cts_buffer_distance  300

# The ECO buffers a clock leaf over the slew limit at its sinks, with
# repeaters along the way.
set clock_repeater         sg13g2_buf_8
set clock_repeater_spacing 300.0

# The macros' clock pins should lead the registers' mean arrival by the
# lower bound of the lead window, for the hold of their inputs. Macros
# within this span (half perimeter) share one branch, which keeps the
# branch's last stage to about 50 fF.
set macro_clock_early    1.25
set macro_stack_span     400.0

# scan_en's tree reaches the test enables up to 1.1 ns ahead of the group
# clock of the same test_clk edge at the slow corner and 0.5 ns at the fast
# one. Each delay cell adds about 0.6 ns at slow and 0.25 ns at fast. Four
# leave about 0.7 ns of hold at fast, enough for the hold repair's session,
# which loads both corners and sees these paths 0.54 ns worse there, and
# about 0.6 ns of setup at slow. One is enough for the group gate logic.
set scan_enable_delay       {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
set scan_enable_logic_delay {sg13g2_dlygate4sd3_1}

set hold_margin          0.05
set eco_setup_margin     0.05

# Run F6 left setup at -0.101 ns after global route and at -0.126 ns on the
# routed database, so setup is repaired at global route with a margin for
# the routed parasitics.
set route_setup_margin   0.2

# Run F2's router estimate read hold 40 ps better than its extraction, so
# hold is repaired at global route to twice the usual margin.
set route_hold_margin    0.1

# Nets over 50 fF extracted about 1.24 times the router's estimate on run
# F2, and run F3 left macro outputs at up to 73 fF against their 64 fF
# limit, so design repair at global route keeps 40% of each limit free.
set route_cap_margin     40
set hold_buffer_percent  20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Metal2 carries most pin access, so it keeps the most room.
set route_adjustment {
  Metal2    0.65
  Metal3    0.50
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}
set antenna_diode     sg13g2_antennanp
set antenna_margin    30
set antenna_rounds    3
set antenna_route_rounds 2
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
