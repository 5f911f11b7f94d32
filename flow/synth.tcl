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

# Yosys synth step by step, so that every RTL register stays a flip-flop of
# its own name and encoding for the proof against the RTL. FSM recoding, ROM
# read ports that absorb flip-flops and merged twin flip-flops each broke
# that pairing, so all three are left out.
proc opt_apart {args} {
  set expr_args [lsearch -all -inline -exact $args -full]
  set dff_args  [lsearch -all -inline -regexp $args {^-nos?dffe?$}]
  opt_expr {*}$expr_args
  opt_merge -nomux -keepdc
  foreach pass {1 2 3} {
    opt_muxtree
    opt_reduce {*}$expr_args
    opt_merge -keepdc
    opt_dff {*}$dff_args
    opt_clean
    opt_expr {*}$expr_args
  }
}

# Coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt_apart -nodffe -nosdff
opt_apart
wreduce
peepopt
opt_clean
booth
alumacc
share
opt_apart
memory -nomap -nordff
opt_clean

# Fine
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_apart -full
memory_map
opt_apart -full
techmap -map +/techmap.v -map $adder_map
opt_apart
check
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
