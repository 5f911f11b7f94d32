# ============================================================================
# scan_faults.tcl
# Planted faults that the scan simulation must catch
# ============================================================================

# Sourced by scan_netlist.tcl between reading the database and writing the
# netlist, with SCAN_FAULT naming the fault.

switch $::env(SCAN_FAULT) {
  chain {
    # Scan inputs of a group 0 flop and a group 1 flop swapped
    set groups [group_flops]
    set first  [lindex [dict get $groups 0] 100]
    set second [lindex [dict get $groups 1] 100]
    set first_net  [[$first findITerm SCD] getNet]
    set second_net [[$second findITerm SCD] getNet]
    [$first findITerm SCD] disconnect
    [$second findITerm SCD] disconnect
    [$first findITerm SCD] connect $second_net
    [$second findITerm SCD] connect $first_net
    utl::report "Swapped the scan inputs of [$first getName] and [$second getName]."
  }
  capture {
    # Group 2 gate opened by the inverse of scan_en, so every capture
    # pulses group 2 as well
    set gate [lsearch -inline -glob [lmap inst [[block] getInsts] {$inst getName}] {*u_gate_g2.*}]
    set gate [[block] findInst $gate]
    set inverted [odb::dbNet_create [block] fault_scan_en_n]
    set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_inv_1] fault_inverter]
    [$inverter findITerm A] connect [[[block] findBTerm scan_en] getNet]
    [$inverter findITerm Y] connect $inverted
    [$gate findITerm SCE] disconnect
    [$gate findITerm SCE] connect $inverted
    utl::report "Joined the test enable of [$gate getName] to the inverse of scan_en."
  }
  default {
    utl::error SCN 10 "Unknown scan fault $::env(SCAN_FAULT)."
  }
}
