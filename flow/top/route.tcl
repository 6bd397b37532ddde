# ============================================================================
# route.tcl : bf_top detailed route
# ============================================================================

source flow/top/load.tcl

# The global route's guides, the slice edge keepouts and the routing layers
# come with the database of the global route stage (global_route.tcl);
# detailed routing needs no timing views.
read_db $::env(STAGE_IN)
if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}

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
detailed_route \
  -output_drc $work/route_drc.rpt \
  -output_maze $work/maze.log \
  -droute_end_iter $::env(DRT_END_ITER) \
  -drc_report_iter_step 10 \
  -verbose 1

# The routed database is kept before the marker count, which can stop
# the stage, so that a failed check does not cost the routing run.
write_stage $work/route_detailed.odb

set markers 0
if {[file exists $work/route_drc.rpt]} {
  set in [open $work/route_drc.rpt]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $in
} else {
  error "route: the router wrote no violation report"
}
summary $report "route    drc markers $markers"

# Markers above ROUTE_MAX_MARKERS stop the stage. The flow sets the limit
# high, so that the routed top goes on to the ECO, fill, GDS and sign-off
# with its markers standing and counted; the ECO's own route stops on any.
if {$markers > $::env(ROUTE_MAX_MARKERS)} {
  error "route: $markers DRC markers after detailed routing, see $work/route_drc.rpt"
}
if {$markers > 0} {
  summary $report "route    WARNING: $markers DRC markers stand (ROUTE_MAX_MARKERS $::env(ROUTE_MAX_MARKERS)), see $work/route_drc.rpt"
}

write_stage $::env(STAGE_OUT)
