# ============================================================================
# eco.tcl : timing and slew ECO on the routed slice
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/slice/ports.tcl
source flow/lib/eco_route.tcl

set corners {SS FF}
load_corner_stage $::env(STAGE_IN) $corners
set block [ord::get_db_block]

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

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The input is extracted in a session of its own, so that the wires kept
# for the new detailed route stay whole (flow/lib/extract.tcl)
proc extract_and_time {work name {stage ""}} {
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

proc net_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Setup: an endpoint under ECO_SETUP_MARGIN_PS at SS whose D sees an edge
# slower than ECO_SETUP_SLEW_PS has the driver of that net sized up by one
# step. The ECO routes every net again, which moves port paths by a few ps:
# run r16's route left grid_data_q[68] 1.5 ps short, its port buffer (a
# BUFx4f) driving 22 fF with a 105 ps edge at D and 53.6 ps of setup time.
# Hold is chosen after this, so a hold miss that the change makes is mended
# below where setup allows.
set setup_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
             -slack_max $::env(ECO_SETUP_MARGIN_PS)] {
  lappend setup_ends [list [$end pin] [sta::time_sta_ui [$end slack]]]
}
set setup_sized 0
foreach item $setup_ends {
  lassign $item pin slack
  set slew [get_property $pin slew_max_rise]
  set slew [expr {max($slew, [get_property $pin slew_max_fall])}]
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || $db_pin eq "" || [$db_pin getNet] eq "NULL"} {
    continue
  }
  set driver [net_driver_of [$db_pin getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set from [[$inst getMaster] getName]
  if {$slew <= $::env(ECO_SETUP_SLEW_PS) || ![regexp {^(BUF|INV)} $from]} {
    puts [format "eco: %s setup %.1f ps, edge %.1f ps at D, driver %s (%s) left" \
      [get_full_name $pin] $slack $slew [$inst getName] $from]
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
  puts [format "eco: %s setup %.1f ps, edge %.1f ps at D: %s %s -> %s" \
    [get_full_name $pin] $slack $slew [$inst getName] $from [$master getName]]
  incr setup_sized
}
summary $report "eco      $setup_sized drivers sized up for setup"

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
  foreach item $ends {
    lassign $item pin hold
    set setup [get_property $pin slack_max]
    if {$setup > $setup_spare} {
      lappend pins [list $pin $setup]
    } else {
      puts "eco: [get_full_name $pin] hold [format %.1f $hold] ps, setup [format %.1f $setup] ps too small for a buffer"
    }
  }
  foreach item $pins {
    lassign $item pin setup
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [[$db_pin getInst] getLocation] x y
    # On a net that forks, a buffer at an endpoint far from the driver leaves
    # that whole branch on the driver, whose slew then fails
    # (u_grid_mem.bank_ce[1], run r11). There the buffer stands beside the
    # driver and drives the branch itself. A net with one load keeps its
    # driver on the long wire (run r12 lost 9.8 ps of setup on port paths
    # where a BUFx2 took it over).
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
    incr count
    lappend mended [get_full_name $pin]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
  }
  return $mended
}

# Clock: an endpoint under the hold margin at FF whose setup at SS has no
# room for a buffer sits late at FF and early at SS, which is what a slow,
# wire-dominated branch of the tree does: its wire delay stays at FF while
# the cells around it speed up. Run r15's grid_data port registers were
# 44 ps after the port reference at FF and 27 ps before it at SS, behind a
# BUFx8 that drove ten leaf buffers with a 103 ps edge at FF; sized up to a
# BUFx12f on r15's extraction, the worst hold at FF read +3.4 ps (from
# -1.0 ps) and the worst setup at SS +9.5 ps (from +8.1 ps). So the tree
# buffer that drives such a register's leaf is sized up to
# ECO_CLOCK_BUFFER where its loads' edge at FF is slower than
# ECO_CLOCK_SLEW_PS, before the hold buffers are chosen.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  return [net_driver $net]
}

proc mend_clock_branches {margin setup_spare slew_limit cell} {
  set target [[ord::get_db] findMaster $cell]
  if {$target eq "NULL"} {
    error "eco: no cell $cell"
  }
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
               -slack_max $margin] {
    lappend ends [list [$end pin] [sta::time_sta_ui [$end slack]]]
  }
  set drivers [dict create]
  foreach item $ends {
    lassign $item pin hold
    set setup [get_property $pin slack_max]
    if {$setup > $setup_spare} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock $iterm
      }
    }
    if {$clock eq "NULL"} {
      continue
    }
    # The register's leaf buffer, and the tree buffer that drives the leaf
    set leaf [clock_driver $clock]
    if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} {
      continue
    }
    set branch [clock_driver [[$leaf getInst] findITerm A]]
    if {$branch eq "NULL" || ![regexp {^BUF} [[[$branch getInst] getMaster] getName]]} {
      continue
    }
    dict lappend drivers [$branch getInst] [format "%s (hold %.1f, setup %.1f ps)" [get_full_name $pin] $hold $setup]
  }
  set sized {}
  dict for {inst ends} $drivers {
    set slew 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin  [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_min_rise])}]
      }
    }
    set from [[$inst getMaster] getName]
    if {$slew <= $slew_limit || $from eq $cell} {
      puts [format "eco: clock buffer %s (%s) left, edge %.1f ps at FF, for %s" [$inst getName] $from $slew [lindex $ends 0]]
      continue
    }
    replace_cell [$inst getName] $cell
    lappend sized [$inst getName]
    puts [format "eco: clock buffer %s %s -> %s, edge %.1f ps at FF, for %d endpoints, first %s" \
      [$inst getName] $from $cell $slew [llength $ends] [lindex $ends 0]]
  }
  return $sized
}

set sized [mend_clock_branches $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_MEND_SETUP_PS) \
  $::env(ECO_CLOCK_SLEW_PS) $::env(ECO_CLOCK_BUFFER)]
summary $report "eco      [llength $sized] clock buffers sized up: $sized"

global_route -start_incremental

# Setup: a hold buffer of the global-route stage (hold*, chosen on global
# routes) on the path of an endpoint under ECO_SETUP_MARGIN_PS at SS goes
# where the endpoint's hold keeps ECO_UNHOLD_MARGIN_PS without it: on r16's
# extraction grid_data_q[68] had 44 ps of hold at FF behind a BUFx2 that
# took 28.6 ps of its setup at SS, which was 1.5 ps short. One buffer an
# endpoint, the one nearest D; the hold buffers below then mend what this
# leaves short where setup allows.
proc remove_hold_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

set unhold_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
             -slack_max $::env(ECO_SETUP_MARGIN_PS)] {
  lappend unhold_ends [list [$end pin] [sta::time_sta_ui [$end slack]]]
}
set unheld {}
foreach item $unhold_ends {
  lassign $item pin setup
  set hold [get_property $pin slack_min]
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || $db_pin eq "" || [$db_pin getNet] eq "NULL"} {
    continue
  }
  # Back from D through single-load buffers to the first hold buffer
  set net [$db_pin getNet]
  set found NULL
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    if {[regexp {^hold} [$inst getName]]} {
      set found $inst
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$found eq "NULL"} {
    continue
  }
  if {$hold <= $::env(ECO_UNHOLD_MARGIN_PS)} {
    puts [format "eco: %s setup %.1f ps, hold %.1f ps: %s kept" [get_full_name $pin] $setup $hold [$found getName]]
    continue
  }
  set name [$found getName]
  if {[remove_hold_buffer $found]} {
    lappend unheld $name
    puts [format "eco: %s setup %.1f ps, hold %.1f ps: %s removed" [get_full_name $pin] $setup $hold $name]
  }
}
summary $report "eco      [llength $unheld] hold buffers removed for setup: $unheld"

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
summary $report "eco      [llength $changed] cells new or changed, $rerouted nets rerouted"

if {[check_port_buffers $::env(CLOCK_PORT)] > 0} {
  error "eco: ports without a buffer of their own"
}
global_connect
if {[check_supply_pins] + [check_supply_grid] > 0} {
  error "eco: supplies incomplete"
}

global_route -end_incremental -congestion_report_file $work/congestion_eco.rpt

# ECO_CLEAR_ALL=1: every signal wire goes, and the guides of the last
# global route lead the new one. Otherwise only the nets of changed cells
# and the wires over those cells go. The router does not take up kept
# wires, and a routed database read again shows markers that its route
# stage did not report (run r18k: 173 left, 0 with every wire cleared).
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
# count, as in sign-off. A design limit would also hold the SRAM pins,
# whose views state none.
extract_and_time $work eco_out
set_max_transition 1e6 [current_design]
summary $report [timing_summary eco_out $corners]
summary $report [design_area_line eco_out]
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators}
summary $report "eco_out  slew and capacitance violators:\n$violators"

file copy -force $work/eco_detailed.odb $::env(STAGE_OUT)
