# ============================================================================
# synth.tcl
# Synthesis of the flat block
# ============================================================================

yosys -import
source flow/settings.tcl
file mkdir $report_dir build/synth

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set slow_lib [lindex $lib_files(slow) 0]
read_liberty -lib $slow_lib
foreach lib [lrange $lib_files(slow) 1 end] {
  read_liberty -lib $lib
}

set parameters {}
if {[info exists ::env(INTERP_TAPS)] && $::env(INTERP_TAPS) ne ""} {
  lappend parameters -G INTERP_TAPS=$::env(INTERP_TAPS)
}
read_slang --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -booth -extra-map $adder_map -run :fine
synth -top $top -flatten -booth -extra-map $adder_map -noabc -run fine:check
chformal -remove
opt_clean -purge

# Flops are named after the register bit that they hold, so the equivalence
# proofs can pair them by name.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The test enable SCE is tied low here and joined to scan_en in the scan stage.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

set constraints build/synth/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
abc -script $abc_script -liberty $slow_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec build/synth/bareilly_ceq.v.tmp
file rename -force build/synth/bareilly_ceq.v.tmp $netlist
