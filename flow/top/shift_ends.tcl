# ============================================================================
# shift_ends.tcl : shift mode hold endpoints of a routed top, for the ECO
# ============================================================================
#
# Run by eco.tcl in a process of its own, since one session cannot hold
# the functional and the shift constraints apart (a second mode's SDC
# stops on the ports' reference-pin delays of the first). Reads the
# database and SPEF that the ECO hands over, reads the shift SDC alone, as
# sign-off reads it, with scan_en freed from its case analysis (as the
# functional mode's read_flow_constraints frees it): with scan_en held at
# 1 the scan flops' D checks are not timed here, while sign-off times a
# scan flop's D in shift mode as well as SI (run t30e: -158.9 ps at FF on
# u_reg_port's config_core D pins, which this session read as unconstrained
# until scan_en was freed, and then as -158.9 ps too). Writes one line per
# endpoint whose hold slack at
# SS or FF is under ENDS_MARGIN_PS:
#
#     pin  slack_SS_ps  slack_FF_ps
#
# An endpoint under the margin at one corner only carries its slack at the
# other corner too. The file ends with a line "end N" for N endpoints, so
# that the ECO can tell a whole list from a cut one.

source flow/top/load.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl

set corners {SS FF}
load_corner_stage $::env(STAGE_IN) $corners
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_flow_constraints $::env(SHIFT_SDC) $::env(SCAN_ENABLE_PORT)

set margin $::env(ENDS_MARGIN_PS)
set pins [dict create]
foreach corner $corners {
  foreach end [find_timing_paths -path_delay min -scenes [sta::find_scene $corner] \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    dict set pins [get_full_name [$end pin]] 1
  }
}

set out [open $::env(ENDS_OUT).tmp w]
foreach name [lsort [dict keys $pins]] {
  set slack {}
  foreach corner $corners {
    set path [find_timing_paths -path_delay min -scenes [sta::find_scene $corner] -to $name \
              -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path] == 0} {
      lappend slack NA
    } else {
      lappend slack [format %.1f [sta::time_sta_ui [[lindex $path 0] slack]]]
    }
  }
  puts $out "$name [join $slack { }]"
}
puts $out "end [dict size $pins]"
close $out
file rename -force $::env(ENDS_OUT).tmp $::env(ENDS_OUT)
puts "shift_ends: [dict size $pins] endpoints under $::env(ENDS_MARGIN_PS) ps in shift mode"
