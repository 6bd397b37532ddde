# ============================================================================
# pll_straps.tcl : M8 straps of VDDA and VSSA across the PLL (pdn.tcl)
# ============================================================================
#
# Sign-off draws the PLL's 6 mA at the macro's centre, and its pad covers
# the west half of the PLL, so the current runs east along the PLL's M6
# pin bars (0.544 um) from the M9 straps under the pad. Run t30e read
# 1.0023% of VDDA drop against 1%. M8 straps across the PLL, joined to
# every M9 strap of their net, carry the current east above the bars and
# drop it to them at the M9 straps near the centre.
#
# pdngen cannot draw them: with M8 straps in the PLL's grid it leaves out
# every M6 to M9 stack (the bars are then unconnected), one instance takes
# one grid only, and an M6 to M8 connection over a bar is one via the
# bar's length, whose M7 pad breaks M7.W.2. So the straps are drawn here,
# after pdngen, one in each gap between a bar of their net and the next
# bar of the other net: from the middle of their own bar, over their own
# net's stack pads there, to SPACE_UM short of the other net's bar (M8.S.8:
# M8 shapes with an edge of 1 um or more keep 1 um apart, and the stacks'
# M8 pads are 1.6 um long), with a via to each M9 strap of their net at
# the strap's far edge, clear of the stack's cuts on the bar. The via is
# pdngen's own M8 to M9 via of these stacks (1.6 by 0.536 um).

proc pll_m8_straps {pll space_um} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set m6    [$tech findLayer M6]
  set m8    [$tech findLayer M8]
  set m9    [$tech findLayer M9]
  set space [dbu $space_um]
  lassign [$pll getLocation] px py
  if {[$pll getOrient] ne "R0"} {
    error "pll_straps: [$pll getName] is not in R0"
  }

  # The stacks' M8 to M9 via: the M9 straps' width across, under a bar's
  # height along
  set via ""
  foreach candidate [$block getVias] {
    set box [$candidate getBBox]
    if {[$candidate getBottomLayer] eq $m8 && [$candidate getTopLayer] eq $m9 &&
        [$box getDX] == [dbu 1.6] && [$box getDY] >= [dbu 0.5] && [$box getDY] <= [dbu 0.544]} {
      set via $candidate
      break
    }
  }
  if {$via eq ""} {
    error "pll_straps: no M8 to M9 via of 1.6 by 0.5 to 0.544 um in the block"
  }
  set via_height [[$via getBBox] getDY]

  # Bars of each net, as y ranges in the die
  set bars {}
  foreach name {VDDA VSSA} {
    foreach mpin [[[$pll getMaster] findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m6} {
          lappend bars [list [expr {$py + [$box yMin]}] [expr {$py + [$box yMax]}] $name \
            [expr {$px + [$box xMin]}] [expr {$px + [$box xMax]}]]
        }
      }
    }
  }
  set bars [lsort -integer -index 0 $bars]

  # M9 straps of each net over the PLL
  set straps [dict create VDDA {} VSSA {}]
  foreach name {VDDA VSSA} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9} {
          dict lappend straps $name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set drawn 0
  set vias  0
  for {set index 0} {$index < [llength $bars] - 1} {incr index} {
    lassign [lindex $bars $index] low_bottom low_top name
    lassign [lindex $bars [expr {$index + 1}]] high_bottom - other
    if {$other eq $name} {
      continue
    }
    set y0 [expr {($low_bottom + $low_top) / 2}]
    set y1 [expr {$high_bottom - $space}]
    if {$y1 - $low_top < $via_height + [dbu 0.3]} {
      error "pll_straps: the gap above the $name bar at y [microns $low_top] um leaves [microns [expr {$y1 - $low_top}]] um for the strap"
    }
    set via_y [expr {$y1 - $via_height / 2}]
    set own [dict get $straps $name]
    if {[llength $own] < 2} {
      error "pll_straps: fewer than two M9 $name straps"
    }
    set sx0 [tcl::mathfunc::min {*}[lmap s $own {lindex $s 0}]]
    set sx1 [tcl::mathfunc::max {*}[lmap s $own {lindex $s 1}]]
    # The M9 straps that reach the gap; pdngen ends each at the last bar
    # it joins, so the topmost gap may have none
    set crossing {}
    foreach s $own {
      lassign $s mx0 mx1 my0 my1
      if {$my0 <= $y0 && $my1 >= $y1} {
        lappend crossing [expr {($mx0 + $mx1) / 2}]
      }
    }
    if {[llength $crossing] < 2} {
      puts "pll_straps: no strap above the $name bar at y [microns $low_top] um, [llength $crossing] M9 straps reach it"
      continue
    }
    set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
    odb::dbSBox_create $swire $m8 $sx0 $y0 $sx1 $y1 STRIPE
    incr drawn
    foreach x $crossing {
      odb::dbSBox_create $swire $via $x $via_y STRIPE
      incr vias
    }
  }
  if {$drawn == 0} {
    error "pll_straps: no gap between bars of the two nets"
  }
  puts "pll_straps: $drawn M8 straps across [$pll getName], $space_um um from the other net's bars, $vias vias to M9"
  return $drawn
}
