# ============================================================================
# group_slack.tcl : the register groups' worst slacks on the global routes
# ============================================================================
#
# A report, not a check. For each register group of the core trunk
# (clock_balance.tcl): its mean clock arrival at SS and FF against the
# slice flops' (the balance's target), and the worst setup slack at SS and
# hold slack at FF of the paths that its flops capture (at D) and launch
# (through QN or Q), with the pins where each is found. A group whose
# launching paths miss setup while its capturing paths keep room would
# gain from an earlier clock, and the other way round; paths inside one
# group count on both sides, which a later clock does not change.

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
estimate_parasitics -global_routing

set out [open $::env(REPORT) w]
lassign [balance_slice_target] target_late target_early pin_late pin_early
puts $out [format "slice pins SS %.1f FF %.1f ps, flop target SS %.1f FF %.1f ps" \
  $pin_late $pin_early $target_late $target_early]
puts $out "group, flops, mean arrival SS and FF, offset from the target, worst setup (SS) at D and Q, worst hold (FF) at D and Q (ps), then the four pins"
foreach group [balance_groups] {
  set pins [balance_registers [dict get $group net]]
  lassign [balance_mean $pins [dict get $group name]] late early count
  set worst {1e9 1e9 1e9 1e9}
  set where {- - - -}
  foreach clock_pin $pins {
    set inst [[[sta::sta_to_db_pin $clock_pin] getInst] getName]
    set d [sta::find_pin $inst/D]
    set q [sta::find_pin $inst/QN]
    if {$q eq ""} {
      set q [sta::find_pin $inst/Q]
    }
    if {$d eq "" || $q eq ""} {
      error "group_slack: $inst has no D or Q pin"
    }
    set index 0
    foreach {pin property} [list $d slack_max $q slack_max $d slack_min $q slack_min] {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value < [lindex $worst $index]} {
        lset worst $index $value
        lset where $index [get_full_name $pin]
      }
      incr index
    }
  }
  puts $out [format "%-22s %5d  SS %6.1f FF %6.1f  off SS %+6.1f FF %+6.1f  setup D %7.1f Q %7.1f  hold D %7.1f Q %7.1f  %s" \
    [dict get $group name] $count $late $early [expr {$late - $target_late}] [expr {$early - $target_early}] \
    {*}$worst [join $where " "]]
}
close $out
