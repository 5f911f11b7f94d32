# ============================================================================
# stitch.tcl
# Scan chains stitched by location
# ============================================================================

source flow/common.tcl
load_checkpoint global_place

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Within a group the flops are walked in stripes across the group's longer
# side, turning at each stripe end, and the walk is cut into equal chains.
set stripe [dbu 40.0]

proc serpentine {flops} {
  global stripe
  set xs {}
  set ys {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    if {$wide} {
      set band [expr {$x / $stripe}]
      set along [expr {$band % 2 ? -$y : $y}]
    } else {
      set band [expr {$y / $stripe}]
      set along [expr {$band % 2 ? -$x : $x}]
    }
    lappend keyed [list $band $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# A synchronizer's first stage is followed straight by its second stage, so
# its output feeds one flop only and no chain ends on it.
proc keep_synchronizers {order} {
  global sync_first_stage
  foreach inst $order {
    if {![string match $sync_first_stage [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [lsearch -exact $order $next] < 0} {
      utl::error FLW 30 "Synchronizer stage [$inst getName] has no second stage in its group."
    }
    set order [lsearch -all -inline -not -exact $order $next]
    set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $next]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chain 0
set report [open $report_dir/scan_chains.txt w]
dict for {group flops} [group_flops] {
  set order [keep_synchronizers [serpentine $flops]]
  set size [expr {([llength $order] + $chains_per_group - 1) / $chains_per_group}]
  set start 0
  for {set part 0} {$part < $chains_per_group} {incr part} {
    set end [expr {min($start + $size, [llength $order])}]
    if {$end < [llength $order] && [string match $sync_first_stage [[lindex $order [expr {$end - 1}]] getName]]} {
      incr end
    }
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end

    set scan_in  [[block] findBTerm "scan_in\[$chain\]"]
    set scan_out [[block] findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # The port was tied low in the RTL. It moves to the last flop's output
    # and the tie cell goes if nothing else uses it.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }

    puts $report "chain $chain group $group length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    utl::report "Chain $chain in group $group holds [llength $members] flops."
    incr chain
  }
}
close $report

save_checkpoint stitch
