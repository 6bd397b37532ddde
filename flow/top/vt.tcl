# ============================================================================
# vt.tcl : threshold-voltage ECO on the routed top (make top-vt)
# ============================================================================
#
# After the ECO's new detailed route, the setup paths that are still short
# at SS and the hold paths at FF are mended by flavour swaps alone
# (flow/lib/vt_swap.tcl), which move no cell and no wire: the database goes
# on to the final stage with its routing as the ECO left it. The timing is
# read on an extraction of the input made in a session of its own, so that
# the wires written out stay whole.

source flow/top/load.tcl
source flow/lib/corners.tcl
source flow/lib/vt_swap.tcl

set corners {SS FF}
load_corner_stage $::env(STAGE_IN) $corners
set block [ord::get_db_block]
set_top_rc

set report $::env(REPORT)
set work   $::env(ROUTE_WORK)
file mkdir [file dirname $report] $work
close [open $report w]

proc summary {report lines} {
  set out [open $report a]
  puts $out $lines
  close $out
  puts $lines
}

set spef $work/vt_in.spef
if {[catch {exec env STAGE_IN=$::env(STAGE_IN) SPEF_OUT=$spef RCX_RULES=$::env(RCX_RULES) \
              openroad -threads [thread_count] -no_init -no_splash -exit flow/lib/extract.tcl \
              > $work/vt_in.extract.log 2>@1} message]} {
  error "vt: extraction of $::env(STAGE_IN) failed ($message), see $work/vt_in.extract.log"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_flow_constraints $::env(SDC) $::env(SCAN_ENABLE_PORT)

summary $report [timing_summary vt_in $corners]
summary $report [format "vt_in    SL share %.2f%%" [vt_slvt_share]]

set frozen [dict create]
set total_swaps 0
set total_back 0
set setup_target $::env(VT_SETUP_TARGET_PS)
set hold_target  $::env(VT_HOLD_TARGET_PS)
foreach {mode target guard floor rounds} [list \
    setup $setup_target $::env(VT_HOLD_GUARD_PS)  $hold_target  $::env(VT_ROUNDS) \
    hold  $hold_target  $::env(VT_SETUP_GUARD_PS) $setup_target $::env(VT_ROUNDS) \
    setup $setup_target $::env(VT_HOLD_GUARD_PS)  $hold_target  1] {
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [vt_round $mode $target $guard $floor $::env(VT_PATH_COUNT) $::env(VT_SLVT_MAX_PCT) frozen] paths swaps back
    incr total_swaps [expr {$swaps - $back}]
    incr total_back $back
    set ss [sta::find_scene SS]
    set ff [sta::find_scene FF]
    summary $report [format "vt_%-5s round %d: %d paths under %s ps, %d cells swapped, %d given back; SS setup %.1f ps, FF hold %.1f ps" \
      $mode $round $paths $target $swaps $back \
      [sta::time_sta_ui [sta::worst_slack_scene $ss max]] [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
    if {$swaps - $back == 0} {
      break
    }
  }
}

summary $report "vt       $total_swaps cells swapped in all, $total_back given back"
summary $report [timing_summary vt_out $corners]
summary $report [format "vt_out   SL share %.2f%% (at most %s%%)" [vt_slvt_share] $::env(VT_SLVT_MAX_PCT)]
set_max_transition 1e6 [current_design]
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators}
summary $report "vt_out   slew and capacitance violators:\n$violators"

write_stage $::env(STAGE_OUT)
