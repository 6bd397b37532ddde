# ============================================================================
# detail_place.tcl : bf_top detailed placement and its timing
# ============================================================================

source flow/top/load.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl

# The functional constraints hold scan_en at 0, which would leave its net
# to 9,000 scan flops unbuffered, so it is freed until the repair is done
load_top_stage $::env(STAGE_IN)
read_flow_constraints $::env(SDC) $::env(SCAN_ENABLE_PORT)
set_top_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS)
file mkdir $reports

# The blockages of the channels and margins steer global placement only.
# Buffers that repair puts on long nets may fall inside them, where
# legalisation cannot reach a row, and the clock trunk's taps stand in the
# channels.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[odb::dbIntProperty_find $blockage placement_only] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "detail_place: $removed placement blockages removed"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops $::env(SCAN_ENABLE_PORT) $::env(TIE_LO)

# The scan enable and the tie-low net now reach every flop
estimate_parasitics -placement
repair_design
global_connect

# ----------------------------------------------------------------------------
# Paths from pin to pin
# ----------------------------------------------------------------------------

# The placer keeps a gate on a path from an input port to an output port
# next to its registers, which left lyr_tlast to lyr_tready 56 ps short
# with the two pins side by side. The gates and buffers of such paths are
# moved to the middle of their two ports before legalisation.
proc pin_centre {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[[$block findITerm [get_full_name $pin]] getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement
set block [ord::get_db_block]
set moves [dict create]
foreach path_end [find_timing_paths -from [all_inputs] -to [all_outputs] \
    -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set pins [[$path_end path] pins]
  lassign [pin_centre [lindex $pins 0]] x1 y1
  lassign [pin_centre [lindex $pins end]] x2 y2
  foreach pin [lrange $pins 1 end-1] {
    set name [get_full_name [get_cells -of_objects $pin]]
    dict set moves $name [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
}
dict for {name location} $moves {
  set inst [$block findInst $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
puts "detail_place: [dict size $moves] cells of paths from pin to pin moved between their pins"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

detailed_placement

# ----------------------------------------------------------------------------
# Setup repair at SS
# ----------------------------------------------------------------------------

# Long wires between the units and the slice pins are buffered and their
# drivers sized here, with scan_en held at 0, so that the placed slack
# reads what the tree stage starts from.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

if {[check_supply_pins] + [check_supply_grid] > 0} {
  error "detail_place: supplies incomplete"
}

write_stage $::env(STAGE_OUT)

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set channel [open $reports/place_timing.rpt w]
puts $channel [format "wns %.1f ps" [sta::worst_slack -max]]
puts $channel [format "tns %.1f ps" [sta::total_negative_slack -max]]
close $channel
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
