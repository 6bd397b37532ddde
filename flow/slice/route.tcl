# ============================================================================
# route.tcl : detailed route
# ============================================================================

source flow/lib/kit.tcl

read_db $::env(STAGE_IN)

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
# Detailed route
# ----------------------------------------------------------------------------

# The global route's guides come with the database, and the router takes
# its layers from set_routing_layers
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

if {$markers > 0} {
  error "route: $markers DRC markers after detailed routing, see $work/route_drc.rpt"
}

write_stage $::env(STAGE_OUT)
