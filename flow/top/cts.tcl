# ============================================================================
# cts.tcl : bf_top clock trees and timing repair at SS and FF
# ============================================================================

source flow/top/load.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
source flow/lib/checks.tcl
source flow/lib/budget_gate.tcl

set corners {SS FF}
load_corner_stage $::env(STAGE_IN) $corners
read_flow_constraints $::env(SDC) $::env(SCAN_ENABLE_PORT)
set_top_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Forwarded clocks off the tree
# ----------------------------------------------------------------------------

# west_clk and east_clk leave through port buffers on the root net, ahead
# of every register. Each buffer input, or the port itself where it has no
# buffer, is taken off the root while the tree is built and hung on the
# leaf of its port registers below. Their generated clocks, which lose
# their path from the master meanwhile, are deleted until the SDC is read
# again.
proc pin_center {pin {kind iterm}} {
  if {$kind eq "port"} {
    set box [[lindex [$pin getBPins] 0] getBBox]
  } else {
    set box [$pin getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set outputs   [lmap port [all_outputs] {get_full_name $port}]
set forwarded {}
set generated {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    if {$name ni $outputs} {
      continue
    }
    lappend generated $clock
    set bterm  [$block findBTerm $name]
    set driver NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set pin  [$driver findITerm A]
      set kind iterm
    } else {
      set pin  $bterm
      set kind port
    }
    $pin disconnect
    lappend forwarded [list $name $pin $kind]
  }
}
foreach clock $generated {
  delete_generated_clock $clock
}
puts "cts: [llength $forwarded] forwarded clocks taken off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder's latency balance crashes (dbBTerm::getBBox) on a clock
# that starts on a macro's output pin, so core_clk is moved from the PLL pin to the
# clock mux output while the tree is built. The SDC read below puts it
# back.
set core_root   [mux_root core_clk]
set core_period [get_property [get_clocks core_clk] period]
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
create_clock -name core_clk -period $core_period $root_pin

# The slices stay on the core tree. Their Liberty views carry the slice's
# own insertion (min and max clock tree path), which the tree builder
# balances against the top's flops.
# TREE=trunk builds a trunk of placed inverters to one tap for each slice
# pair, with the top's registers on delayed groups at the taps balanced
# against the slices' own latency; TREE=stock leaves it to the tree builder.
if {$::env(TREE) eq "trunk"} {
  source flow/top/clock_trunk.tcl
  build_clock_trunk $core_root
} else {
  build_clock_tree
}

# ----------------------------------------------------------------------------
# Forwarded clocks on the tree
# ----------------------------------------------------------------------------

# Each forwarded clock joins the leaf net whose nearest register is closest
# to its buffer, which is the leaf of the port registers on that edge, so
# the neighbour gets their phase.
set leaves [dict create]
foreach load [tree_loads $core_root] {
  lassign $load net iterm
  if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
    dict lappend leaves $net $iterm
  }
}
if {![dict size $leaves]} {
  error "cts: no register leaf below [$core_root getName]"
}

foreach entry $forwarded {
  lassign $entry name pin kind
  lassign [pin_center $pin $kind] x y
  set best_net  NULL
  set best_dist -1
  dict for {net sinks} $leaves {
    foreach sink $sinks {
      lassign [pin_center $sink] sx sy
      set dist [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best_dist < 0 || $dist < $best_dist} {
        set best_dist $dist
        set best_net  $net
      }
    }
  }
  $pin connect $best_net
  puts [format "cts: %s on %s, nearest register %.1f um" $name [$best_net getName] [microns $best_dist]]
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_flow_constraints $::env(SDC) $::env(SCAN_ENABLE_PORT)

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Forwarded clock phase
# ----------------------------------------------------------------------------

# The neighbours time the stream ports against west_clk and east_clk, so
# each must leave at the mean arrival of the core_clk port registers. A
# forwarded clock that reaches its port early is delayed by buffers at its
# port buffer.
proc port_register_pins {clock patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_full_name $port] ni [lmap c [all_clocks] {get_full_name [get_property $c sources]}]} {
        lappend ports $port
      }
    }
  }
  set cells {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -group_path_count 1000 -endpoint_path_count 1]
      set ends  [lmap path $paths {get_property $path endpoint}]
    } else {
      set paths [find_timing_paths -to $port -group_path_count 1000 -endpoint_path_count 1]
      set ends  [lmap path $paths {get_property $path startpoint}]
    }
    foreach pin $ends {
      if {[string first "/" [get_full_name $pin]] >= 0} {
        dict set cells [get_full_name [$pin instance]] 1
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[dict exists $cells [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set port_pins [port_register_pins core_clk $::env(CORE_PORT_PATTERNS)]
lassign [arrival_spread $port_pins] count least port_mean most
puts [format "cts: %d core_clk port registers, clock at %.1f to %.1f ps, mean %.1f ps" \
  $count $least $most $port_mean]
set delay_master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
set forward_stages {}
# The clock is measured at the port buffer's input, or for a port without a
# buffer at the output of the leaf buffer that drives it
proc forwarded_pin {pin kind} {
  if {$kind eq "iterm"} {
    return [trunk_sta_pin $pin]
  }
  return [trunk_sta_pin [trunk_driver_iterm [$pin getNet]]]
}
proc trunk_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$net getName] has no driver"
}

foreach entry $forwarded {
  lassign $entry name pin kind
  set arrival [lindex [arrival_spread [forwarded_pin $pin $kind]] 2]
  set stage_delay $::env(TRUNK_GATE_STEP_PS)
  set count [expr {int(($port_mean - $arrival) / $stage_delay + 0.5)}]
  if {$kind eq "iterm" && $count > 0} {
    lassign [pin_center $pin] x y
    for {set index 0} {$index < $count} {incr index} {
      set input [$pin getNet]
      $pin disconnect
      set net [trunk_buffer $delay_master $input $x $y]
      $pin connect $net
      lappend forward_stages [trunk_driver $net]
    }
    estimate_parasitics -placement
  }
  set after [lindex [arrival_spread [forwarded_pin $pin $kind]] 2]
  puts [format "cts: %s at %.1f ps, %d delay stages, now %.1f ps against the port registers' %.1f ps" \
    $name $arrival [expr {max($count, 0)}] $after $port_mean]
}

# Kept from repair like the trunk, once their supplies are joined
global_connect
foreach inst $forward_stages {
  $inst setDoNotTouch 1
}

set report $::env(REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out [block_insertion_lines tree core_clk $::env(SLICE_BUDGET_PS)]
puts $out [timing_summary tree $corners]
close $out
tee -quiet -append -file $report {report_clock_skew -setup -digits 1}
tee -quiet -append -file $report {report_clock_skew -hold -digits 1}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Upper tree buffers can land over a slice, up to half a slice from the
# nearest row, so they may move that far (in um).
detailed_placement -max_displacement {100 110}
estimate_parasitics -placement

# Gate cloning stays off: in run t15 it copied the cfg_clk tree's root
# onto a new clock net of 159 pins with no buffer (2 ns of slew)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_gate_cloning -verbose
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
puts $out [block_insertion_lines cts core_clk $::env(SLICE_BUDGET_PS)]
puts $out [timing_summary cts $corners]
puts $out [design_area_line cts]
close $out
tee -quiet -append -file $report {report_clock_skew -setup -digits 1}
tee -quiet -append -file $report {report_clock_skew -hold -digits 1}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Insertion budget. A miss goes into the report and the stage goes on,
# since the own check on the routed top judges the same budget; a trial
# may stop here instead (CTS_BUDGET_STOP 1).
set insertion [block_insertion_lines cts core_clk $::env(SLICE_BUDGET_PS)]
if {[catch {insertion_budget_gate cts $insertion $::env(CTS_BUDGET_STOP)} miss]} {
  if {$::env(CTS_BUDGET_STOP)} {
    write_stage [file rootname $::env(STAGE_OUT)]_over_budget.odb
  }
  error "cts: $miss"
}
if {$miss ne ""} {
  set out [open $report a]
  puts $out $miss
  close $out
}

puts [exec grep -E "^(tree|cts|block) " $report]

write_stage $::env(STAGE_OUT)
