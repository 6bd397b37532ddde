# ============================================================================
# cts.tcl : clock tree and timing repair at SS and FF
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
source flow/lib/checks.tcl
source flow/slice/ports.tcl

set corners {SS FF}
load_corner_stage $::env(STAGE_IN) $corners
read_flow_constraints $::env(SDC) $::env(SCAN_ENABLE_PORT)
set_placement_rc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The flow has freed scan_en from its case analysis, so buffer_ports takes
# it too. The clock port is left to the tree.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
detailed_placement
if {[check_port_buffers $::env(CLOCK_PORT)] > 0} {
  error "cts: ports without a buffer of their own"
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers around them. Their clock pins are taken off here
# and hung on the register tree once it is built.
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off $::env(CLOCK_PORT)"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

build_clock_tree

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf nets of the tree below the clock port: nets driven by tree buffers
# that reach register clock pins. Clock gates start trees of their own and
# are not followed.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro clock pin is driven by a buffer of its own, a copy of the leaf
# buffer whose nearest register is closest to it, on that buffer's input
# net. Hung on the leaf net itself, the 25 fF pin and its wire slowed the
# leaf's far flops to 75 ps of clock slew at TT.
set leaves [leaf_nets $clock_net]
set macro_index 0
if {![llength $leaves]} {
  error "cts: no leaf of the tree below $::env(CLOCK_PORT) reaches a register"
}
foreach iterm $macro_clocks {
  lassign [pin_center $iterm] x y
  set best_net  NULL
  set best_dist -1
  foreach leaf $leaves {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign [pin_center $sink] sx sy
      set dist [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best_dist < 0 || $dist < $best_dist} {
        set best_dist $dist
        set best_net  $net
      }
    }
  }
  set driver [$best_net getFirstOutput]
  if {$driver eq "NULL"} {
    $iterm connect $best_net
    puts [format "cts: %s/%s on %s, nearest register %.1f um" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best_net getName] \
      [ord::dbu_to_microns $best_dist]]
    continue
  }

  set leaf_buffer [$driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  $iterm connect $parent
  set name clkbuf_macro_[incr macro_index]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  [$iterm getNet] setSigType CLOCK
  puts [format "cts: %s/%s by %s from %s, beside %s, nearest register %.1f um" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$parent getName] \
    [$leaf_buffer getName] [ord::dbu_to_microns $best_dist]]
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean clock arrival at the registers. The
# parasitics come first, so that the reference register is chosen on
# wired arrivals.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints $::env(SDC) $::env(SCAN_ENABLE_PORT)

set report $::env(REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out [insertion_line tree $::env(CLOCK_PORT) $::env(INSERTION_BUDGET_PS)]
puts $out [timing_summary tree $corners]
close $out
tee -quiet -append -file $report {report_clock_skew -setup -digits 1}
tee -quiet -append -file $report {report_clock_skew -hold -digits 1}
tee -quiet -append -file $report {report_clock_latency -include_internal_latency -digits 1}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN_PS) -verbose

detailed_placement
check_placement -verbose

global_connect
if {[check_supply_pins] + [check_supply_grid] > 0} {
  error "cts: supplies incomplete"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set out [open $report a]
puts $out [insertion_line cts $::env(CLOCK_PORT) $::env(INSERTION_BUDGET_PS)]
puts $out [timing_summary cts $corners]
puts $out [design_area_line cts]
close $out
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

puts [exec grep -E "^(tree|cts) " $report]

write_stage $::env(STAGE_OUT)
