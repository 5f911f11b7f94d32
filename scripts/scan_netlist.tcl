# ============================================================================
# scan_netlist.tcl
# Gate-level netlist written from a database
# ============================================================================

source flow/common.tcl
set_thread_count 4

read_libraries
read_db $::env(ODB)

if {[info exists ::env(SCAN_FAULT)]} {
  source scripts/scan_faults.tcl
}

# Fill and decap cells have no function and no simulation model.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match sg13g2_fill_* [$cell getName]] || [string match sg13g2_decap_* [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}

# Verilator cannot give an instance the name of a net, as the tie cells
# have. Those nets take a suffix, so that every instance keeps its name for
# the activity file.
set renamed 0
foreach inst [[block] getInsts] {
  set net [[block] findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::report "Renamed $renamed nets that share an instance's name."

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
utl::report "Wrote $::env(NETLIST) from $::env(ODB)."
