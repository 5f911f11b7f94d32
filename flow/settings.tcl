# ============================================================================
# settings.tcl
# Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set top          bareilly_ceq
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir    build/flow
set report_dir   build/flow/reports
set netlist      build/synth/bareilly_ceq.v
set threads      6

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set macros       {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set corners      {slow fast}
set lib_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set lib_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set lib_files(typ)  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
# Sign-off's extraction: capacitance scale by corner, cut resistance in ohms
set rc_scale       {slow 1.12 fast 0.88 typ 1.0}
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

set macro_lefs   {}
foreach macro $macros {
  lappend macro_lefs $sram_dir/lef/$macro.lef
  lappend lib_files(slow) $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  lappend lib_files(fast) $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
  lappend lib_files(typ)  $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}

set modes        {func shift capture}
set sdc(func)    constraints/func.sdc
set sdc(shift)   constraints/shift.sdc
set sdc(capture) constraints/capture.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps 8333
set clock_gate_cell sg13g2_slgcp_1
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}

# Scan flops are swapped in after synthesis, and the two latch-based gates
# serve only the clock gates that synthesis infers.
set dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_antennanp sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_decap_4 sg13g2_decap_8
}

# The kit's default ABC flow gives slow logic here, so the delay-driven
# mapper runs without its buffering pass and repair buffers fanout later.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site            CoreSite
set utilization     0.54
set aspect_ratio    1.6
set macro_halo      40.0
set bank_channel    100.0
set pin_layer_ns    Metal2
set pin_layer_ew    Metal3
set pin_pitch       4.0

# Metal1 to Metal5 tracks on the cells' own grid
set track_pitch_x   0.48
set track_pitch_y   0.42

# Floorplan slot of each macro, by instance name
set macro_slots {
  A0 u_bank_port_a0.*  A1 u_bank_port_a1.*  A2 u_bank_port_a2.*  A3 u_bank_port_a3.*
  B0 u_bank_port_b0.*  B1 u_bank_port_b1.*  B2 u_bank_port_b2.*  B3 u_bank_port_b3.*
  W0 u_bank_port_w0.*  W1 u_bank_port_w1.*
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
set chains_per_group 2

# Clock roots of the groups and the group gates, by instance name
set group_roots {
  0 {*u_mux_g0.*}
  1 {*u_mux_g1.*}
  2 {*u_mux_g2.*}
  3 {*u_mux_g3.* *u_mux_axil.*}
}
set group_gates {*u_gate_g*}

# First stage of every ceq_sync instance
set sync_first_stage {*sync*.stage_1$*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Taps of the chip, as fractions of the block width
set taps_north      {0.1667 0.5 0.8333}
set taps_south      {0.25 0.75}
set tap_size        20.0
set tap_gap         4.0

set rail_width      0.44
set strap_m4_width  1.0
set strap_m4_pitch  12.63
set strap_m5_width  6.0
set strap_m5_pitch  30.24
set tm1_columns     48
set strap_tm1_width 10.0
set trunk_width     80.0
set trunk_straps    3
set trunk_slit      4.0
set macro_m5_width  4.0
set macro_m5_pitch  20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The cells fill about 62% of the free core, and at a target density of 0.68
# the placer spread them over all of it. At 0.78, run Q9 routed 4.1% less
# wire, for lower switching power and fewer repair buffers, with no
# overflow.
set place_density   0.78
set place_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_antennanp
  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
}
set min_route_layer Metal2
set max_route_layer TopMetal1
set setup_margin    0.0

# Extracted slew read at most 1.08 times the placement estimate on nine nets
# in ten of run B1, so repair stops 10% inside the slew limit. Liberty's
# capacitance limits are sign-off's, and 20% covers the 99th percentile of
# extracted over estimated capacitance of nets up to 100 um (1.21).
set slew_margin     10
set cap_margin      20

# The flow's own slew limit for nets that switch in some mode. Sign-off
# applies Liberty's 2.5074 ns (0.6 ns at the SRAM inputs, which repair
# keeps). Extraction read at most 1.52 times the estimate on nets over
# 100 um in run F13, so a net repaired to 0.9 ns stays under 1.4 ns. The
# 0.75 ns of release 1.2 buffered 1,713 short nets of eight sinks or fewer
# (run B1), and 1.25 ns gave no less power in run Q5.
set repair_max_transition 1.0

# The SRAM inputs' own limit of 0.6 ns is sign-off's, and run Q8's routed
# extraction read up to 0.90 ns at pins that repair at global route had
# taken to 0.54 ns, 1.67 times as much. There, Liberty's limits below the
# flow's are met with 40% to spare, so 0.36 ns at the SRAM inputs.
set liberty_max_transition 2.5074
set liberty_slew_margin    40

# test_mode is held in every mode, and scan_en changes only between shift
# and capture, where its setup and hold are timed. Their trees need only
# meet Liberty's 2.5074 ns at sign-off, and 2.5074 / 1.52 gives about
# 1.6 ns.
set static_max_transition 1.6
set static_leaf_buffer    sg13g2_buf_1
set static_upper_buffer   sg13g2_buf_4
