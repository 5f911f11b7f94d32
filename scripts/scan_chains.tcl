# ============================================================================
# scan_chains.tcl
# Scan chains traced from a netlist or database
# ============================================================================

source flow/common.tcl
set_thread_count 4

set chains       8
set buffer_cells {sg13g2_buf_* sg13g2_dlygate*}
set failures     {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc is_buffer {inst} {
  global buffer_cells
  foreach pattern $buffer_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Scan inputs and ports reached from a net through buffers
proc scan_loads {net} {
  set nets [list $net]
  set loads {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
  }
  return $loads
}

# First cell behind the clock buffers of a flop
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {![is_buffer $cell]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc verilog_name {name} {
  return "\\[string map {\\ {}} $name] "
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries
if {[info exists ::env(NETLIST)]} {
  set source $::env(NETLIST)
  read_verilog $source
  link_design $top
} else {
  set source $::env(ODB)
  read_db $source
}

set group_of [dict create]
dict for {group flops} [group_flops] {
  foreach inst $flops {
    dict set group_of [$inst getName] $group
  }
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

set position_of [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members {}
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -not -glob $loads scan_out*]
    set ports [lsearch -all -inline -glob $loads scan_out*]
    if {[llength $flops] > 1} {
      fail "chain $chain forks after [llength $members] flops into [llength $flops] scan inputs"
      break
    }
    if {![llength $flops]} {
      if {$ports ne [list "scan_out\[$chain\]"]} {
        fail "chain $chain ends on '$ports' after [llength $members] flops, not on scan_out\[$chain\]"
      }
      break
    }
    set inst [lindex $flops 0]
    set name [$inst getName]
    if {[dict exists $position_of $name]} {
      fail "chain $chain reaches $name a second time"
      break
    }
    lappend members $inst
    dict set position_of $name [list $chain [llength $members]]
    set net [[$inst findITerm Q] getNet]
  }
  set chain_members($chain) $members

  set groups {}
  foreach inst $members {
    set name [$inst getName]
    set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "none"}]
    if {$group ni $groups} {
      lappend groups $group
    }
  }
  if {[llength $groups] != 1 || "none" in $groups} {
    fail "chain $chain holds flops of groups $groups"
  }
  set chain_group($chain) [lindex $groups 0]
  utl::report "Chain $chain: group [lindex $groups 0], [llength $members] flops."
}

dict for {name group} $group_of {
  if {![dict exists $position_of $name]} {
    fail "$name of group $group is on no chain"
  }
}
foreach inst [[block] getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $position_of [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
}

# ----------------------------------------------------------------------------
# Stitch report
# ----------------------------------------------------------------------------

# The chains found above must be the ones that stitching wrote, flop for flop.
if {[info exists ::env(SCAN_REPORT)]} {
  set file [open $::env(SCAN_REPORT)]
  set chain -1
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) group (\d+)} $line -> chain group]} {
      set stitched_group($chain) $group
      set stitched($chain) {}
    } elseif {[string trim $line] ne ""} {
      lappend stitched($chain) [string trim $line]
    }
  }
  close $file
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![info exists stitched($chain)]} {
      fail "chain $chain is missing from $::env(SCAN_REPORT)"
      continue
    }
    set traced {}
    foreach inst $chain_members($chain) {
      lappend traced [$inst getName]
    }
    if {$stitched_group($chain) ne $chain_group($chain)} {
      fail "chain $chain is in group $chain_group($chain), stitched in group $stitched_group($chain)"
    }
    if {$traced ne $stitched($chain)} {
      set length [expr {min([llength $traced], [llength $stitched($chain)])}]
      for {set i 0} {$i < $length && [lindex $traced $i] eq [lindex $stitched($chain) $i]} {incr i} {}
      fail "chain $chain differs from the stitch report at position [expr {$i + 1}]: [lindex $traced $i] against [lindex $stitched($chain) $i]"
    }
  }
}

# ----------------------------------------------------------------------------
# Shift-group map
# ----------------------------------------------------------------------------

if {[info exists ::env(SCAN_MAP)]} {
  file mkdir [file dirname $::env(SCAN_MAP)]
  set file [open $::env(SCAN_MAP) w]
  puts $file "# Shift-group map of $top, generated by scripts/scan_chains.tcl from $source"
  puts $file "# Group g pulses on each test-clock edge whose shift phase is g. The phase is cleared by test_rst_n"
  puts $file "# and advances on every edge with scan_en high, so after a test reset the groups pulse 0, 1, 2, 3, 0, ..."
  puts $file "# Position 1 is next to scan_in. In capture only the group selected by test_group pulses."
  puts $file "# pulse order: 0 1 2 3"
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $file "# chain $chain: group $chain_group($chain), [llength $chain_members($chain)] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  }
  puts $file "instance,group,chain,position"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set position 0
    foreach inst $chain_members($chain) {
      puts $file "[string map {\\ {}} [$inst getName]],$chain_group($chain),$chain,[incr position]"
    }
  }
  close $file
  utl::report "Wrote $::env(SCAN_MAP)."
}

# ----------------------------------------------------------------------------
# Testbench include
# ----------------------------------------------------------------------------

# Flops are listed chain by chain from scan_in. A flop behind a functional
# clock gate is marked, because in capture its own enable decides its pulse.
if {[info exists ::env(SCAN_INCLUDE)]} {
  set lengths {}
  set groups {}
  set flop_groups {}
  set flop_gated {}
  set clocks {}
  set states {}
  set names {}
  set index 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [llength $chain_members($chain)]
    lappend groups $chain_group($chain)
    foreach inst $chain_members($chain) {
      set root [clock_source $inst]
      lappend flop_groups $chain_group($chain)
      lappend flop_gated [expr {$root ne "" && [[$root getMaster] getName] eq $clock_gate_cell}]
      lappend clocks "assign flop_clock\[$index\] = dut.[verilog_name [$inst getName]].CLK;"
      lappend states "assign flop_state\[$index\] = dut.[verilog_name [$inst getName]].Q;"
      lappend names "\"[string map {\\ {}} [$inst getName]]\""
      incr index
    }
  }
  file mkdir [file dirname $::env(SCAN_INCLUDE)]
  set file [open $::env(SCAN_INCLUDE) w]
  puts $file "// Generated by scripts/scan_chains.tcl from $source"
  puts $file "localparam int FLOPS = $index;"
  puts $file "localparam int CHAIN_LENGTH \[$chains\] = '{[join $lengths {, }]};"
  puts $file "localparam int CHAIN_GROUP \[$chains\] = '{[join $groups {, }]};"
  puts $file "localparam bit \[1:0\] FLOP_GROUP \[FLOPS\] = '{[join $flop_groups {, }]};"
  puts $file "localparam bit FLOP_GATED \[FLOPS\] = '{[join $flop_gated {, }]};"
  puts $file "localparam string FLOP_NAME \[FLOPS\] = '{[join $names {, }]};"
  puts $file "wire \[FLOPS-1:0\] flop_clock;"
  puts $file "wire \[FLOPS-1:0\] flop_state;"
  puts $file [join $clocks \n]
  puts $file [join $states \n]
  close $file
  utl::report "Wrote $::env(SCAN_INCLUDE)."
}

if {[llength $failures]} {
  utl::error SCN 1 "[llength $failures] scan chain faults in $source."
}
utl::report "Chains of $source hold [dict size $position_of] flops."
if {[info exists ::env(SCAN_REPORT)]} {
  utl::report "They match the stitch report $::env(SCAN_REPORT)."
}
