# ============================================================================
# pdn.tcl : bf_top power grid, digital mesh and PLL supply
# ============================================================================

source flow/top/load.tcl
source flow/top/pll_straps.tcl

load_top_stage $::env(STAGE_IN)

set pll [lindex [find_macros fracn_pll *] 0]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD  -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern ^[$pll getName]$ -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern ^[$pll getName]$ -pin_pattern {^VSSA$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# ----------------------------------------------------------------------------
# Slice landings
# ----------------------------------------------------------------------------

# The slice's M6 supply pins are rows of shapes, each centred where one of
# the top's M9 straps of its net crosses. Their pitch and the first VDD
# centre set the M9 straps, and every slice must see them at the same
# places, so the slices stand a whole number of pitches apart.
set slices [find_macros bf_slice *]
set master [[lindex $slices 0] getMaster]
proc pin_shapes {master name layer} {
  set boxes {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
set vdd_pins [pin_shapes $master VDD M6]
set vss_pins [pin_shapes $master VSS M6]
set vdd_rows [lsort -integer -unique [lmap box $vdd_pins {lindex $box 1}]]
set vss_rows [lsort -integer -unique [lmap box $vss_pins {lindex $box 1}]]
set row_y    [lindex $vdd_rows 0]
set centres  [lsort -integer [lmap box $vdd_pins {
  if {[lindex $box 1] != $row_y} continue
  expr {([lindex $box 0] + [lindex $box 2]) / 2}
}]]
set landing_pitch [expr {[lindex $centres 2] - [lindex $centres 1]}]
set landing_x     [expr {[lindex $centres 1] - $landing_pitch}]
if {$landing_pitch < [dbu 8] || $landing_pitch > [dbu 12]} {
  error "pdn: slice pin shapes [microns $landing_pitch] um apart, expected about 10 um"
}
set slice_x0 [[lindex $slices 0] getLocation]
foreach slice $slices {
  set shift [expr {[lindex [$slice getLocation] 0] - [lindex $slice_x0 0]}]
  if {[$slice getOrient] ne "R0" || $shift % $landing_pitch != 0} {
    error "pdn: [$slice getName] at [microns $shift] um from [[lindex $slices 0] getName],\
      not a multiple of the [microns $landing_pitch] um landing pitch, or not in R0"
  }
}
puts "pdn: landings every [microns $landing_pitch] um, first VDD at [microns $landing_x] um in the slice"

# ----------------------------------------------------------------------------
# Digital grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps over the top's own rows, and an M8/M9 mesh
# that takes the bumps. The M5 straps stood at the slice's 5.4 um pitch,
# two pairs in each channel (at 10.8 um the first routed top read its worst
# static drop, 42.6% on VDD, in the channels, where one pair fed the cells),
# and now at half of it (below).
# Cuts above M5 stand at least 0.114 um apart, which meets the V6 and V8
# spacing that pdngen's default arrays break. The M9 straps cross the
# slices at their pin shapes.
set core       [[ord::get_db_block] getCoreArea]
set m9_width   1.6
set m9_pitch   [microns $landing_pitch]
set m9_offset  [microns [expr {([lindex $slice_x0 0] + $landing_x - [$core xMin]) % $landing_pitch}]]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -nets {VDD VSS} -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -nets {VDD VSS} -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um: in runs t24 and t26 the worst drop of each net lay
# where clock buffers or delay stages stand close together in a channel, and
# their current ran along the 18 nm M1 and M2 rails to straps 5.4 um apart
add_pdn_stripe -grid core -layer M5 -nets {VDD VSS} -width 0.12  -spacing 0.072 -pitch 2.7  -offset 1.5
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# A stack from M5 to M8 leaves a pad on M6 as tall as the M8 strap is wide
# (1.6 um), and the deck allows M6 640 nm across its direction (M6.W.2:
# 430 markers in the drc windows of run t26). Five rows of cuts at 0.114 um
# keep the pads near 0.5 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over each slice, M8 straps run in the 4.7 um gaps between the slice's M6
# pairs, so that the stacks from M6 to M9 pass between them, and spread
# the current across the M9 straps. They are 1.0 um wide and 1.0 um apart,
# 0.86 um from the stacks' M8 pads: at 1.1 um and more pdngen dropped most
# of the stacks.
set m6_width  [expr {[lindex $vdd_pins 0 3] - [lindex $vdd_pins 0 1]}]
set gap_low   [expr {max([lindex $vdd_rows 0], [lindex $vss_rows 0]) + $m6_width}]
set gap_high  [expr {min([lindex $vdd_rows 1], [lindex $vss_rows 1])}]
set m8_pitch  [microns [expr {[lindex $vdd_rows 1] - [lindex $vdd_rows 0]}]]
set m8_offset [microns [expr {($gap_low + $gap_high) / 2 - [dbu 1.0]}]]
puts "pdn: slice M8 straps from [microns $gap_low] to [microns $gap_high] um in the slice, every $m8_pitch um"

define_pdn_grid -name slices -macro -cells bf_slice -voltage_domains CORE -halo {1 1 1 1} \
  -starts_with POWER
add_pdn_stripe -grid slices -layer M8 -nets {VDD VSS} -width 1.0 -spacing 1.0 -pitch $m8_pitch \
  -offset $m8_offset
# Likewise a stack from M6 to M9 leaves an M7 pad as wide as the M9 strap
# (1.6 um), against 640 nm for M7 across its direction (M7.W.2). On the
# slices' 0.288 um M6 straps the V6 cuts are the kit's 0.288 um power bars,
# so the pad spans (columns - 1) x 0.114 + 0.288 um: four columns, 0.630 um.
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# PLL supply
# ----------------------------------------------------------------------------

# VDDA and VSSA come from their own M9 straps over the PLL. The 10 um halo
# keeps the digital mesh out of the ring. At a 10 um pitch the first
# routed top read 1.03% of VDDA drop in sign-off, with the whole current
# on the two straps under the pad and then along the PLL's M6 pin bars, so
# the straps stand at 5 um, three of each net under a pad.
define_pdn_grid -name pll -macro -cells [[$pll getMaster] getName] -voltage_domains CORE \
  -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid pll -layer M9 -nets {VDDA VSSA} -width 1.6 -spacing 0.9 -pitch 5.0  -offset 2.0
add_pdn_connect -grid pll -layers {M6 M9} -cut_pitch 0.114 -max_columns 4

pdngen

# VDDA and VSSA straps on M8 across the PLL (pll_straps.tcl)
pll_m8_straps $pll 1.0

# pdngen leaves out a stack that would come too near a strap of the other
# net without a word, so every slice must have one on each pin shape that
# an M9 strap of its net crosses
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set pins [pin_shapes $master $name M6]
  foreach slice $slices {
    set x0 [lindex [$slice getLocation] 0]
    set expected 0
    foreach pin $pins {
      lassign $pin px0 - px1
      foreach strap $straps {
        lassign $strap sx0 sx1
        if {$sx0 >= $x0 + $px0 && $sx1 <= $x0 + $px1} {
          incr expected
          break
        }
      }
    }
    set box   [$slice getBBox]
    set found 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach via [$swire getWires] {
        if {[$via isVia] && [$via getBlockVia] ne "NULL" &&
            [[[$via getBlockVia] getBottomLayer] getName] eq "M6" &&
            [$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] &&
            [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
          incr found
        }
      }
    }
    if {$found != $expected} {
      error "pdn: [$slice getName] has $found $name stacks from M6, expected $expected"
    }
  }
  puts "pdn: $name stacks on every slice pin shape under an M9 strap"
}

# Block pins on the analog M9 straps, which pdngen gives only to the core grid
set m9    [[ord::get_db_tech] findLayer M9]
foreach name {VDDA VSSA} {
  set net   [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

# The analog supply must be in one piece on its own; the digital grid is
# checked once the cells are placed
foreach name {VDDA VSSA} {
  check_power_grid -net $name
}

write_stage $::env(STAGE_OUT)
