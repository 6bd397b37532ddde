# ============================================================================
# views.tcl : abstract LEF and one corner's timing model
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl

# One corner a session: with several loaded, every model gets the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
load_corner_stage $::env(STAGE_IN) [list $corner]

set block [ord::get_db_block]
set clock_port $::env(CLOCK_PORT)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written from a copy of the functional SDC whose driving
# cell leaves the clock port out.
set in  [open $::env(SDC)]
set text [read $in]
close $in
set count [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
if {$count == 0 && [regexp -line {^\s*set_driving_cell\s.*\[all_inputs\]} $text]} {
  error "views: set_driving_cell in $::env(SDC) was not rewritten"
}
# The copy lives elsewhere, so files that the SDC sources from its own
# folder are named by the original's path.
set text [string map [list {[info script]} "{[file normalize $::env(SDC)]}"] $text]
set view_sdc $::env(VIEW_SDC)
file mkdir [file dirname $view_sdc]
set out [open $view_sdc w]
puts -nonewline $out $text
close $out

# A placed slice has no tree yet. One is built here in memory with the
# settings of the tree stage, so that the model carries a buffered clock
# pin and a measured insertion, not those of a bare clock net.
set tree [expr {$::env(VIEW_TREE) eq "1"}]
if {$tree} {
  set ::clock_tree_built 1
  read_sdc $view_sdc
} else {
  read_sdc $view_sdc
  set_placement_rc
  build_clock_tree
  set ::clock_tree_built 1
  read_sdc $view_sdc
}

# The constraints as read must leave the clock port undriven
set check_sdc [file rootname $view_sdc].written.sdc
write_sdc $check_sdc
set in [open $check_sdc]
foreach line [split [read $in] "\n"] {
  if {[string match "set_driving_cell*" $line] && [regexp "\\\{$clock_port\\\}" $line]} {
    error "views: the clock port $clock_port still has a driving cell"
  }
}
close $in

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(VIEW_ROUTED) eq "1"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $view_sdc].spef
  write_spef $spef
  read_spef $spef
} else {
  set_placement_rc
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set lib_out $::env(LIB_OUT)
file mkdir [file dirname $lib_out]
write_timing_model -scene $corner -library_name [file rootname [file tail $lib_out]] \
  -cell_name [$block getName] $lib_out

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Each layer that the slice uses is covered over the whole outline, and on
# its own layer each signal pin is cleared by the spacing that the layer
# keeps from wide metal, since the top's router takes the cover as wide
# metal. The top reaches a pin in the plane, on the pin's own track, from
# outside the slice, and meets no other opening. A clearance that reaches
# past a pin's own metal lays the slice's wiring open to the top's wires: at
# the 0.192 um pin pitch, clearances of 0.1 um on M3 to M5 merged into one
# strip, and top wires in it shorted slice outputs (run t15).

# Rectangles of a list, each x1 y1 x2 y2, less one rectangle
proc subtract_box {rects cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set result {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend result $rect
      continue
    }
    if {$cy1 > $y1} {
      lappend result [list $x1 $y1 $x2 $cy1]
    }
    if {$cy2 < $y2} {
      lappend result [list $x1 $cy2 $x2 $y2]
    }
    set ly1 [expr {max($y1, $cy1)}]
    set ly2 [expr {min($y2, $cy2)}]
    if {$cx1 > $x1} {
      lappend result [list $x1 $ly1 $cx1 $ly2]
    }
    if {$cx2 < $x2} {
      lappend result [list $cx2 $ly1 $x2 $ly2]
    }
  }
  return $result
}

# Obstructions of a written abstract by layer, in dbu, in the layers' order
proc lef_obstructions {path dbu {layers *}} {
  set obstructions [dict create]
  set in [open $path]
  set inside 0
  set layer ""
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {!$inside} {
      set inside [expr {$line eq "OBS"}]
    } elseif {$line eq "END"} {
      break
    } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer] && ![dict exists $obstructions $layer]} {
      dict set obstructions $layer {}
    } elseif {($layers eq "*" || $layer in $layers) && \
        [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      dict lappend obstructions $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  close $in
  return $obstructions
}

proc bloat {rect amount} {
  lassign $rect x1 y1 x2 y2
  return [list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

if {[info exists ::env(LEF_OUT)] && $::env(LEF_OUT) ne ""} {
  set lef_out   $::env(LEF_OUT)
  set cover_lef $lef_out.cover
  set metal_lef $lef_out.metal
  set dbu       [$block getDbUnitsPerMicron]
  write_abstract_lef -bloat_occupied_layers $cover_lef

  # Pin clearances, each with the reach in which the pin's own shapes are
  # traced. FAULT=wide_clearance makes them three times as wide, to see the
  # check below fail.
  set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
  set scale [expr {$fault eq "wide_clearance" ? 3 : 1}]
  set die   [$block getDieArea]
  set wide  [expr {10 * $dbu}]
  set clearances {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [expr {$scale * [$layer getSpacing $wide $wide]}]
        set pin   [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign [bloat $pin $space] x1 y1 x2 y2
        set zone  [list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] \
          [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]
        lappend clearances [list [$layer getName] [$bterm getName] $pin $zone [bloat $zone $space]]
      }
    }
  }

  # Every shape of the slice on a pin's layer inside its clearance must
  # belong to the pin, touching it or a shape that does. The metal abstract
  # holds the slice's own shapes, merged where they touch, so anything else
  # there is another net's wire that the top would see bare.
  write_abstract_lef -bloat_factor 0 $metal_lef
  set bands [dict create]
  foreach clearance $clearances {
    lassign $clearance layer name pin zone reach
    for {set band [expr {[lindex $reach 1] / $dbu}]} {$band <= [lindex $reach 3] / $dbu} {incr band} {
      dict lappend bands [list $layer $band] $clearance
    }
  }
  set pin_layers [lsort -unique [lmap clearance $clearances {lindex $clearance 0}]]
  set near [dict create]
  dict for {layer rects} [lef_obstructions $metal_lef $dbu $pin_layers] {
    foreach rect $rects {
      for {set band [expr {[lindex $rect 1] / $dbu}]} {$band <= [lindex $rect 3] / $dbu} {incr band} {
        if {![dict exists $bands [list $layer $band]]} {
          continue
        }
        foreach clearance [dict get $bands [list $layer $band]] {
          lassign $clearance - name pin zone reach
          if {[overlaps $rect $reach]} {
            dict lappend near $name $rect
          }
        }
      }
    }
  }

  set exposed {}
  foreach clearance $clearances {
    lassign $clearance layer name pin zone reach
    if {![dict exists $near $name]} {
      continue
    }
    set own   [list $pin]
    set other [lsort -unique [dict get $near $name]]
    set grown 1
    while {$grown} {
      set grown 0
      set left {}
      foreach rect $other {
        set touching 0
        foreach shape $own {
          if {[overlaps [bloat $rect 1] $shape]} {
            set touching 1
            break
          }
        }
        if {$touching} {
          lappend own $rect
          set grown 1
        } else {
          lappend left $rect
        }
      }
      set other $left
    }
    foreach rect $other {
      if {[overlaps $rect $zone]} {
        lappend exposed "$name ([join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]])"
      }
    }
  }
  if {[llength $exposed]} {
    error "views: [llength $exposed] shapes of other nets inside the pin clearances: [lrange $exposed 0 4]"
  }

  # Cover less the clearances. write_abstract_lef stops the cover at the
  # extent of the slice's shapes, 0.517 um inside its north and south
  # edges, and the top routed in those strips (run t15), so the cover is
  # drawn over the whole outline.
  # Every routing layer up to the slice's top layer is covered, used yet or
  # not, so that an abstract written before routing (VIEWS_FROM=cts) blocks
  # the same layers as the routed slice's.
  set cover   [lef_obstructions $cover_lef $dbu]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set ordered [dict create]
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      dict set ordered $name [list $outline]
    } elseif {[dict exists $cover $name]} {
      dict set ordered $name [list $outline]
    }
  }
  foreach name [dict keys $cover] {
    if {![dict exists $ordered $name]} {
      error "views: obstruction layer $name is not a layer of the technology"
    }
  }
  set cover $ordered
  set cleared 0
  foreach clearance $clearances {
    lassign $clearance layer name pin zone
    if {[dict exists $cover $layer]} {
      dict set cover $layer [subtract_box [dict get $cover $layer] $zone]
      incr cleared
    }
  }
  set in [open $cover_lef]
  set text [read $in]
  close $in
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "views: no obstructions in $cover_lef"
  }
  set section "\n  OBS\n"
  dict for {layer rects} $cover {
    append section "    LAYER $layer ;\n"
    foreach rect $rects {
      append section "      RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
    }
  }
  append section "  END\n"
  set out [open $lef_out w]
  puts -nonewline $out [string replace $text {*}$span $section]
  close $out
  file delete $cover_lef $metal_lef
  puts "views: abstract with $cleared pin clearances, [file size $lef_out] bytes"
}

# Every signal port must appear in the model, as a pin or a bus
set in [open $lib_out]
set model [read $in]
close $in
set missing {}
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [regsub {\[\d+\]$} [$bterm getName] ""]
  if {[lsearch -exact $names $name] < 0} {
    lappend names $name
    if {![regexp "(pin|bus)\\(\"?[string map {[ \\[ ] \\]} $name]\"?\\)" $model]} {
      lappend missing $name
    }
  }
}
if {[llength $missing]} {
  error "views: $lib_out lacks the ports $missing"
}
puts "views: $corner model of [$block getName] with all [llength $names] ports"
