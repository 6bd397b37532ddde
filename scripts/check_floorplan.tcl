# ============================================================================
# check_floorplan.tcl : placed slice against the floorplan and scan targets
# ============================================================================

# Run by OpenROAD on the placed database, with the flow settings in the
# environment (make slice-check).

foreach name {STAGE_IN SYNTH_STAT SLICE_UTIL_PCT SLICE_UTIL_TOL_PCT MACRO_HALO_UM
              ROW_MIN_UM MAX_ROUTING_LAYER SCAN_ENABLE_PORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL setting $name is missing"
    exit 1
  }
}

read_db $::env(STAGE_IN)

set db     [ord::get_db]
set tech   [$db getTech]
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set faults 0

proc fail {message} {
  upvar #0 faults faults
  puts "FAIL $message"
  incr faults
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
switch $fault {
  "" {}
  pin_side {
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL"} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        place_pin -pin_name [$bterm getName] -layer M4 \
          -location [list [um [$die xMax]] [um [$box yMin]]] -pin_size {0.096 0.024} \
          -force_to_die_boundary
        break
      }
    }
  }
  macro_orientation {
    foreach inst $macros {
      if {[$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
      }
    }
  }
  scan_flop {
    foreach inst $cells {
      if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        [$inst findITerm SE] disconnect
        [$inst findITerm SI] disconnect
        $inst swapMaster [$db findMaster DFFHQNx${drive}_ASAP7_75t_$flavour]
        break
      }
    }
  }
  default {
    puts "FAIL unknown fault $fault"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, as the plan counts it
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {100.0 * $used / $core_area}]
set target $::env(SLICE_UTIL_PCT)
set tolerance $::env(SLICE_UTIL_TOL_PCT)
if {abs($util - $target) > $tolerance} {
  fail [format "utilization %.1f%% is outside %s +- %s%%" $util $target $tolerance]
} else {
  puts [format "PASS utilization %.1f%% (plan %s +- %s%%)" $util $target $tolerance]
}

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------

set halo [ord::microns_to_dbu $::env(MACRO_HALO_UM)]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      if {$intruders < 10} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside macro keep-outs of $::env(MACRO_HALO_UM) um"
} else {
  puts "PASS macro keep-outs of $::env(MACRO_HALO_UM) um are clear"
}

# Rows beside macros must be long enough to hold a tap at each end
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $::env(ROW_MIN_UM)} {
    incr short_rows
  }
}
if {$short_rows > 0} {
  fail "$short_rows rows shorter than $::env(ROW_MIN_UM) um"
} else {
  puts "PASS [llength [$block getRows]] rows, none shorter than $::env(ROW_MIN_UM) um"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set wrong 0
set low  [$die yMax]
set high [$die yMin]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    puts "  [$bterm getName] has [llength $pins] pins"
    incr wrong
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "other"}]
  set want [expr {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne $::env(CLOCK_PORT) ? "west" : "east"}]
  if {[$bterm getName] eq $::env(CLOCK_PORT)} {
    set clock_offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
  }
  if {$side ne $want} {
    puts "  [$bterm getName] ([$bterm getIoType]) is on the $side edge"
    incr wrong
  }
  set low  [expr {min($low, [$box yMin])}]
  set high [expr {max($high, [$box yMax])}]
}
set centre_offset [expr {abs(($low + $high) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
if {![info exists clock_offset]} {
  fail "no pin for the clock port $::env(CLOCK_PORT)"
} elseif {[um $clock_offset] > 2.0} {
  fail [format "clock pin %.2f um off mid-height" [um $clock_offset]]
} elseif {$wrong > 0} {
  fail "$wrong pins off their side (inputs west, outputs and the clock pin east)"
} elseif {[um $centre_offset] > 2.0} {
  fail [format "pins are centred %.2f um off mid-height" [um $centre_offset]]
} else {
  puts [format "PASS pins on their sides, centred on mid-height within %.2f um" [um $centre_offset]]
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# In each tier, from west to east: R0, MY, R0, MY. The weight banks sit in
# the middle pair of slots, facing the MAC column.
set tiers {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
    dict lappend tiers [[$macro getBBox] yMin] $macro
  } elseif {[$macro getOrient] ne "R0"} {
    fail "[$macro getName] is [$macro getOrient], planned R0"
  }
}
set planned {R0 MY R0 MY}
set bad_orient 0
dict for {y row} $tiers {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  if {[llength $row] != 4} {
    fail "tier at [um $y] um holds [llength $row] SRAMs, planned 4"
    continue
  }
  foreach macro $row orient $planned slot {0 1 2 3} {
    if {[$macro getOrient] ne $orient} {
      puts "  [$macro getName] is [$macro getOrient], planned $orient"
      incr bad_orient
    }
    if {[regexp {wgt|weight} [$macro getName]] && $slot in {0 3}} {
      puts "  weight bank [$macro getName] faces an edge column"
      incr bad_orient
    }
  }
}
if {[dict size $tiers] != 2} {
  fail "[dict size $tiers] SRAM tiers, planned 2"
} elseif {$bad_orient > 0} {
  fail "$bad_orient SRAMs off their planned orientation or slot"
} else {
  puts "PASS SRAMs in two tiers of R0 MY R0 MY, weight banks facing the middle"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set limit     [$tech findLayer M6]
if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] > [$limit getRoutingLevel]} {
  fail "flow routes signals up to $::env(MAX_ROUTING_LAYER), above M6"
}
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$limit getRoutingLevel]} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes > 0} {
  fail "$high_shapes pin or supply shapes above M6"
} else {
  puts "PASS signal layers up to $::env(MAX_ROUTING_LAYER), no shape above M6"
}

# ----------------------------------------------------------------------------
# Scan flops and clock gates
# ----------------------------------------------------------------------------

set stat [open $::env(SYNTH_STAT)]
set stat_text [read $stat]
close $stat
if {![regexp {flops \(DFFHQN\)\s+(\d+)} $stat_text -> synth_flops] ||
    ![regexp {clock gates \(ICG\)\s+(\d+)} $stat_text -> synth_gates]} {
  puts "FAIL flop and clock gate counts missing from $::env(SYNTH_STAT)"
  exit 1
}

set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Timing repair may have buffered the scan enable
proc from_enable {net} {
  upvar #0 enable_net enable_net
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {$net eq $enable_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set scan_flops 0
set plain_flops 0
set gates 0
set loose_gates 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![from_enable [[$inst findITerm SE] getNet]]} {
      incr plain_flops
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain_flops
  } elseif {[string match ICG* $master]} {
    incr gates
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}
        || [[$inst findITerm GCLK] getNet] eq "NULL"
        || ![from_enable [[$inst findITerm SE] getNet]]} {
      incr loose_gates
    }
  }
}
if {$plain_flops > 0 || $scan_flops != $synth_flops} {
  fail "$scan_flops scan flops for $synth_flops synthesized, $plain_flops flops without scan"
} else {
  puts "PASS $scan_flops flops are scan flops on $::env(SCAN_ENABLE_PORT)"
}
if {$gates != $synth_gates || $loose_gates > 0} {
  fail "$gates clock gates for $synth_gates synthesized, $loose_gates not in place"
} else {
  puts "PASS $gates clock gates placed, test enable on $::env(SCAN_ENABLE_PORT)"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$faults > 0} {
  puts "FAIL check_floorplan: $faults targets missed"
  exit 1
}
puts "PASS check_floorplan"
