# ============================================================================
# shift_hold.tcl : bf_top hold repair in shift mode after the tree
# ============================================================================

source flow/top/load.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
source flow/lib/checks.tcl

set corners {SS FF}
load_corner_stage $::env(STAGE_IN) $corners
set block [ord::get_db_block]

# Shift mode alone, as sign-off reads it. The functional mode was repaired
# by the tree stage, and the route stage repairs it again on the global
# routes, which checks functional setup after this stage. scan_en is freed
# from the SDC's case analysis, as in the functional mode
# (read_flow_constraints): held at 1 it leaves the scan flops' D checks
# untimed here, while sign-off times a scan flop's D in shift mode as well
# as SI (run t30e: -158.9 ps at FF on u_reg_port's config_core D pins,
# which this session had read as unconstrained).
set ::clock_tree_built 1
read_flow_constraints $::env(SHIFT_SDC) $::env(SCAN_ENABLE_PORT)
set_top_rc
lassign $::env(TRUNK_WIRE_RC) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Tree balance in shift mode
# ----------------------------------------------------------------------------

# In shift mode scan_clk reaches the core, register and reference trees
# through their clock muxes, and the three trees differ by their build:
# in run t23 the reference tree's flops saw scan_clk at about 80 ps, the
# register tree's at about 400 ps and the core tree's at about 800 ps, so
# every path between them missed hold by up to 320 ps, data inputs of
# chain flops among them (sign-off times a scan flop's D in shift mode as
# well as SI). The scan_clk input of each mux but the first of
# SHIFT_TREE_MUXES gets a chain of SHIFT_DELAY_BUFFER cells beside the mux,
# long enough that its tree's mean arrival meets the first tree's, taken
# as the mean of the SS and FF differences. In functional mode the muxes
# select the PLL and the reference clock, so the chains time nothing there.

# Register clock pins below a clock net, through buffers, inverters and
# clock gates; hardened blocks are left out
proc shift_tree_registers {net} {
  set pins {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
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
        set next [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [sta::find_pin [$inst getName]/CLK]
        continue
      } else {
        continue
      }
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return $pins
}

# Mean late arrival at SS and early arrival at FF over a tree's registers, ps
# Registers that scan_clk does not reach (none is expected) are left out
proc shift_tree_arrival {pins} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || \
        abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    set slow [expr {$slow + $late}]
    set fast [expr {$fast + $early}]
    incr count
  }
  if {!$count} {
    error "shift_hold: scan_clk reaches none of [llength $pins] registers, first [get_full_name [lindex $pins 0]]"
  }
  return [list [expr {$slow / $count}] [expr {$fast / $count}] $count]
}

# The mux input that scan_clk reaches, through buffers and inverters
proc shift_scan_input {mux port} {
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return $iterm
        }
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  error "shift_hold: no input of [$mux getName] is reached from $port"
}

set shift_muxes [env_list SHIFT_TREE_MUXES]
set trees [dict create]
foreach name $shift_muxes {
  set mux [$block findInst $name]
  if {$mux eq "NULL"} {
    error "shift_hold: no clock mux $name"
  }
  set pins [shift_tree_registers [[$mux findITerm Y] getNet]]
  if {![llength $pins]} {
    error "shift_hold: no register below $name"
  }
  dict set trees $name [list $mux $pins]
}
estimate_parasitics -placement
set reference [lindex $shift_muxes 0]
lassign [shift_tree_arrival [lindex [dict get $trees $reference] 1]] target_slow target_fast
set balance_lines {}
lappend balance_lines [format "shift_balance %-26s %5d registers  SS %6.1f ps  FF %6.1f ps  (reference)" \
  $reference [llength [lindex [dict get $trees $reference] 1]] $target_slow $target_fast]
set delay_master [[ord::get_db] findMaster $::env(SHIFT_DELAY_BUFFER)]
if {$delay_master eq "NULL"} {
  error "shift_hold: no cell $::env(SHIFT_DELAY_BUFFER)"
}
foreach name [lrange $shift_muxes 1 end] {
  lassign [dict get $trees $name] mux pins
  set input [shift_scan_input $mux $::env(SHIFT_CLOCK_PORT)]
  set pin_name "[$mux getName]/[[$input getMTerm] getName]"
  lassign [$mux getLocation] mux_x mux_y
  lassign [shift_tree_arrival $pins] slow fast
  set before_slow $slow
  set before_fast $fast
  # Two cells first, since the first can also sharpen a slow edge at the
  # mux and so take time off (run t23's register tree: 7 ps), then the
  # count that the shortfall asks for at the second cell's delay, then
  # single cells to the nearest
  set count 0
  set step 0.0
  while {1} {
    set short [expr {(($target_slow - $slow) + ($target_fast - $fast)) / 2.0}]
    if {$count < 2} {
      set add [expr {$short > 0 || $count == 1 ? 1 : 0}]
    } elseif {$count == 2} {
      set add [expr {max(0, int(round($short / $step)))}]
    } else {
      set add [expr {$short > $step / 2.0 ? 1 : 0}]
    }
    puts [format "shift_hold: %s %d cells, %.1f ps short, adding %d" $name $count $short $add]
    if {$add == 0} {
      break
    }
    if {$count + $add > $::env(SHIFT_DELAY_MAX)} {
      error "shift_hold: $name needs [expr {$count + $add}] delay cells, more than $::env(SHIFT_DELAY_MAX)"
    }
    set last_slow $slow
    set last_fast $fast
    for {set i 0} {$i < $add} {incr i} {
      incr count
      set tag [regsub -all {[^A-Za-z0-9]} [$mux getName] _]_$count
      insert_buffer -buffer_cell $::env(SHIFT_DELAY_BUFFER) -load_pins [get_pins $pin_name] \
        -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]] \
        -buffer_name shift_delay_$tag -net_name shift_delay_net_$tag
    }
    estimate_parasitics -placement
    lassign [shift_tree_arrival $pins] slow fast
    if {$count == 2} {
      set step [expr {(($slow - $last_slow) + ($fast - $last_fast)) / 2.0}]
      if {$step <= 0} {
        error "shift_hold: the second delay cell on $pin_name moved its tree by [format %.1f $step] ps"
      }
    }
  }
  lappend balance_lines [format "shift_balance %-26s %5d registers  SS %6.1f -> %6.1f ps  FF %6.1f -> %6.1f ps  %d x %s on %s" \
    $name [llength $pins] $before_slow $slow $before_fast $fast $count $::env(SHIFT_DELAY_BUFFER) $pin_name]
}
foreach line $balance_lines {
  puts $line
}

# Port delays count from the registers' mean arrival, which the chains move
read_sdc $::env(SHIFT_SDC)

# Every data input is repaired in this mode, D as well as SI, since
# sign-off times both. Lock-up latches and the slices' pins stay timed.
# The clock gates' enables are left to the functional repair: in shift
# mode their test enable holds them open.
set data_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend data_pins [sta::find_pin [$inst getName]/ENA]
  }
}
if {[llength $data_pins]} {
  set_false_path -hold -to $data_pins
}
estimate_parasitics -placement

set report $::env(REPORT)
set out [open $report w]
puts $out [join $balance_lines "\n"]
puts $out [timing_summary shift_in $corners]
close $out

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) -verbose

detailed_placement
check_placement -verbose
global_connect
if {[check_supply_pins] + [check_supply_grid] > 0} {
  error "shift_hold: supplies incomplete"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set out [open $report a]
puts $out [timing_summary shift_out $corners]
puts $out [design_area_line shift_out]
close $out
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts [exec grep -E "^shift_" $report]

write_stage $::env(STAGE_OUT)
