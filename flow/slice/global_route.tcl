# ============================================================================
# global_route.tcl : global route and repair on its parasitics
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/slice/ports.tcl

set corners {SS FF}
load_corner_stage $::env(STAGE_IN) $corners
set_placement_rc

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
# Global route
# ----------------------------------------------------------------------------

pin_access

# Congestion is allowed here only so that its size can be reported; any
# overflow stops the stage below, before detailed routing.
proc route_globally {congestion} {
  tee -quiet -variable messages [list global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $congestion -verbose]
  puts $messages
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

# The SDC is read on the routed parasitics, as in sign-off, so that the port
# budgets count from the register nearest the mean arrival on this layout
set overflow [route_globally $work/congestion.rpt]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_flow_constraints $::env(SDC) $::env(SCAN_ENABLE_PORT)
summary $report [timing_summary groute $corners]
summary $report "groute   overflow $overflow"

if {$overflow > 0} {
  write_stage $work/groute_overflow.odb
  error "global_route: $overflow overflow after global routing, stopped before detailed routing"
}

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

# Hold repair can stall on one endpoint (RSZ-0064) and leave others that
# one more buffer would mend, the late-clocked port registers among them.
# In each of two rounds, every endpoint still short of hold that has setup
# slack to spare gets a buffer at its pin. Only misses are taken, because
# far more endpoints lie inside the margin than need a buffer.
proc mend_hold {buffer setup_spare} {
  set count 0
  foreach round {1 2} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
      set pin [$end pin]
      if {[get_property $pin slack_max] > $setup_spare} {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr count
      insert_buffer -buffer_cell $buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_mend_$count -net_name hold_mend_net_$count
    }
  }
  return $count
}

# Sign-off read slews up to 20% over the Liberty limits on nets that this
# repair had passed, so it aims below them by SLEW_MARGIN_PCT. It runs
# again after timing repair, whose buffers drive some of those nets.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $work/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN_PS) -verbose
puts "global_route: [mend_hold $::env(HOLD_MEND_BUFFER) $::env(HOLD_MEND_SETUP_PS)] hold buffers mended"
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $work/congestion_timing.rpt

check_placement -verbose
if {[check_port_buffers $::env(CLOCK_PORT)] > 0} {
  error "global_route: ports without a buffer of their own"
}
global_connect
if {[check_supply_pins] + [check_supply_grid] > 0} {
  error "global_route: supplies incomplete"
}

estimate_parasitics -global_routing
summary $report [timing_summary repaired $corners]
summary $report [design_area_line repaired]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Detailed routing takes most of the run, so the stage stops here when the
# timing is far from closure and the RTL or floorplan must change first.
set scene   [sta::find_scene SS]
set setup   [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set scene   [sta::find_scene FF]
set hold    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
if {$setup < $::env(ROUTE_STOP_SETUP_PS) || $hold < $::env(ROUTE_STOP_HOLD_PS)} {
  write_stage $work/groute_timing.odb
  error [format "global_route: setup %.1f ps at SS or hold %.1f ps at FF is past the stop limit" $setup $hold]
}

write_stage $::env(STAGE_OUT)
