# ============================================================================
# eco_route.tcl : ECO detailed route with the untouched wires kept
# ============================================================================

# With the old wires in place the router can find no access point on a
# pin of an untouched net (DRT-1231) and stop. The nets of those pins lose
# their wires and the route runs again.
proc eco_detailed_route {block attempts args} {
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log ""
    if {![catch {tee -variable log [list detailed_route {*}$args]} message]} {
      return [expr {$attempt - 1}]
    }
    set pins [dict create]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"] {
      dict set pins $pin 1
    }
    if {[dict size $pins] == 0} {
      error "eco: detailed route stopped: $message"
    }
    set cleared 0
    foreach pin [dict keys $pins] {
      set net NULL
      set slash [string last / $pin]
      if {$slash < 0} {
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      } else {
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net eq "NULL"} {
        error "eco: no net found for pin $pin without access point"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      puts "eco: pin $pin has no access point, wire of [$net getName] destroyed"
    }
    puts "eco: detailed route attempt $attempt stopped on [dict size $pins] pins, $cleared wires destroyed"
  }
  error "eco: detailed route stopped after $attempts attempts"
}

# Wires kept over a cell that the ECO placed or moved can short its pins,
# and the router does not take them up. Every wire with a shape within
# the margin of such a cell, on the given layers, goes.
proc clear_wires_over {block insts margin_um layers} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set bin [expr {10 * $dbu}]
  set boxes [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set x [expr {[lindex $rect 0] / $bin}]} {$x <= [lindex $rect 2] / $bin} {incr x} {
      for {set y [expr {[lindex $rect 1] / $bin}]} {$y <= [lindex $rect 3] / $bin} {incr y} {
        dict lappend boxes $x,$y $rect
      }
    }
  }
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set hit 0
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {!$hit && [$walker getNextPath $path]} {
      while {!$hit && [$walker getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set via [$item getTechVia]
          set layer [expr {$via eq "NULL" ? "NULL" : [$via getBottomLayer]}]
        } else {
          set layer [$item getTechLayer]
        }
        if {$layer ne "NULL" && [$layer getName] ni $layers} {
          continue
        }
        set x0 [$item xMin]
        set y0 [$item yMin]
        set x1 [$item xMax]
        set y1 [$item yMax]
        for {set x [expr {$x0 / $bin}]} {!$hit && $x <= $x1 / $bin} {incr x} {
          for {set y [expr {$y0 / $bin}]} {!$hit && $y <= $y1 / $bin} {incr y} {
            if {![dict exists $boxes $x,$y]} {
              continue
            }
            foreach rect [dict get $boxes $x,$y] {
              if {$x0 < [lindex $rect 2] && $x1 > [lindex $rect 0] &&
                  $y0 < [lindex $rect 3] && $y1 > [lindex $rect 1]} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}
