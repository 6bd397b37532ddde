# ============================================================================
# eco.tcl : timing and slew ECO on the routed top (make top-eco)
# ============================================================================
#
# The same round as the slice's ECO: extraction, drivers of pins over the
# slew target sized up, a hold buffer at each endpoint under the margin at
# FF whose setup at SS covers it, legalisation of the new and changed cells
# alone, and a new detailed route. ECO_CLEAR_ALL=1 clears every signal wire
# and routes again from the global route's guides, as the slice's ECO does;
# 0 clears only the nets of changed cells and the wires over them, and
# keeps the other wires.

source flow/top/load.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/lib/clock_tree.tcl
source flow/top/clock_trunk.tcl
source flow/top/clock_balance.tcl
source flow/lib/eco_route.tcl

set corners {SS FF}
load_corner_stage $::env(STAGE_IN) $corners
set block [ord::get_db_block]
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

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The input is extracted in a session of its own, so that the wires kept
# for the new detailed route stay whole (flow/lib/extract.tcl)
proc extract_and_time {work name {stage ""}} {
  set_top_rc
  set spef $work/$name.spef
  if {$stage ne ""} {
    if {[catch {exec env STAGE_IN=$stage SPEF_OUT=$spef RCX_RULES=$::env(RCX_RULES) \
                  openroad -threads [thread_count] -no_init -no_splash -exit flow/lib/extract.tcl \
                  > $work/$name.extract.log 2>@1} message]} {
      error "eco: extraction of $stage failed ($message), see $work/$name.extract.log"
    }
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_flow_constraints $::env(SDC) $::env(SCAN_ENABLE_PORT)
}

extract_and_time $work eco_in $::env(STAGE_IN)
summary $report [timing_summary eco_in $corners]
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators}
summary $report "eco_in   slew and capacitance violators:\n$violators"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The placer's grid is set up by one legalisation with every cell locked
# (nothing moves): without it, insert_buffer stopped in the placer's legal
# position search (Opendp::pointOffMacro, floating point exception) on t29's
# global routes
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# What every instance is before the repair, so that changed ones are found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Slew: the driver of every net that has a pin over the limit is sized up
# by one step of its family (x1 to x2 and so on, same
# function and flavour). repair_design does not serve here: on a routed
# database it has only wire load models for the nets (EST-0027) and finds
# nothing to mend.
set drive_steps {xp33 xp5 xp67 x1 x1p5 x2 x3 x4 x5 x6 x8 x10 x12 x13 x16 x24}
proc next_master {name steps} {
  if {![regexp {^(.*?)(xp33|xp5|xp67|x1p5|x\d+)(f?)(_ASAP7_.*)$} $name -> family step fast tail]} {
    return ""
  }
  set index [lsearch -exact $steps $step]
  if {$index < 0} {
    return ""
  }
  foreach bigger [lrange $steps [expr {$index + 1}] end] {
    foreach suffix [list $fast "" f] {
      set master [[ord::get_db] findMaster "$family$bigger$suffix$tail"]
      if {$master eq "NULL"} {
        continue
      }
      # A pattern that bars the cell in place too (the scan flops, placed
      # by the scan stage) does not bar its larger sizes
      set barred 0
      foreach pattern [env_list DONT_USE] {
        if {[string match $pattern [$master getName]] && ![string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        return $master
      }
    }
  }
  return ""
}

# Pins over the slew limit, read from the violator report of the
# constraints' limits; a line that is neither a header nor a violator
# stops the stage
proc slew_violator_drivers {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)$} $line -> name]} {
      error "eco: unparsed slew report line: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no pin $name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $drivers]
}

# The new route moves slews by a few percent, so drivers are sized against a
# tighter target than the limit
set_max_transition $::env(ECO_SLEW_TARGET_PS) [current_design]
set upsized 0
foreach inst [slew_violator_drivers] {
  set from [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    puts "eco: [$inst getName] ($from) is kept from change (clock trunk)"
    continue
  }
  set master [next_master $from $drive_steps]
  if {$master eq ""} {
    puts "eco: no larger cell for [$inst getName] ($from)"
    continue
  }
  if {![$inst swapMaster $master]} {
    error "eco: [$inst getName] does not take [$master getName]"
  }
  puts "eco: [$inst getName] $from -> [$master getName]"
  incr upsized
}
summary $report "eco      $upsized slew drivers sized up"

# Loads still over the target after the sizing, on signal nets, whose
# driver stands over ECO_BRANCH_UM away, get a repeater (ECO_DRIVER_BUFFER)
# halfway between the driver and their centre, one a net: the slew there
# is the long wire's, which a larger driver does not mend. Run t31be's
# sign-off read 68 pins over the limit at SS after 807 sizings, most of
# them at the far ends of repair_design's long-wire buffers (wire*,
# place*, 365 to 509 ps). Clock nets and kept cells are passed over.
proc slew_repeaters {cell far_um} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set loads [dict create]
  set seen [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)$} $line -> name]} {
      error "eco: unparsed slew report line: $line"
    }
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no pin $name"
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getInst] isDoNotTouch]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict lappend loads [$net getName] $iterm
  }
  set added 0
  set lines {}
  dict for {net_name iterms} $loads {
    set net [[ord::get_db_block] findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distance [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]]
    if {$distance <= $far_um} {
      continue
    }
    # Halfway, or a quarter of the way from either end where halfway lies
    # over a slice or the PLL (insert_buffer stopped in the placer's
    # legal position search on a point over a slice, t29's global routes)
    set spot {}
    foreach share {0.5 0.25 0.75} {
      set mx [expr {int($dx + $share * ($cx - $dx))}]
      set my [expr {int($dy + $share * ($cy - $dy))}]
      set inside 0
      foreach box $::eco_block_boxes {
        lassign $box x1 y1 x2 y2
        if {$mx >= $x1 && $mx <= $x2 && $my >= $y1 && $my <= $y2} {
          set inside 1
        }
      }
      if {!$inside} {
        set spot [list $mx $my]
        break
      }
    }
    if {![llength $spot]} {
      lappend lines [format "eco_rep  %-40s %d loads %.1f um away: every spot lies over a block, not mended" \
        $net_name [llength $iterms] $distance]
      continue
    }
    lassign $spot mx my
    set name [format "eco_repeater_%04d" [incr ::slew_repeater_count]]
    set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my]] \
      -buffer_name $name -net_name ${name}_net
    incr added
    lappend lines [format "eco_rep  %-40s %d loads %.1f um from %s, repeater halfway" \
      $net_name [llength $iterms] $distance [[$driver getInst] getName]]
  }
  lappend lines "eco_rep  $added repeaters on long signal nets with loads over the slew target"
  return $lines
}

# Hold: each endpoint under ECO_HOLD_MARGIN_PS at FF whose setup slack at
# SS covers the buffer gets a buffer at its pin. repair_timing -hold stalls
# on these port registers (RSZ-0064), since their setup slack is too small
# for its own choice of buffer.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# An endpoint whose own setup slack is too small for a buffer can still
# take one further up its worst hold path, at the first input pin (counted
# back from the endpoint) whose setup slack at SS keeps the spare and one
# buffer's delay: every setup path through that pin keeps it, and the
# short path gets the delay while the long paths into the endpoint that
# do not pass the pin keep theirs. Run t30e's sign-off read func hold at
# -41.4 ps at FF on 17 product registers of a power_ctl multiplier whose
# rows registers clock 150 ps before them (two trunk taps): the product's
# setup (-0.8 to +1.4 ps on t32's global routes) leaves no room at D, while
# the short path from a rows bit runs through one XNOR. Returns the pin and
# its setup slack, or an empty list. Registers' and blocks' pins, clock
# pins and ports are passed over.
proc hold_branch_pin {end_pin setup_floor} {
  set path [find_timing_paths -path_delay min -to $end_pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} {
    return {}
  }
  set pins [[[lindex $path 0] path] pins]
  for {set index [expr {[llength $pins] - 2}]} {$index > 0} {incr index -1} {
    set pin [lindex $pins $index]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      continue
    }
    set inst [$db_pin getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} {
      break
    }
    set setup [get_property $pin slack_max]
    if {$setup > $setup_floor} {
      return [list $pin $setup]
    }
  }
  return {}
}

proc mend_hold {buffer margin setup_spare prefix {only {}}} {
  set count 0
  set mended {}
  # Pins and hold slacks first: a setup query renews the search and frees
  # the path ends
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
               -slack_max $margin] {
    if {[llength $only] && [lsearch -exact $only [get_full_name [$end pin]]] < 0} {
      continue
    }
    lappend ends [list [$end pin] [sta::time_sta_ui [$end slack]]]
  }
  set pins {}
  lassign $::env(HOLD_BUFFER_STEP_PS) step_fast step_slow
  set branches 0
  foreach item $ends {
    lassign $item pin hold
    set setup [get_property $pin slack_max]
    if {$setup > $setup_spare} {
      lappend pins [list $pin $setup $hold]
      continue
    }
    set branch [hold_branch_pin $pin [expr {$setup_spare + $step_slow}]]
    if {[llength $branch]} {
      lassign $branch branch_pin branch_setup
      puts [format "eco: %s hold %.1f ps, setup %.1f ps: buffered up its path at %s (setup %.1f ps)" \
        [get_full_name $pin] $hold $setup [get_full_name $branch_pin] $branch_setup]
      lappend pins [list $branch_pin $branch_setup $hold]
      incr branches
    } else {
      puts "eco: [get_full_name $pin] hold [format %.1f $hold] ps, setup [format %.1f $setup] ps too small for a buffer, and no pin up its path has room"
    }
  }
  puts "eco: $branches hold endpoints buffered up their paths"
  # Two endpoints can share a branch pin; it is buffered once, for the
  # larger shortfall
  set seen [dict create]
  set unique {}
  foreach item [lsort -real -index 2 $pins] {
    set name [get_full_name [lindex $item 0]]
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      lappend unique $item
    }
  }
  set pins $unique
  foreach item $pins {
    lassign $item pin setup hold
    set db_pin [sta::sta_to_db_pin $pin]
    # An output port's buffers go at the input of the port's driver, as in
    # the route stage's mend (run t31b: after the shift mend, a port among
    # the functional hold endpoints stopped the ECO here)
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      set bterm  [[ord::get_db_block] findBTerm [get_full_name $pin]]
      set driver [expr {$bterm eq "NULL" ? "NULL" : [balance_net_driver [$bterm getNet]]}]
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [$driver isDoNotTouch]} {
        puts [format "eco: %s hold %.1f ps is a port without a buffer to delay, not mended" [get_full_name $pin] $hold]
        continue
      }
      set db_pin [$driver findITerm A]
      set pin    [sta::find_pin [$driver getName]/A]
    }
    lassign [[$db_pin getInst] getLocation] x y
    # On a net that forks, a buffer at an endpoint far from the driver leaves
    # that whole branch on the driver, whose slew then fails
    # (u_grid_mem.bank_ce[1] in the slice's run r11). There the buffer
    # stands beside the driver and drives the branch itself. A net with one
    # load keeps its driver on the long wire (the slice's run r12 lost
    # 9.8 ps of setup on port paths where a BUFx2 took it over).
    #
    # A buffer at the pin also sharpens the slew at D and so raises the
    # flop's hold time, which can cost more than the buffer adds
    # (slice_id_q[0] in the slice's run r14: hold time from -3.6 to +6.7 ps,
    # slack from +3.1 to -2.1 ps at FF). On a net with one load whose setup
    # keeps ECO_DRIVER_SETUP_PS, a buffer of the driver's strength
    # (ECO_DRIVER_BUFFER) stands at the driver instead and drives the wire,
    # so that D keeps its edge.
    set net    [$db_pin getNet]
    set driver [net_driver $net]
    set loads  [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
    set cell   $buffer
    if {$driver ne "NULL" && ($loads > 1 || $setup > $::env(ECO_DRIVER_SETUP_PS))} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      if {$distance > $::env(ECO_BRANCH_UM)} {
        if {$loads == 1} {
          set cell $::env(ECO_DRIVER_BUFFER)
        }
        puts [format "eco: %s is %.1f um from its driver (%d loads, setup %.1f ps), %s placed at the driver" \
          [get_full_name $pin] $distance $loads $setup $cell]
        set x $driver_x
        set y $driver_y
      }
    }
    # As many buffers as the shortfall needs at one buffer's delay at FF,
    # as far as setup keeps its spare at one buffer's delay at SS
    # (HOLD_BUFFER_STEP_PS), as the route stage does. With one buffer an
    # endpoint, run t30e left 17 endpoints of a power_ctl multiplier at
    # -41.4 ps at FF (rows to product, 150 ps of skew between two trunk
    # taps).
    set need   [expr {int(ceil(($margin - $hold) / $step_fast))}]
    set room   [expr {int(floor(($setup - $setup_spare) / $step_slow))}]
    set chain  [expr {max(1, min($need, $room, $::env(HOLD_CHAIN_MAX)))}]
    # The cell chosen above is inserted last, so that it drives the pin
    set cells  [concat [lrepeat [expr {$chain - 1}] $buffer] [list $cell]]
    lappend mended [get_full_name $pin]
    foreach one $cells {
      incr count
      insert_buffer -buffer_cell $one -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
    if {$chain > 1} {
      puts [format "eco: %s hold %.1f ps, setup %.1f ps: %d buffers" [get_full_name $pin] $hold $setup $chain]
    }
  }
  return $mended
}

# Register clock pins over ECO_CLOCK_SLEW_PS at SS on the extraction get a
# buffer of their own for each cluster of them within CLOCK_LEAF_CLUSTER_UM
# on their net, beside the cluster, so that the long wire of the leaf net
# ends at a buffer and the registers hang on a short one. Sign-off's clocks
# check reads clock pin slews at TT against 60 ps; on t30e seven pins were
# over (104.9 ps at a lane register), each at the far end of a leaf net,
# and their slew is that of the wire: it read within 2.5 ps of it at SS
# and FF, so a larger driver would not mend it.
proc mend_clock_slews {label limit_ps cluster_um cell} {
  set block   [ord::get_db_block]
  set cluster [dbu $cluster_um]
  set over    [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![clock_register_pin $iterm]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} {
        error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit_ps} {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend over [$net getName] [list $iterm $x $y $pin $slew]
      }
    }
  }
  set lines {}
  set added 0
  foreach name [lsort [dict keys $over]] {
    set clusters {}
    foreach item [lsort -integer -index 1 [dict get $over $name]] {
      lassign $item iterm x y
      set placed 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index 0] - fx fy
        if {abs($x - $fx) + abs($y - $fy) <= $cluster} {
          lset clusters $index [concat [lindex $clusters $index] [list $item]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $item]
      }
    }
    foreach members $clusters {
      set cx [expr {[tcl::mathop::+ 0 {*}[lmap item $members {lindex $item 1}]] / [llength $members]}]
      set cy [expr {[tcl::mathop::+ 0 {*}[lmap item $members {lindex $item 2}]] / [llength $members]}]
      set worst [tcl::mathfunc::max {*}[lmap item $members {lindex $item 4}]]
      set buffer_name [format "clock_slew_%04d" [incr ::clock_slew_count]]
      insert_buffer -buffer_cell $cell -load_pins [lmap item $members {lindex $item 3}] \
        -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set buffer [balance_net_driver [[lindex $members 0 0] getNet]]
      if {$buffer eq "NULL" || ![string match ${buffer_name}* [$buffer getName]]} {
        error "eco: insert_buffer made no $buffer_name on $name"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr added
      lappend lines [format "%-8s clock net %-44s %d register pins up to %.1f ps at SS, one buffer" \
        $label $name [llength $members] $worst]
    }
    lappend ::balance_touched_nets $name
  }
  lappend lines [format "%-8s %d clock nets, %d buffers for register clock pins over %s ps at SS" \
    $label [dict size $over] $added $limit_ps]
  return $lines
}
set ::clock_slew_count 0

global_route -start_incremental
# The repeaters go in inside the incremental global route, which then
# routes their nets: run t32e's first complete ECO put them in ahead of
# it, and its detailed route left their 192 output nets without wires
# (the final stage's parasitics check stopped on them).
set ::slew_repeater_count 0
# Outlines of the blocks (slices, PLL), widened by 2 um
set ::eco_block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    lappend ::eco_block_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
summary $report [join [slew_repeaters $::env(ECO_DRIVER_BUFFER) $::env(ECO_BRANCH_UM)] "\n"]
# Clock nets that drive buffers and registers both go on the clock layers
# once their registers hang on buffers of their own (clock_balance.tcl)
if {$::env(CLOCK_LEAF_SPAN_UM) > 0} {
  lassign [split_clock_leaves eco_leaf $::env(CLOCK_LEAF_SPAN_UM) $::env(CLOCK_LEAF_CLUSTER_UM) \
    $::env(CLOCK_LEAF_BUFFER)] lines added
  summary $report [join $lines "\n"]
}
if {$::env(ECO_CLOCK_SLEW_PS) > 0} {
  summary $report [join [mend_clock_slews eco_cslew $::env(ECO_CLOCK_SLEW_PS) \
    $::env(CLOCK_LEAF_CLUSTER_UM) $::env(CLOCK_LEAF_BUFFER)] "\n"]
}
# Clock balance on the extraction (clock_balance.tcl): the register groups
# against the slice flops where BALANCE_GROUPS is 1 (otherwise only
# reported; see global_route.tcl) and shift mode's trees against the core
# tree, one round, as the route stage does on the global routes, inside the
# incremental global route so that it routes the changed nets. The new
# stages' nets, and the nets that gained the loads of a stage taken out,
# are routed again in detail below.
if {$::env(ECO_BALANCE)} {
  balance_trunk_count
  lassign [balance_groups_round eco_bal $::env(BALANCE_GROUPS)] lines moved
  lassign [balance_shift_round eco_bal 1] shift_lines shift_moved
  summary $report [join [concat $lines $shift_lines] "\n"]
}
# Port registers against their own mean (clock_balance.tcl), on the same
# extraction, ahead of the hold mend, which then sees their new clock
if {$::env(ECO_PORT_BALANCE)} {
  lassign [balance_ports_round eco_port 1] lines added
  summary $report [join $lines "\n"]
}

# Shift mode hold. The tree stage mends shift hold once (shift_hold.tcl),
# with scan_en held at 1, which leaves the scan flops' D checks untimed
# there; the route stage and this ECO time the functional mode. Run
# t30e's sign-off read shift hold at -158.9 ps at FF on the 164 D pins of
# u_reg_port's config_core registers, each fed by its cfg_clk shadow
# register (in shift mode both trees carry scan_clk, the core register
# group stands about 50 ps after the shadow registers on average and up
# to 100 ps, and the derates take about 50 ps more on the trees' uncommon
# parts), and -106.9 ps at SS on its mirror registers. The shift SDC
# cannot be read beside the functional one in one session, so
# shift_ends.tcl lists the shift endpoints under the margin, D pins
# included, in a process of its own, on this database as it stands
# (balance stages in) and the input extraction. Each gets as many buffers as its
# worse corner's shortfall needs (HOLD_BUFFER_STEP_PS at FF and SS), as
# far as its functional setup keeps the spare at SS, up to
# ECO_SHIFT_CHAIN_MAX, ahead of the functional mend, which then sees them.
proc read_shift_ends {path} {
  if {![file exists $path]} {
    error "eco: no shift endpoint list $path"
  }
  set lines [split [string trim [read [set handle [open $path]]]] "\n"]
  close $handle
  set last [lindex $lines end]
  if {![regexp {^end (\d+)$} $last -> count] || $count != [llength $lines] - 1} {
    error "eco: shift endpoint list $path is cut ($last)"
  }
  set ends {}
  foreach line [lrange $lines 0 end-1] {
    if {[llength $line] != 3} {
      error "eco: shift endpoint list: unread line '$line'"
    }
    lappend ends $line
  }
  return $ends
}

proc mend_shift_hold {ends buffer margin setup_spare chain_max prefix} {
  lassign $::env(HOLD_BUFFER_STEP_PS) step_fast step_slow
  set count 0
  set mended 0
  set lines {}
  foreach item $ends {
    lassign $item name slack_ss slack_ff
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend lines "eco_shift $name: a port, not mended (SS $slack_ss, FF $slack_ff ps)"
      continue
    }
    set need 0
    foreach {slack step} [list $slack_ss $step_slow $slack_ff $step_fast] {
      if {$slack ne "NA" && $slack < $margin} {
        set need [expr {max($need, int(ceil(($margin - $slack) / $step)))}]
      }
    }
    if {$need == 0} {
      continue
    }
    set setup [get_property $pin slack_max]
    set room  [expr {int(floor(($setup - $setup_spare) / $step_slow))}]
    set chain [expr {min($need, $room, $chain_max)}]
    if {$chain < 1} {
      lappend lines [format "eco_shift %s: SS %s, FF %s ps, functional setup %.1f ps too small for a buffer" \
        $name $slack_ss $slack_ff $setup]
      continue
    }
    if {$chain < $need} {
      lappend lines [format "eco_shift %s: SS %s, FF %s ps needs %d buffers, %d put in (setup %.1f ps, at most %d)" \
        $name $slack_ss $slack_ff $need $chain $setup $chain_max]
    }
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] found x y
    if {!$found} {
      lassign [[$db_pin getInst] getLocation] x y
    }
    for {set index 0} {$index < $chain} {incr index} {
      incr count
      insert_buffer -buffer_cell $buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
    incr mended
  }
  lappend lines "eco_shift [llength $ends] shift endpoints under $margin ps, $mended mended with $count buffers"
  return $lines
}

if {$::env(ECO_SHIFT_HOLD)} {
  set shift_db   $work/eco_shift.odb
  set shift_list $work/shift_ends.txt
  file delete -force $shift_list
  write_db $shift_db
  if {[catch {exec env STAGE_IN=$shift_db SPEF=$work/eco_in.spef SHIFT_SDC=$::env(SHIFT_SDC) \
                ENDS_MARGIN_PS=$::env(ECO_HOLD_MARGIN_PS) ENDS_OUT=$shift_list \
                openroad -threads 2 -no_init -no_splash -exit flow/top/shift_ends.tcl \
                > $work/shift_ends.log 2>@1} message]} {
    error "eco: shift_ends.tcl failed ($message), see $work/shift_ends.log"
  }
  set shift_lines [mend_shift_hold [read_shift_ends $shift_list] $::env(ECO_HOLD_BUFFER) \
    $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_MEND_SETUP_PS) $::env(ECO_SHIFT_CHAIN_MAX) eco_shift_hold]
  summary $report [join $shift_lines "\n"]
  file delete -force $shift_db
}

set mended [mend_hold $::env(ECO_HOLD_BUFFER) $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_MEND_SETUP_PS) eco_hold]
summary $report "eco      [llength $mended] hold buffers at endpoints"

# Only new and changed cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || \
      [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells moved by legalisation count as changed too
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || \
      [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}

# The nets of every changed cell are routed again
set rerouted 0
set seen [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set wire [$net getWire]
    puts "eco: net [$net getName] of [$inst getName]: [expr {$wire eq "NULL" ? "no wire" : "wire destroyed"}]"
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach name $::balance_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  if {[$net getWire] ne "NULL"} {
    puts "eco: net $name, whose loads the clock balance changed: wire destroyed"
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
summary $report "eco      [llength $changed] cells new or changed, $rerouted nets rerouted"

# With nothing to mend, the routed database goes on as it is
if {[llength $changed] == 0} {
  summary $report "eco      nothing changed, the routed database is the stage's output"
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
  exit
}

global_connect
if {[check_supply_pins] + [check_supply_grid] > 0} {
  error "eco: supplies incomplete"
}

global_route -end_incremental -congestion_report_file $work/congestion_eco.rpt

# ECO_CLEAR_ALL=1: every signal and clock wire goes, and the guides of the
# last global route lead the new one. The extraction drops the router's
# patches from every wire it reads (a slice's DEF kept 306 of 77,720
# patch rectangles after it), which is why run t32's first ECO, keeping
# the clock nets' wires after an extraction in the same session, stopped
# with 96 clock nets broken (DRT-0206). The input extraction now runs in a
# session of its own (flow/lib/extract.tcl), so kept wires stay whole.
set cleared 0
if {$::env(ECO_CLEAR_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
} else {
  set cleared [clear_wires_over $block $changed 0.2 {M1 M2 M3}]
}
summary $report "eco      $cleared further signal wires cleared for the detailed route (ECO_CLEAR_ALL $::env(ECO_CLEAR_ALL))"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set retries [eco_detailed_route $block 3 \
  -output_drc $work/eco_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITER) \
  -drc_report_iter_step 10 \
  -verbose 1]
summary $report "eco      detailed route run again $retries times for pins without access"

# The routed database is written before the extraction below, which drops
# the router's patches from every wire, and becomes the stage's output once
# the checks pass
write_stage $work/eco_detailed.odb

set markers 0
if {[file exists $work/eco_drc.rpt]} {
  set in [open $work/eco_drc.rpt]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $in
} else {
  error "eco: the router wrote no violation report"
}
summary $report "eco      drc markers $markers"
if {$markers > 0} {
  error "eco: $markers DRC markers after detailed routing, see $work/eco_drc.rpt"
}

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------

# The design's slew limit is lifted again, so that only Liberty's limits
# count, as in sign-off.
extract_and_time $work eco_out
set_max_transition 1e6 [current_design]
summary $report [timing_summary eco_out $corners]
summary $report [design_area_line eco_out]
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators}
summary $report "eco_out  slew and capacitance violators:\n$violators"

file copy -force $work/eco_detailed.odb $::env(STAGE_OUT)
