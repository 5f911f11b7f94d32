# ============================================================================
# scan.tcl
# Scan flop swap ahead of the power grid
# ============================================================================

source flow/common.tcl
load_checkpoint floorplan

set scan_enable [[[block] findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# OpenDB swaps only between masters with the same pins, so each flop is
# rebuilt under its own name from its scan twin and the old connections.
set swapped 0
dict for {group flops} [group_flops] {
  foreach inst $flops {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists scan_twin($master)]} {
      utl::error FLW 21 "Flop $name of group $group has no scan twin ($master)."
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_twin($master)] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  }
}
utl::report "Swapped $swapped flops for scan flops."

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis tied the test enable of its clock gates low. Each now opens on
# scan_en, and a tie cell left without a load is removed.
set opened 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  if {[string match $group_gates [$inst getName]]} continue
  set iterm [$inst findITerm SCE]
  set tie [$iterm getNet]
  $iterm disconnect
  $iterm connect $scan_enable
  incr opened
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}
utl::report "Joined the test enable of $opened clock gates to scan_en."

connect_supplies
save_checkpoint scan
