# ============================================================================
# kinds.tcl
# Kinds of the cells that the physical flow adds
# ============================================================================

set stages {floorplan scan pdn global_place stitch place cts hold_shift hold_capture global_route detail_route eco}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# A cell takes the kind of the first rule that names the stage at which it
# first appears and matches its instance name. The tree builder's repair of
# long clock nets names its buffers wire, as design repair does, so at the
# tree stage a wire buffer that drives a clock net belongs to the tree.
set rules {
  {clock tree}         cts                                              clock {wire*}
  {clock tree}         cts                                              any   {clkbuf_* clkload* delaybuf_* leafbuf* regionbuf* *trunk* macro_branch* *_leaf[0-9]* clock_repeater* clock_branch* gatebalance* *_root*}
  {clock tree}         eco                                              any   {ecoclk*}
  {hold repair}        {cts hold_shift hold_capture global_route eco}   any   {hold*}
  {hold repair}        cts                                              any   {scan_en_delay*}
  {setup repair}       {place cts global_route eco}                     any   {rebuffer* split* clone*}
  {port buffers}       place                                            any   {input* output*}
  {electrical repair}  global_place                                     any   {place*}
  {electrical repair}  {global_place place cts global_route eco}        any   {wire* fanout* load_slew* max_length* max_cap*}
  {electrical repair}  eco                                              any   {ecomacro*}
  {electrical repair}  {place cts}                                      any   {scan_en_tree*}
  {antenna diodes}     {global_route detail_route eco}                  any   {ANTENNA_*}
  {tie cells}          place                                            any   {tie_*}
}
set kinds {{clock tree} {hold repair} {setup repair} {port buffers} {electrical repair} {antenna diodes} {tie cells}}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc prefix {name} {
  if {[string match *_leaf\[0-9\]* $name]} {
    return "clock gate copy"
  }
  regexp {^[^0-9]*} $name prefix
  set prefix [string trimright $prefix _]
  expr {$prefix eq "" ? $name : $prefix}
}

proc kind_of {inst stage} {
  global rules
  set name [$inst getName]
  foreach {kind stages net patterns} $rules {
    if {$stage ni $stages || ($net eq "clock" && ![drives_clock $inst])} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
  }
  return "unclassified [prefix $name]"
}

proc area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Stage of first appearance
# ----------------------------------------------------------------------------

# read_db loads one database per session, so each checkpoint is read into a
# database of its own. A cell's stage is the first from which it stays in
# every later checkpoint. The visit command, when given, is called on each
# checkpoint with its stage and block and the cells of the stage before and
# of this one, as dicts of name and stage.
proc first_stages {stage_dir {visit {}}} {
  global stages
  set since [dict create]
  foreach stage $stages {
    set database [odb::dbDatabase_create]
    odb::read_db $database $stage_dir/$stage.odb
    set block [[$database getChip] getBlock]
    set next [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isFiller]} continue
      set name [$inst getName]
      dict set next $name [expr {[dict exists $since $name] ? [dict get $since $name] : $stage}]
    }
    if {[llength $visit]} {
      {*}$visit $stage $block $since $next
    }
    odb::dbDatabase_destroy $database
    set since $next
  }
  return $since
}
