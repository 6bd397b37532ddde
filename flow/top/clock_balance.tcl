# ============================================================================
# clock_balance.tcl : balance of the top's clock trees on routed estimates
# ============================================================================
#
# The tree stage balances the register groups of the core trunk and the
# shift mode's trees on placement estimates. The global routes and the
# route stage's repair change both: in run t24 the groups' mean arrivals
# moved by -61.5 to +78.7 ps from the tree stage's figures to the
# extraction, the flops spread 107 ps at the tree stage and 215 ps
# extracted, and shift hold went from +15.1 ps to -255.4 ps at FF between
# the register and core trees, after repair_design had buffered the long
# scan_clk wire to the register tree's mux. The procedures here measure the
# groups and the trees again on whatever parasitics are loaded (global
# routes or extraction) and move delay stages to match, with the same
# delay cells that the tree stage uses. The caller routes the changed nets
# again between rounds.
#
# Needs clock_trunk.tcl (trunk_center, trunk_spread) and a propagated
# core_clk.

proc balance_net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The trunk's cell names run on from the highest number in the database
proc balance_trunk_count {} {
  global trunk_count
  set trunk_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_trunk_0*(\d+)$} [$inst getName] -> number]} {
      set trunk_count [expr {max($trunk_count, $number)}]
    }
  }
  return $trunk_count
}

# Register groups of the core trunk: each chain of delay stages whose first
# stage a trunk cell drives, as the tree stage built them. The group net is
# the last stage's output. Stages that a leaf drives (forwarded clocks,
# delay at a clock gate's pin) start no group.
proc balance_groups {} {
  set delay $::env(TRUNK_DELAY_BUFFER)
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_trunk_* [$inst getName]] || [[$inst getMaster] getName] ne $delay} {
      continue
    }
    set driver [balance_net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL" || ![string match clock_trunk_* [$driver getName]] || \
        [[$driver getMaster] getName] eq $delay} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set output [[[lindex $chain end] findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [string match clock_trunk_* [[lindex $loads 0] getName]] && \
          [[[lindex $loads 0] getMaster] getName] eq $delay} {
        lappend chain [lindex $loads 0]
        continue
      }
      break
    }
    set net [[[lindex $chain end] findITerm Y] getNet]
    lappend groups [dict create chain $chain net $net name [$net getName]]
  }
  if {![llength $groups]} {
    error "clock_balance: no register group on the trunk"
  }
  return [lsort -command {apply {{a b} {string compare [dict get $a name] [dict get $b name]}}} $groups]
}

# Clock pins of the scan flops below a clock net, through buffers,
# inverters and clock gates; hardened blocks and latches are left out
proc balance_registers {net} {
  set pins {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} $name]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        lappend pins [sta::find_pin [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

# Mean late arrival (the slow corner) and early arrival (the fast corner)
# over pins, ps; an error where the clock reaches none of them
proc balance_mean {pins what} {
  set late  0.0
  set early 0.0
  set count 0
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min] || \
        abs($max) > 1e6 || abs($min) > 1e6} {
      continue
    }
    set late  [expr {$late + $max}]
    set early [expr {$early + $min}]
    incr count
  }
  if {!$count} {
    error "clock_balance: the clock reaches none of the [llength $pins] registers of $what"
  }
  return [list [expr {$late / $count}] [expr {$early / $count}] $count]
}

# Where the slices' flops see the clock: the mean arrival at the slice
# pins plus the slice's own latency from its view, at each corner
proc balance_slice_target {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $::env(CLOCK_PORT_SLICE)] ne "NULL"} {
      lappend pins [sta::find_pin [$inst getName]/$::env(CLOCK_PORT_SLICE)]
    }
  }
  lassign [balance_mean $pins "the slice pins"] late early
  set slow [slice_clock_latency $::env(SLICE_SS_LIB) $::env(CLOCK_PORT_SLICE)]
  set fast [slice_clock_latency $::env(SLICE_FF_LIB) $::env(CLOCK_PORT_SLICE)]
  return [list [expr {$late + $slow}] [expr {$early + $fast}] $late $early]
}

# One round over the register groups: each group's flops against the slice
# flops, the shortfall taken as the mean of the two corners' and met with
# whole stages at the mean of the chain's stage delay at the two corners.
# With apply 0 the round only reports. Returns the report lines and the
# count of stages added and removed.
proc balance_groups_round {label apply} {
  lassign [balance_slice_target] target_late target_early pin_late pin_early
  set lines [list [format "%-8s slice pins SS %.1f FF %.1f ps, flop target SS %.1f FF %.1f ps" \
    $label $pin_late $pin_early $target_late $target_early]]
  set changed 0
  set worst 0.0
  set new_cells {}
  set plan {}
  foreach group [balance_groups] {
    set pins [balance_registers [dict get $group net]]
    if {![llength $pins]} {
      continue
    }
    lassign [balance_mean $pins [dict get $group name]] late early count
    set chain [dict get $group chain]
    set first [sta::find_pin [[lindex $chain 0] getName]/A]
    set last  [sta::find_pin [[lindex $chain end] getName]/Y]
    set stage_late  [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / [llength $chain]}]
    set stage_early [expr {([get_property $last arrival_min_rise] - [get_property $first arrival_min_rise]) / [llength $chain]}]
    set short [expr {(($target_late - $late) + ($target_early - $early)) / 2.0}]
    set worst [expr {max($worst, abs($short))}]
    set add   [expr {int(round(2.0 * $short / ($stage_late + $stage_early)))}]
    if {$add < 0 && [llength $chain] + $add < 1} {
      set add [expr {1 - [llength $chain]}]
    }
    lappend lines [format "%-8s group %-34s %5d flops SS %6.1f FF %6.1f ps, %2d stages of %4.1f/%4.1f ps, off %+6.1f ps, change %+d" \
      $label [dict get $group name] $count $late $early [llength $chain] $stage_late $stage_early [expr {-$short}] \
      [expr {$apply ? max($add, 0) : 0}]]
    if {$apply && $add > 0} {
      lappend plan [list $group $add]
    }
  }
  # Every group is read before the first edit, so that no reading follows
  # an edit whose nets have no parasitics yet
  foreach item $plan {
    lassign $item group add
    set chain [dict get $group chain]
    # The tap net gains the loads of a stage taken out, so its routes are
    # no longer whole
    set tap_net [[[lindex $chain 0] findITerm A] getNet]
    lappend ::balance_touched_nets [$tap_net getName]
    # The chain's cells are kept from repair since the tree stage, and a
    # kept cell's pins cannot be moved (ODB-0370), so the chain and the
    # other loads of its tap net are released for the edit and kept again
    # after it
    set released {}
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
        lappend released [[$iterm getInst] getName]
      }
    }
    foreach inst $chain {
      if {[$inst isDoNotTouch]} {
        lappend released [$inst getName]
      }
    }
    foreach name $released {
      [[ord::get_db_block] findInst $name] setDoNotTouch 0
    }
    # Stages go in by insert_buffer ahead of the chain's first stage and
    # the tree builder's copies of it, as trunk_add_stage places them. The
    # resizer keeps the estimate whole around its own edits, while an edit
    # in the database behind an estimate leaves it stale, and the next
    # repair then stops (EST-0104, run t25's fourth attempt). Stages are
    # only added here: a group over its target keeps its chain, and the
    # report shows by how much.
    if {$add > 0} {
      set first [lindex $chain 0]
      for {set count 0} {$count < $add} {incr count} {
        # Each new stage stands one pitch east of the chain's first
        lassign [trunk_center [$first findITerm A]] x y
        lassign [trunk_spread $x $y -1] x y
        set loads {}
        foreach iterm [$tap_net getITerms] {
          set name [[$iterm getInst] getName]
          if {[$iterm isInputSignal] && ($name eq [$first getName] || [string match "clone_*_[$first getName]" $name])} {
            lappend loads [sta::find_pin $name/[[$iterm getMTerm] getName]]
          }
        }
        set name [format "clock_trunk_%03d" [incr ::trunk_count]]
        insert_buffer -buffer_cell $::env(TRUNK_DELAY_BUFFER) -load_pins $loads \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name $name -net_name ${name}_net
        # insert_buffer appends a number to the name, so the new stage is
        # found as the driver of the old first stage
        set old_first $first
        set first [balance_net_driver [[$old_first findITerm A] getNet]]
        if {$first eq "NULL" || $first eq $old_first || ![string match ${name}* [$first getName]]} {
          error "clock_balance: insert_buffer made no $name ahead of [dict get $group name]"
        }
        [[$first findITerm Y] getNet] setSigType CLOCK
        lappend new_cells $first
      }
      incr changed $add
    }
    foreach name $released {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
      }
    }
  }
  # New stages are joined to the supplies before they are kept from repair,
  # since global_connect passes over cells that are kept
  if {[llength $new_cells]} {
    global_connect
    foreach inst $new_cells {
      $inst setDoNotTouch 1
    }
  }
  lappend lines [format "%-8s groups: largest offset %.1f ps, %d stages moved" $label $worst $changed]
  return [list $lines $changed]
}

# ----------------------------------------------------------------------------
# Shift mode's trees
# ----------------------------------------------------------------------------

# The mux input that a port reaches, through buffers and inverters
proc balance_scan_input {mux port} {
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 400} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return $iterm
        }
      }
      set driver [balance_net_driver $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  error "clock_balance: no input of [$mux getName] is reached from $port"
}

# One round over the shift mode's trees. In the functional session the
# scan mode is set for the round and a clock on the scan clock port is
# propagated through the muxes, so that the trees' registers see it as in
# shift mode; both are taken back afterwards. The first mux's tree is the
# reference, and each other tree's chain of delay cells at its scan input
# gains or loses cells to meet it, at the mean of the chain cells' delay
# at the two corners. Returns the report lines and the count of cells
# added and removed.
proc balance_shift_round {label apply} {
  set block [ord::get_db_block]
  set mode_port [get_ports $::env(SCAN_MODE_PORT)]
  set scan_port $::env(SHIFT_CLOCK_PORT)
  set_case_analysis 1 $mode_port
  create_clock -name balance_scan_clk -period 100000 [get_ports $scan_port]
  set_propagated_clock [get_clocks balance_scan_clk]

  set muxes [env_list SHIFT_TREE_MUXES]
  set lines {}
  set changed 0
  # Each tree's registers, mean arrivals and chain of delay cells ahead of
  # its scan input, nearest to the mux first
  set trees {}
  foreach name $muxes {
    set mux [$block findInst $name]
    if {$mux eq "NULL"} {
      error "clock_balance: no clock mux $name"
    }
    set pins [balance_registers [[$mux findITerm Y] getNet]]
    lassign [balance_mean $pins "the tree below $name"] late early count
    set input [balance_scan_input $mux $scan_port]
    set cells {}
    set net [$input getNet]
    while {1} {
      set driver [balance_net_driver $net]
      if {$driver eq "NULL" || ![string match shift_delay_* [$driver getName]]} {
        break
      }
      lappend cells $driver
      set net [[$driver findITerm A] getNet]
    }
    set cell_late  ""
    set cell_early ""
    if {[llength $cells]} {
      set out [sta::find_pin [[lindex $cells 0] getName]/Y]
      set in  [sta::find_pin [[lindex $cells end] getName]/A]
      set cell_late  [expr {([get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]) / [llength $cells]}]
      set cell_early [expr {([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]) / [llength $cells]}]
    }
    lappend trees [dict create name $name mux $mux input $input cells $cells count $count \
      late $late early $early cell_late $cell_late cell_early $cell_early]
  }
  # A tree without delay cells is planned with the mean cell delay of the
  # chains that have them (run t25's register tree needed none at the tree
  # stage)
  set known [lsearch -all -inline -not [lmap tree $trees {dict get $tree cell_late}] ""]
  set known_early [lsearch -all -inline -not [lmap tree $trees {dict get $tree cell_early}] ""]
  if {![llength $known]} {
    error "clock_balance: no delay cell ahead of any shift tree's mux to measure"
  }
  set mean_late  [expr {[tcl::mathop::+ {*}$known] / [llength $known]}]
  set mean_early [expr {[tcl::mathop::+ {*}$known_early] / [llength $known_early]}]

  set reference [lindex $trees 0]
  set target_late  [dict get $reference late]
  set target_early [dict get $reference early]
  lappend lines [format "%-8s shift tree %-24s %5d flops SS %6.1f FF %6.1f ps (reference)" \
    $label [dict get $reference name] [dict get $reference count] $target_late $target_early]
  set plan {}
  foreach tree [lrange $trees 1 end] {
    dict with tree {}
    if {$cell_late eq ""} {
      set cell_late  $mean_late
      set cell_early $mean_early
    }
    set short [expr {(($target_late - $late) + ($target_early - $early)) / 2.0}]
    set add   [expr {int(round(2.0 * $short / ($cell_late + $cell_early)))}]
    if {$add < 0 && [llength $cells] + $add < 0} {
      set add [expr {-[llength $cells]}]
    }
    if {[llength $cells] + $add > $::env(SHIFT_DELAY_MAX)} {
      error "clock_balance: $name needs [expr {[llength $cells] + $add}] delay cells, more than $::env(SHIFT_DELAY_MAX)"
    }
    lappend lines [format "%-8s shift tree %-24s %5d flops SS %6.1f FF %6.1f ps, %2d cells of %4.1f/%4.1f ps, off %+6.1f ps, change %+d" \
      $label $name $count $late $early [llength $cells] $cell_late $cell_early [expr {-$short}] \
      [expr {$apply ? max($add, 0) : 0}]]
    lappend plan [list $mux $input $cells $add]
  }
  delete_clock [get_clocks balance_scan_clk]
  set_case_analysis 0 $mode_port

  if {$apply} {
    foreach item $plan {
      lassign $item mux input cells add
      set pin_name "[$mux getName]/[[$input getMTerm] getName]"
      lassign [$mux getLocation] x y
      set tag [regsub -all {[^A-Za-z0-9]} [$mux getName] _]
      # Cells go in by insert_buffer, which keeps the estimate whole (see
      # the groups above); cells are only added
      for {set index 0} {$index < $add} {incr index} {
        set number [incr ::balance_shift_count]
        insert_buffer -buffer_cell $::env(SHIFT_DELAY_BUFFER) -load_pins [get_pins $pin_name] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name shift_delay_${tag}_r$number -net_name shift_delay_net_${tag}_r$number
      }
      incr changed [expr {max($add, 0)}]
    }
    if {$changed} {
      global_connect
    }
  }
  lappend lines [format "%-8s shift trees: %d delay cells moved" $label $changed]
  return [list $lines $changed]
}
# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clock pins of the core_clk registers that the stream ports reach or that
# reach them (the ports of CORE_PORT_PATTERNS less the clock sources). The
# tree stage finds the same registers for the forwarded clocks' phase
# (port_register_pins in cts.tcl).
proc balance_port_pins {patterns} {
  set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set cells [dict create]
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_full_name $port] in $sources} {
        continue
      }
      if {[get_property $port direction] eq "input"} {
        set ends [lmap path [find_timing_paths -from $port -group_path_count 1000 -endpoint_path_count 1] \
          {get_property $path endpoint}]
      } else {
        set ends [lmap path [find_timing_paths -to $port -group_path_count 1000 -endpoint_path_count 1] \
          {get_property $path startpoint}]
      }
      foreach pin $ends {
        if {[string first "/" [get_full_name $pin]] >= 0} {
          dict set cells [get_full_name [$pin instance]] 1
        }
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {[dict exists $cells [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clock_balance: no core_clk register at the ports of $patterns"
  }
  return $pins
}

# Mean delay of one stage of the register groups' chains at the two
# corners, on the parasitics loaded: the same cell as the port stages
proc balance_chain_stage {} {
  set late  0.0
  set early 0.0
  set count 0
  foreach group [balance_groups] {
    set chain [dict get $group chain]
    set first [sta::find_pin [[lindex $chain 0] getName]/A]
    set last  [sta::find_pin [[lindex $chain end] getName]/Y]
    set values [list [get_property $first arrival_max_rise] [get_property $last arrival_max_rise] \
      [get_property $first arrival_min_rise] [get_property $last arrival_min_rise]]
    if {[llength [lsearch -all -inline -not -regexp $values {^-?[0-9.]+$}]]} {
      continue
    }
    lassign $values first_late last_late first_early last_early
    set late  [expr {$late + ($last_late - $first_late) / [llength $chain]}]
    set early [expr {$early + ($last_early - $first_early) / [llength $chain]}]
    incr count
  }
  if {!$count} {
    error "clock_balance: no register group's chain to measure a delay stage on"
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# One round over the port registers. The sign-off's clocks check holds each
# core_clk port register within its skew limit of their mean arrival at
# every corner, and the port constraints count from that mean. In run t26
# (extracted) 157 of 616 were over at FF, lane 7's first stage 78.6 ps
# early, and 54 at SS, the worst late; on t29's global routes lane 7's
# first stage was clocked 162 ps before the mean at SS. Each register
# gets the count of delay stages (TRUNK_DELAY_BUFFER, at its clock pin)
# that makes the larger of its two corners' offsets from the mean least,
# when that gains over PORT_BALANCE_MIN_PS; registers of one clock net with
# the same count share the stages. A stage counts as the groups' chain
# stage measured on the same parasitics. Late registers are reported only.
# Returns the report lines and the count of stages added.
proc balance_ports_round {label apply} {
  set pins [balance_port_pins [env_list CORE_PORT_PATTERNS]]
  lassign [balance_mean $pins "the port registers"] target_late target_early count
  lassign [balance_chain_stage] step_late step_early
  set gain_least $::env(PORT_BALANCE_MIN_PS)
  set plan [dict create]
  set worst_before 0.0
  set worst_after  0.0
  set moved 0
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    set off_late  [expr {$late - $target_late}]
    set off_early [expr {$early - $target_early}]
    set before [expr {max(abs($off_late), abs($off_early))}]
    set best 0
    set best_value $before
    for {set stages 1} {$stages <= $::env(PORT_STAGE_MAX)} {incr stages} {
      set value [expr {max(abs($off_late + $stages * $step_late), abs($off_early + $stages * $step_early))}]
      if {$value < $best_value} {
        set best $stages
        set best_value $value
      }
    }
    if {$before - $best_value < $gain_least} {
      set best 0
      set best_value $before
    }
    set worst_before [expr {max($worst_before, $before)}]
    set worst_after  [expr {max($worst_after, $best_value)}]
    if {$best > 0} {
      incr moved
      set net [[[sta::sta_to_db_pin $pin] getNet] getName]
      dict lappend plan [list $net $best] [get_full_name $pin]
    }
  }
  set lines [list [format "%-8s port registers: %d, mean SS %.1f FF %.1f ps, stage %.1f/%.1f ps; largest offset %.1f ps, planned %.1f ps; %d registers to delay" \
    $label $count $target_late $target_early $step_late $step_early $worst_before $worst_after $moved]]
  set added 0
  set new_cells {}
  if {$apply} {
    foreach key [dict keys $plan] {
      lassign $key net stages
      set loads [dict get $plan $key]
      lappend ::balance_touched_nets $net
      # The stages stand at the registers' centre, one pitch apart. Names
      # hold brackets, which get_pins would read as patterns.
      set load_pins [lmap name $loads {sta::find_pin $name}]
      set sum_x 0
      set sum_y 0
      foreach pin $load_pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set cx [expr {$sum_x / [llength $loads]}]
      set cy [expr {$sum_y / [llength $loads]}]
      # ... at the register nearest to it, since the centre of registers on
      # two sides of a slice lies over the slice (insert_buffer then stopped
      # in the placer's legal position search on t29's global routes)
      set nearest ""
      foreach pin $load_pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set x $px
          set y $py
        }
      }
      for {set index 0} {$index < $stages} {incr index} {
        lassign [trunk_spread $x $y $index] sx sy
        set name [format "port_delay_%04d" [incr ::balance_port_count]]
        insert_buffer -buffer_cell $::env(TRUNK_DELAY_BUFFER) -load_pins $load_pins \
          -location [list [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy]] \
          -buffer_name $name -net_name ${name}_net
        # insert_buffer may append a number to the name: the new stage is
        # the driver of the first load's net
        set stage [balance_net_driver [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]]
        if {$stage eq "NULL" || ![string match ${name}* [$stage getName]]} {
          error "clock_balance: insert_buffer made no $name ahead of [lindex $loads 0]"
        }
        [[$stage findITerm Y] getNet] setSigType CLOCK
        lappend new_cells $stage
        # The next stage goes in ahead of this one
        set load_pins [list [sta::find_pin [$stage getName]/A]]
        incr added
      }
      lappend lines [format "%-8s port net %-48s %3d registers, %d stages" $label $net [llength $loads] $stages]
    }
    if {[llength $new_cells]} {
      global_connect
    }
  }
  lappend lines [format "%-8s port registers: %d stages added" $label $added]
  return [list $lines $added]
}
set ::balance_port_count 0
# ----------------------------------------------------------------------------
# Clock nets with register pins among buffers
# ----------------------------------------------------------------------------

# The global router keeps a clock net on the clock layers only when no
# register's clock pin hangs on it; a net that drives both buffers and
# registers is routed as a signal. In runs t26 and t29 the tree builder's
# net clknet_1_1_0_cfg_tree_clk_regs fed five leaf buffers and two flops
# 260 um apart on the die's south edge, and took 415 um of M2 and M3
# (274 and 142 um): 788 ps of slew at the leaf buffers and the cfg reset
# synchroniser, sign-off's worst slew. Such a net spanning over SPAN_UM
# gets a buffer (CELL) ahead of each cluster of its register pins (pins
# within CLUSTER_UM of the cluster's first), standing at the cluster's
# pin nearest its centre, so that the net itself drives buffers alone.
# Returns the report lines and the count of buffers.
proc clock_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}]
}

proc split_clock_leaves {label span_um cluster_um cell} {
  set block [ord::get_db_block]
  set span    [dbu $span_um]
  set cluster [dbu $cluster_um]
  set lines {}
  set added 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set registers {}
    set others 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[clock_register_pin $iterm]} {
        lappend registers [list $iterm $x $y]
      } else {
        incr others
      }
    }
    if {![llength $registers] || !$others || ![llength $xs]} {
      continue
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent <= $span} {
      continue
    }
    incr nets
    # Clusters in order of x, each from its first pin
    set clusters {}
    foreach item [lsort -integer -index 1 $registers] {
      lassign $item iterm x y
      set placed 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index 0] first fx fy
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
      set cx 0
      set cy 0
      foreach item $members {
        incr cx [lindex $item 1]
        incr cy [lindex $item 2]
      }
      set cx [expr {$cx / [llength $members]}]
      set cy [expr {$cy / [llength $members]}]
      set nearest ""
      foreach item $members {
        lassign $item iterm x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set bx $x
          set by $y
        }
      }
      set pins [lmap item $members {
        set iterm [lindex $item 0]
        sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      set name [format "clock_leaf_%04d" [incr ::clock_leaf_count]]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
        -buffer_name $name -net_name ${name}_net
      set buffer [balance_net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
      if {$buffer eq "NULL" || ![string match ${name}* [$buffer getName]]} {
        error "clock_balance: insert_buffer made no $name on [$net getName]"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr added
    }
    lappend ::balance_touched_nets [$net getName]
    lappend lines [format "%-8s clock net %-44s %4.0f um across, %d register pins in %d clusters buffered" \
      $label [$net getName] [ord::dbu_to_microns $extent] [llength $registers] [llength $clusters]]
  }
  if {$added} {
    global_connect
  }
  lappend lines [format "%-8s clock nets with register pins among buffers over %.0f um: %d, %d buffers" \
    $label $span_um $nets $added]
  return [list $lines $added]
}
set ::clock_leaf_count 0
set ::balance_shift_count 0
# Names of the nets whose loads the balance changed, for a caller that
# routes them again (a name may since have gone with its net)
set ::balance_touched_nets {}
