# ============================================================================
# global_route.tcl : bf_top global route and repair on its parasitics
# ============================================================================

source flow/top/load.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/lib/clock_tree.tcl
source flow/top/clock_trunk.tcl
source flow/top/clock_balance.tcl

set corners {SS FF}
load_corner_stage $::env(STAGE_IN) $corners
set ::clock_tree_built 1
read_flow_constraints $::env(SDC) $::env(SCAN_ENABLE_PORT)
set_top_rc

set report $::env(REPORT)
set work   $::env(ROUTE_WORK)
file mkdir [file dirname $report] $work

proc summary {report lines} {
  set out [open $report a]
  puts $out $lines
  close $out
  puts $lines
}

close [open $report w]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Macro pins on the track grid
# ----------------------------------------------------------------------------

# The slice's abstract and the PLL's LEF clear each signal pin on its own
# layer, and the floorplan puts every macro origin on the M4 and M5 track
# grid. A pin whose centre misses the top's tracks gets no access point
# (DRT-0073) only after the repeaters are placed, so the stage stops here on
# one. The macros stand in R0.
set block    [ord::get_db_block]
set off_grid {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "global_route: [$inst getName] is not in R0"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$box isVia] || $layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set axis   Y
          set centre [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
        } else {
          set axis   X
          set centre [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
        }
        set on_track 0
        for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
          lassign [$grid getGridPattern$axis $index] first count step
          if {$centre >= $first && ($centre - $first) % $step == 0} {
            set on_track 1
          }
        }
        if {!$on_track} {
          lappend off_grid "[$inst getName]/[[$iterm getMTerm] getName] ([$layer getName])"
        }
      }
    }
  }
}
if {[llength $off_grid]} {
  error "global_route: [llength $off_grid] macro pins off the top's tracks: [lrange $off_grid 0 4]"
}
puts "global_route: every macro pin on the top's tracks"

# ----------------------------------------------------------------------------
# Slice edges on the layer above the slices
# ----------------------------------------------------------------------------

# The slices block M1 to M6 and the top runs M7 over them. In runs t23 and
# t24 the router ran a net up a channel on the M7 track 64 nm inside slice
# 5's west edge and dropped to M6 there, onto the slice's VSS strap: the
# one short that the detailed route left, and the one that lvs found on
# t24. A strip of SLICE_EDGE_KEEPOUT (layer and width in um) inside each
# slice's west and east edges is blocked, so that a net coming down to a
# slice pin leaves M7 in the channel.
lassign $::env(SLICE_EDGE_KEEPOUT) keepout_layer keepout_um
set layer [[[ord::get_db] getTech] findLayer $keepout_layer]
if {$layer eq "NULL"} {
  error "global_route: no layer $keepout_layer for the slice edge keepout"
}
set strip [ord::microns_to_dbu $keepout_um]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bf_slice"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  odb::dbObstruction_create $block $layer [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  incr strips 2
}
puts "global_route: $strips strips of $keepout_um um blocked on $keepout_layer inside the slices' west and east edges"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis gives each constant one tie cell, so the slice_id pins of all
# eight slices hang on two nets that span the die. Each load gets its own.
foreach tie [list $::env(TIE_LO) $::env(TIE_HI)] {
  lassign $tie cell port
  repair_tie_fanout -separation 1 [get_lib_pins */$cell/$port]
}

# ----------------------------------------------------------------------------
# Repeaters in the spine
# ----------------------------------------------------------------------------

# The slices block M1 to M6 and M7 runs north-south, so a net cannot cross
# a slice row from west to east. The placer does not know that, and the
# global router's first routes ran straight across the slices, which took
# it over an hour of congestion iterations to undo. A load on the far side
# of a slice from its driver, in the same row, gets a buffer in the spine
# above its own channel, so that both halves of the net have a short route
# along the channels and the spine.
proc pin_xy {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bf_slice"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set row_bottoms [lsort -integer [dict keys $rows]]
if {[llength $row_bottoms] != 2} {
  error "global_route: expected two rows of slices, found [llength $row_bottoms]"
}
set south_top  [lindex [lindex [dict get $rows [lindex $row_bottoms 0]] 0] 2]
set spine_y    [expr {($south_top + [lindex $row_bottoms 1]) / 2}]

set master [[ord::get_db] findMaster $::env(SPINE_BUFFER)]
if {$master eq "NULL"} {
  error "global_route: no cell $::env(SPINE_BUFFER) for the spine repeaters"
}
set input_pin  A
set output_pin Y
set crossing   [ord::microns_to_dbu 10]
set repeaters 0
set repeated_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    continue
  }
  lassign [pin_xy $driver] driver_x driver_y

  # Far loads, grouped by the channel they stand in
  set groups [dict create]
  foreach load $loads {
    lassign [pin_xy $load] load_x load_y
    foreach bottom $row_bottoms {
      foreach slice [dict get $rows $bottom] {
        lassign $slice x1 x2 y2
        set span [expr {min(max($driver_x, $load_x), $x2) - max(min($driver_x, $load_x), $x1)}]
        if {$driver_y > $bottom && $driver_y < $y2 && $load_y > $bottom && $load_y < $y2 && \
            $span > $crossing} {
          set channel 0
          foreach other [dict get $rows $bottom] {
            if {([lindex $other 0] + [lindex $other 1]) / 2 < $load_x} {
              incr channel
            }
          }
          dict lappend groups $channel $load
          break
        }
      }
    }
  }
  if {![dict size $groups]} {
    continue
  }
  incr repeated_nets
  dict for {channel members} $groups {
    set xs [lmap load $members {lindex [pin_xy $load] 0}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set name "spine_repeater_$repeaters"
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    foreach load $members {
      $load disconnect
      $load connect $new_net
    }
    [$buffer findITerm $input_pin] connect $net
    [$buffer findITerm $output_pin] connect $new_net
    $buffer setLocation $x [expr {$spine_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr repeaters
  }
}
puts "global_route: $repeaters repeaters in the spine on $repeated_nets nets that would cross a slice"

detailed_placement
global_connect
if {[check_supply_pins] + [check_supply_grid] > 0} {
  error "global_route: supplies incomplete after the repeaters"
}

pin_access

# Clock nets go to the global router without the tree builder's
# non-default rules; the trunk's own rule stays, except in a trial that
# may end with overflow, where the router would repeat its iterations once
# for each net that keeps a rule. With them, every set of
# congestion iterations that ended with overflow dropped the rule of one
# net (GRT-0273) and began again, and a trial route of the top was still in
# global routing after 75 minutes.
#
# The branches from the taps to the slice clock pins lose the rule too. They
# run 100 um along a 12 um channel into the band of slice pins, and with the
# rule kept there the global route of run t22 had not converged after 50
# iterations (with it taken off, 18).
set ndr_nets 0
set branch_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  set branch 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set branch 1
    }
  }
  if {[$rule getName] ne "clock_trunk" || $::env(ROUTE_MAX_OVERFLOW) > 0 || $branch} {
    $net setNonDefaultRule NULL
    incr ndr_nets
    incr branch_nets $branch
  }
}
puts "global_route: non-default rules taken off $ndr_nets clock nets, $branch_nets of them branches to slice pins"

# Congestion is allowed here only so that its size can be reported;
# overflow above ROUTE_MAX_OVERFLOW (0 in the flow) stops the stage before
# detailed routing. A larger limit lets a trial go on to a layout whose
# markers then show where the overflow was.
proc route_globally {congestion} {
  tee -variable messages [list global_route -congestion_iterations $::env(GRT_ITERATIONS) \
    -allow_congestion -congestion_report_file $congestion -verbose]
  set overflow -1
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[-\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow < 0} {
    error "global_route: no overflow total in the global router's report"
  }
  return $overflow
}

set overflow [route_globally $work/congestion.rpt]
estimate_parasitics -global_routing
summary $report [block_insertion_lines groute core_clk $::env(SLICE_BUDGET_PS)]
summary $report [timing_summary groute $corners]
summary $report "groute   overflow $overflow"

if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  write_stage $work/groute_overflow.odb
  error "global_route: $overflow overflow after global routing, stopped before detailed routing"
}
if {$overflow > 0} {
  summary $report "groute   WARNING: detailed routing goes on with $overflow overflow (ROUTE_MAX_OVERFLOW $::env(ROUTE_MAX_OVERFLOW))"
}
set congestion_flag [expr {$overflow > 0 ? "-allow_congestion" : ""}]

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

# GRT_REPAIR: none, design (slew, capacitance and fanout only) or full
# (also setup and hold). On the top of run t15, setup repair on the global
# routes left its worst endpoint at -333.7 ps after 900 passes (the enable
# of a lane stage's clock gate behind an input port). The RTL no longer
# lets a port reach a clock gate enable (run m06), so the flow repairs
# setup and hold here again. Setup repair went on for over 2,000
# iterations at an unchanged worst slack on the rippled energy sums of
# runs t21 and t22, past its -max_iterations bound, and ended after 1,429
# once the sums were carry trees (run t23). A stalled setup repair must
# still be stopped by hand.

# Hold on the global routes. repair_timing -hold did not end on the top
# in runs t21 to t23: each time it came to endpoints that it could not
# bring to its margin (u_reg_port.pll_div_q[14]/SI in t22,
# u_lyr_in.g_sym_done[3].u_return.stages[2]/D in t23, +1 ps against
# 15 ps) and went on past 500 iterations without gain, past its
# -max_iterations bound, until it was stopped. Hold is mended here in
# bounded rounds instead. Each endpoint under the margin whose setup
# keeps SETUP_SPARE gets a buffer of its own on its load pin, placed at
# the pin, and the rest are listed. The scan flop has QN alone, so a
# chain's SI pin shares its net with functional loads, and a buffer at
# the pin leaves those loads alone.
proc mend_hold_endpoints {margin buffer setup_spare rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    foreach end [find_timing_paths -path_delay min \
                 -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [list [$end pin] [sta::time_sta_ui [$end slack]]]
    }
    # Setup is read after the hold ends are listed, since a setup query
    # renews the search and frees the path ends
    set pins {}
    foreach item $ends {
      lassign $item pin hold
      set setup [get_property $pin slack_max]
      if {$setup > $setup_spare} {
        lappend pins [list $pin $hold $setup]
      } elseif {$round == 1} {
        puts [format "global_route: %s hold %.1f ps, setup %.1f ps too small for a buffer" \
          [get_full_name $pin] $hold $setup]
      }
    }
    puts "global_route: hold round $round, [llength $ends] endpoints under $margin ps, [llength $pins] buffered"
    if {[llength $pins] == 0} {
      break
    }
    foreach item $pins {
      lassign $item pin hold setup
      # An output port's buffer goes at the input of the port's driver, so
      # that the port alone is delayed. In run t24 the ports were left out,
      # and 87 lane outputs missed hold at FF, by up to 33.6 ps.
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} {
        set bterm  [[ord::get_db_block] findBTerm [get_full_name $pin]]
        set driver [expr {$bterm eq "NULL" ? "NULL" : [balance_net_driver [$bterm getNet]]}]
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [$driver isDoNotTouch]} {
          puts [format "global_route: %s hold %.1f ps is a port without a buffer to delay, not mended" [get_full_name $pin] $hold]
          continue
        }
        set db_pin [$driver findITerm A]
        set pin    [sta::find_pin [$driver getName]/A]
      }
      # At a slice pin the buffer stands at the pin, not at the slice's origin
      lassign [$db_pin getAvgXY] found x y
      if {!$found} {
        lassign [[$db_pin getInst] getLocation] x y
      }
      # As many buffers as the shortfall needs at one buffer's delay at FF,
      # as far as setup keeps its spare at one buffer's delay at SS
      # (HOLD_BUFFER_STEP_PS). With one buffer an endpoint and round, run
      # t28 left cfg_clk scan paths at -97.9 ps after three rounds, with
      # setup to spare.
      lassign $::env(HOLD_BUFFER_STEP_PS) step_fast step_slow
      set need  [expr {int(ceil(($margin - $hold) / $step_fast))}]
      set room  [expr {int(floor(($setup - $setup_spare) / $step_slow))}]
      set count [expr {max(1, min($need, $room, $::env(HOLD_CHAIN_MAX)))}]
      for {set index 0} {$index < $count} {incr index} {
        incr total
        insert_buffer -buffer_cell $buffer -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name grt_hold_$total -net_name grt_hold_net_$total
      }
    }
  }
  puts "global_route: $total hold buffers at endpoints"
  return $total
}

set repair $::env(GRT_REPAIR)
if {$repair ni {none design full}} {
  error "global_route: GRT_REPAIR is none, design or full, not $repair"
}
if {$repair ne "none"} {
  # The tree stage keeps its clock gates from repair, and repair_design
  # then stops (RSZ-3006) on a long scan enable net that ends on one. The
  # gates are released here, and cloning stays off so that no gate is
  # copied without a tree.
  set released {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [regexp {^ICG} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      lappend released $inst
    }
  }
  puts "global_route: [llength $released] clock gates released for repair"

  # Inputs that the functional constraints hold by case analysis are left
  # alone by repair_design. In run t23 scan_mode so reached the register
  # clock mux's select over 310 um without a buffer (786 ps of slew at SS),
  # and the mux's select inverter drove the other select from beside the
  # port (873 ps). They are released for this repair and set again after it.
  set held {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] eq "input"} {
      set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        lappend held [list $port $value]
      }
    }
  }
  foreach item $held {
    unset_case_analysis [lindex $item 0]
  }
  puts "global_route: [llength $held] inputs released from case analysis for repair: [lmap item $held {get_full_name [lindex $item 0]}]"
  # The repair works to a slew margin and a wire length limit where they
  # are given (GRT_SLEW_MARGIN_PCT, GRT_MAX_WIRE_UM; see flow/top.mk for
  # why both are 0 in the flow): in run t24 the extraction found 136 pins
  # over the 320 ps limit at SS, at the ends of nets of 160 to 210 um (x4
  # drivers up a channel to the spine) that the global routes' estimate
  # had kept under it. Each repeater on a long wire has the global router
  # route its dirty nets again, which made both settings far slower.
  set design_options [list -slew_margin $::env(GRT_SLEW_MARGIN_PCT)]
  if {$::env(GRT_MAX_WIRE_UM) > 0} {
    lappend design_options -max_wire_length $::env(GRT_MAX_WIRE_UM)
  }
  repair_design {*}$design_options
  foreach item $held {
    set_case_analysis [lindex $item 1] [lindex $item 0]
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$congestion_flag -congestion_report_file $work/congestion_design.rpt

  # Clock balance on the global routes (clock_balance.tcl): the register
  # groups against the slice flops where BALANCE_GROUPS is 1 (otherwise
  # they are only reported), and in shift mode the register and reference
  # trees against the core tree, in rounds, each followed by an
  # incremental global route of the changed nets. On t25's placement, the
  # groups' balance took setup after repair from -59.0 ps (run t28,
  # without it) to -106.2 ps (t27, with it) at SS, with hold at FF
  # unchanged (-97.9 and -97.3 ps). The slice flops' mean is not what the
  # paths into the slices see: the slice's view gives its inputs setup of
  # -90 to -135 ps at SS, a capture about that long after the pin, while
  # the target takes the midpoint of its clock tree paths, 236 ps
  # (runs/t27_top_route.rst). repair_design has by now
  # buffered the scan clock's nets, which the shift trees' balance counts.
  # The edits go in by insert_buffer, which routes the changed nets
  # globally itself; legalisation follows each round inside an incremental
  # global route, and every reading follows a fresh estimate.
  balance_trunk_count
  estimate_parasitics -global_routing
  for {set round 1} {$round <= $::env(GRT_BALANCE_ROUNDS)} {incr round} {
    lassign [balance_groups_round balance$round $::env(BALANCE_GROUPS)] lines moved
    lassign [balance_shift_round balance$round 1] shift_lines shift_moved
    summary $report [join [concat $lines $shift_lines] "\n"]
    if {$moved + $shift_moved == 0} {
      break
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$congestion_flag -congestion_report_file $work/congestion_balance$round.rpt
    estimate_parasitics -global_routing
  }
  lassign [balance_groups_round balanced 0] lines
  lassign [balance_shift_round balanced 0] shift_lines
  summary $report [join [concat $lines $shift_lines] "\n"]
  summary $report [block_insertion_lines balanced core_clk $::env(SLICE_BUDGET_PS)]

  if {$repair eq "full"} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_gate_cloning \
      -max_iterations $::env(GRT_SETUP_ITERATIONS) -verbose
    mend_hold_endpoints $::env(HOLD_MARGIN_PS) $::env(HOLD_BUFFER) $::env(HOLD_SETUP_SPARE_PS) \
      $::env(HOLD_ROUNDS)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$congestion_flag -congestion_report_file $work/congestion_timing.rpt
  }

  foreach inst $released {
    $inst setDoNotTouch 1
  }
}

check_placement -verbose
global_connect
if {[check_supply_pins] + [check_supply_grid] > 0} {
  error "global_route: supplies incomplete"
}

estimate_parasitics -global_routing
summary $report [timing_summary repaired $corners]
summary $report [design_area_line repaired]

# Detailed routing takes most of the run, so the stage stops here when the
# timing is far from closure and the RTL or floorplan must change first.
set scene   [sta::find_scene SS]
set setup   [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set scene   [sta::find_scene FF]
set hold    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
if {$setup < $::env(ROUTE_STOP_SETUP_PS) || $hold < $::env(ROUTE_STOP_HOLD_PS)} {
  write_stage $work/groute_timing.odb
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
  error [format "global_route: setup %.1f ps at SS or hold %.1f ps at FF is past the stop limit" $setup $hold]
}

# The worst paths of the repaired global routes, for reading beside the
# figures above
set paths $work/repaired_paths.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $paths

# The global routes' guides are kept in the database, and the detailed
# route (route.tcl) starts from it as a stage of its own, so that a
# detailed route that is stopped costs only itself.
write_stage $::env(STAGE_OUT)
