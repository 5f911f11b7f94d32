# ============================================================================
# check_abstract.tcl
# Abstract LEF held to the final database
# ============================================================================

source flow/views_common.tcl
set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "build/final/bareilly_ceq.lef"}]
set report   [expr {[info exists ::env(ABSTRACT_REPORT)] ? $::env(ABSTRACT_REPORT) : "build/views/abstract_check.rpt"}]
set failures {}
file mkdir build/views

proc fail {message} {
  global failures
  lappend failures $message
}

read_lefs
read_db build/final/bareilly_ceq.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [$die dx]
set height [$die dy]

# The abstract goes into a database of its own, through the same LEF reader
# that the chip's tools use here.
set abstract_db [odb::dbDatabase_create]
odb::read_lef $abstract_db $tech_lef
if {![file exists $abstract]} {
  utl::error FLW 43 "$abstract does not exist."
}
odb::read_lef $abstract_db $abstract
set master "NULL"
foreach library [$abstract_db getLibs] {
  foreach candidate [$library getMasters] {
    if {[$candidate getName] eq $top} {
      set master $candidate
    }
  }
}
if {$master eq "NULL"} {
  utl::error FLW 44 "$abstract holds no macro $top."
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

if {[$master getType] ne "BLOCK"} {
  fail "class is [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "size [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
        die [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The edges that a shape lies on, in block coordinates
proc sides {x0 y0 x1 y1} {
  global width height
  set found {}
  if {$x0 == 0} { lappend found west }
  if {$x1 == $width} { lappend found east }
  if {$y0 == 0} { lappend found south }
  if {$y1 == $height} { lappend found north }
  return $found
}

proc shape_list {boxes} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

set expected [dict create]
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  dict set expected [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $boxes]]
}

set found [dict create]
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set found [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [shape_list $boxes]]
}

foreach name [dict keys $expected] {
  if {![dict exists $found $name]} {
    fail "pin $name is missing"
  }
}
set side_count [dict create]
set supply_shapes [dict create]
dict for {name pin} $found {
  if {![dict exists $expected $name]} {
    fail "pin $name is not a port of the block"
    continue
  }
  lassign $pin direction use shapes
  lassign [dict get $expected $name] block_direction block_use block_shapes
  if {$direction ne $block_direction} {
    fail "pin $name is $direction, the port $block_direction"
  }
  set supply [expr {$block_use in {POWER GROUND}}]
  if {$supply ? $use ne $block_use : $use ni {SIGNAL CLOCK}} {
    fail "pin $name has use $use, the port $block_use"
  }
  if {$shapes ne $block_shapes} {
    fail "pin $name has shapes $shapes, the port $block_shapes"
  }
  if {![llength $shapes]} {
    fail "pin $name has no shape"
  }
  foreach shape $shapes {
    set edges [sides {*}[lrange $shape 1 end]]
    if {[llength $edges] != 1} {
      fail "pin $name shape [lrange $shape 1 end] lies on [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
      continue
    }
    set block_edges {}
    foreach block_shape $block_shapes {
      lappend block_edges {*}[sides {*}[lrange $block_shape 1 end]]
    }
    if {$edges ni $block_edges} {
      fail "pin $name is on the $edges edge, the port on [lsort -unique $block_edges]"
    }
    if {$supply} {
      dict lappend supply_shapes $name [list [lindex $shape 0] $edges]
    } else {
      dict incr side_count "$edges [lindex $shape 0]"
    }
  }
}

# Five taps a rail, three on the north edge and two on the south edge
foreach name {VDD VSS} {
  if {![dict exists $supply_shapes $name]} {
    fail "no supply shape for $name"
    continue
  }
  set shapes [dict get $supply_shapes $name]
  set north [llength [lsearch -all -exact $shapes {TopMetal1 north}]]
  set south [llength [lsearch -all -exact $shapes {TopMetal1 south}]]
  if {$north != [llength $taps_north] || $south != [llength $taps_south] || [llength $shapes] != $north + $south} {
    fail "$name has $north TopMetal1 shapes on the north edge and $south on the south edge out of [llength $shapes]"
  }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every routing layer from Metal1 to the top routing layer of the block is
# obstructed over the whole die except where its pins are, and no layer
# above it is obstructed.
set routing {}
foreach layer [[$abstract_db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set expected_layers [lrange $routing 0 [lsearch -exact $routing $max_route_layer]]

set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[lsort [dict keys $obstructions]] ne [lsort $expected_layers]} {
  fail "obstructions on [lsort [dict keys $obstructions]], expected on [lsort $expected_layers]"
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set pin_holes [dict create]
dict for {name pin} $found {
  foreach shape [lindex $pin 2] {
    dict lappend pin_holes [lindex $shape 0] [lrange $shape 1 end]
  }
}
set obstruction_count {}
dict for {layer rectangles} $obstructions {
  set holes [expr {[dict exists $pin_holes $layer] ? [dict get $pin_holes $layer] : {}}]
  set area 0
  set pieces [concat $rectangles $holes]
  foreach rectangle $pieces {
    lassign $rectangle x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      fail "$layer: shape $rectangle extends beyond the die"
    }
    set area [expr {$area + wide($x1 - $x0) * ($y1 - $y0)}]
  }

  # Sorted by their west edge, so only shapes that start before another
  # ends need comparing.
  set sorted [lsort -integer -index 0 $pieces]
  set overlaps 0
  for {set i 0} {$i < [llength $sorted]} {incr i} {
    set a [lindex $sorted $i]
    for {set j [expr {$i + 1}]} {$j < [llength $sorted] && [lindex $sorted $j 0] < [lindex $a 2]} {incr j} {
      if {[overlap $a [lindex $sorted $j]]} {
        incr overlaps
      }
    }
  }
  if {$overlaps} {
    fail "$layer: $overlaps overlaps among obstructions and pins"
  }
  if {$area != wide($width) * $height} {
    fail [format "%s: obstructions and pins cover %.1f of %.1f um2" $layer [expr {$area / 1e6}] [expr {wide($width) * $height / 1e6}]]
  }
  lappend obstruction_count "$layer [llength $rectangles]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $report w]
puts $file "Abstract $abstract against build/final/bareilly_ceq.odb"
puts $file [format "Size %s x %s um, class %s" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [$master getType]]
puts $file "Signal pins by edge and layer:"
foreach key [lsort [dict keys $side_count]] {
  puts $file [format "  %-16s %4d" $key [dict get $side_count $key]]
}
dict for {name shapes} $supply_shapes {
  puts $file "$name: [llength $shapes] shapes, [lsort -unique $shapes]"
}
puts $file "Obstruction rectangles: [join $obstruction_count {, }]"
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  utl::error FLW 45 "[llength $failures] differences between $abstract and the final database."
}
puts "Abstract matches the final database: [dict size $found] pins, [join $obstruction_count {, }] obstruction rectangles."
