# ============================================================================
# views_extract.tcl
# Parasitics, netlists and abstract of the final block
# ============================================================================

source flow/views_common.tcl
set_thread_count $::env(VIEW_THREADS)

read_lefs
read_db build/final/bareilly_ceq.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off extracts with these cut resistances in place of the technology
# LEF's, and scales the capacitance of each corner through the SPEF header,
# so the views do the same and time what sign-off times.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extracted build/final/bareilly_ceq_extracted.spef
write_spef $extracted

set capacitance_unit {slow 1.12 typ 1 fast 0.88}
dict for {corner unit} $capacitance_unit {
  set input  [open $extracted]
  set output [open build/final/bareilly_ceq_$corner.spef.tmp w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        utl::error FLW 56 "$extracted has '$line', where '*C_UNIT 1 PF' was expected."
      }
      puts $output "*C_UNIT $unit PF"
      set found 1
      break
    }
    puts $output $line
  }
  if {!$found} {
    utl::error FLW 41 "$extracted has no *C_UNIT line."
  }
  fcopy $input $output
  close $input
  close $output
  file rename -force build/final/bareilly_ceq_$corner.spef.tmp build/final/bareilly_ceq_$corner.spef
}
file delete $extracted

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Filler cells hold no devices and are left out of both.
write_verilog -remove_cells $fill_cells build/final/bareilly_ceq.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells build/final/bareilly_ceq_pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# write_abstract_lef covers each used layer whole, pins included. The pin
# shapes are cut out of those obstructions, so that the chip's router reaches
# a signal pin from beyond the edge and a supply pin from TopMetal2 above.
set raw build/final/bareilly_ceq_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

proc lef_number {dbu} {
  return [string trimright [string trimright [format "%.3f" [expr {$dbu / 1000.0}]] 0] .]
}

# Rectangles that cover the die less the holes, as vertical slabs that are
# merged where neighbours have the same free spans
proc cover_rectangles {width height holes} {
  set edges [list 0 $width]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $x0 && $hx1 >= $x1} {
        lappend cuts [list $hy0 $hy1]
      }
    }
    set spans {}
    set y 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cy0 cy1
      if {$cy0 > $y} {
        lappend spans [list $y $cy0]
      }
      set y [expr {max($y, $cy1)}]
    }
    if {$y < $height} {
      lappend spans [list $y $height]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $spans && [lindex $slabs end 1] == $x0} {
      lset slabs end 1 $x1
    } else {
      lappend slabs [list $x0 $x1 $spans]
    }
  }
  set rectangles {}
  foreach slab $slabs {
    lassign $slab x0 x1 spans
    foreach span $spans {
      lappend rectangles [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
    }
  }
  return $rectangles
}

set die [$block getDieArea]
set pins [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] \
        [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
              [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
}

set file [open $raw]
set text [read $file]
close $file
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text whole section]} {
  utl::error FLW 42 "$raw has no obstruction section."
}
set layers [regexp -all -inline {LAYER (\S+) ;} $section]
set obstruction "\n  OBS\n"
foreach {match layer} $layers {
  set holes [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
  append obstruction "    LAYER $layer ;\n"
  foreach rectangle [cover_rectangles [$die dx] [$die dy] $holes] {
    append obstruction "     RECT  [join [lmap value $rectangle {lef_number $value}]] ;\n"
  }
}
append obstruction "  END\n"
set text [string map [list $whole $obstruction] $text]

set file [open build/final/bareilly_ceq.lef.tmp w]
puts -nonewline $file $text
close $file
file rename -force build/final/bareilly_ceq.lef.tmp build/final/bareilly_ceq.lef
file delete $raw
