# ============================================================================
# settings_route.tcl
# Flow settings from the clock tree onwards
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The kit's fanout limit of eight binds clock nets too.
set cts_root_buffer      sg13g2_buf_8
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set cts_leaf_buffer      sg13g2_buf_4

# A leaf net is split where its sinks span more than twice this, in half
# perimeter, which is about 100 fF of wire and pins on a buf_8 driver.
set cts_leaf_span        200

# A gated branch that arrives ahead of its group's mean by more than the
# tolerance gets one buffer for each step of the shortfall, at most the limit.
set gate_balance_tolerance 0.2
set gate_balance_step      0.1
set gate_balance_limit     8

set clock_repeater         sg13g2_buf_8
set clock_repeater_spacing 300.0

# The macros' clock pins lead the registers' mean arrival by about this much,
# for the SRAM read path and the hold of their inputs.
set macro_clock_early    0.5
set hold_margin          0.05
set eco_setup_margin     0.05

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
