# ============================================================================
# global_place.tcl : bf_top global placement and electrical repair
# ============================================================================

source flow/top/load.tcl
source flow/lib/checks.tcl
source flow/top/bus_place.tcl

load_top_stage $::env(STAGE_IN)
set faults [read_constraints $::env(SDC)]
set_top_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The bus stages stand at their taps by design (bus_place.tcl)
set bus_count [place_bus_stages]
if {$bus_count == 0} {
  error "global_place: no bus stage cell placed"
}

global_placement \
  -timing_driven \
  -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1

puts "bus_place: [release_bus_stages] cells released for legalisation"

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

# ----------------------------------------------------------------------------
# Column cells
# ----------------------------------------------------------------------------

set pll_box [[lindex [find_macros fracn_pll *] 0] getBBox]
set core    [[ord::get_db_block] getCoreArea]

# The placer pulls the core clock mux and pll_ctl toward the register port
# and the scan pins. They belong in the column west of the PLL ring, where
# the clock tree starts at the PLL output and the lock and reset
# synchronisers sit beside the PLL's pins. A placer region of that size
# diverges (GPL-0304), so the few cells are clamped into the column here and
# detailed placement legalises them there.
set column_x2 [expr {[microns [$pll_box xMin]] - $::env(RING_UM)}]
set column_x1 [expr {$column_x2 - $::env(COLUMN_UM)}]
set column_y1 [microns [$core yMin]]
set column_y2 [expr {[microns [$pll_box yMax]] + $::env(RING_UM)}]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_core_clock_mux.* [$inst getName]] && ![string match u_ref_clock_mux.* [$inst getName]] &&
      ![string match u_pll_ctl.* [$inst getName]]} {
    continue
  }
  set box    [$inst getBBox]
  set width  [microns [$box getDX]]
  set height [microns [$box getDY]]
  set x [expr {min(max([microns [$box xMin]], $column_x1 + 1), $column_x2 - 1 - $width)}]
  set y [expr {min(max([microns [$box yMin]], $column_y1 + 1), $column_y2 - 1 - $height)}]
  $inst setLocation [dbu $x] [dbu $y]
  incr moved
}
if {$moved == 0} {
  error "no clock mux or pll_ctl instance found for the column"
}
puts "column: $moved instances clamped into ($column_x1 $column_y1) ($column_x2 $column_y2)"

# Port and repair buffers need their supply pins joined first
global_connect

report_design_area
report_worst_slack -max
report_tns

# The stage is written before its checks, so that a failed one can be
# inspected; make takes it as gpl.odb only when they pass
write_stage $::env(STAGE_OUT)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

incr faults [check_constrained]
incr faults [check_macros]
incr faults [check_supply_pins]
incr faults [check_supply_grid global]
if {$faults > 0} {
  error "global_place: $faults faults in constraints, macros or supplies"
}
