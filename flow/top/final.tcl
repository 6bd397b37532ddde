# ============================================================================
# final.tcl : bf_top fill, final database, DEF, netlist and extraction
# ============================================================================

source flow/top/load.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
source flow/lib/checks.tcl

set corners {SS FF}
load_corner_stage $::env(STAGE_IN) $corners
set ::clock_tree_built 1
read_flow_constraints $::env(SDC) $::env(SCAN_ENABLE_PORT)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because decap cells carry M1 obstructions that would
# meet the routed wires
filler_placement [env_list FILL_CELLS]
check_placement -verbose

global_connect
if {[check_supply_pins] + [check_supply_grid] > 0} {
  error "final: supplies incomplete"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Cells without function (fill, taps, end caps) stay out of the netlist
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    if {[lsearch -exact $physical [$master getName]] < 0} {
      lappend physical [$master getName]
    }
  }
}

write_stage $::env(STAGE_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $physical $::env(VERILOG_OUT)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extraction adds to the database in memory only, after it was written.
# The one RC set of the kit is read into each corner.
set_top_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(ROUTE_WORK)
set spef $::env(ROUTE_WORK)/final.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Every driver with a load must carry extracted parasitics. Outputs that
# drive nothing (an unused QN) and input ports that the block does not read
# are listed too and are left out of the count.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set listed      -1
set partial     -1
set section     ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set listed  $count
    set section full
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    set section partial
  } elseif {$section eq "full" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    # A driver is an instance pin or an input port; a name that neither
    # finds counts as a loaded driver
    set loads 0
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      set net [$port getNet]
    } elseif {[catch {set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]}]} {
      set net NULL
      set loads 1
    }
    if {$net ne "NULL"} {
      # An output port is a load; an input port drives the net
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
          incr loads
        }
      }
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
    }
    if {$loads > 0} {
      puts "final: $name drives $loads loads without parasitics"
      incr unannotated
    }
  } elseif {[string trim $line] ne ""} {
    puts "unparsed: $line"
    incr unannotated
  }
}
if {$listed < 0 || $partial < 0} {
  error "final: no driver counts in the annotation report"
}
incr unannotated $partial
puts "final: $listed drivers without parasitics, of which those with loads count"
report_result "extracted parasitics on every loaded driver" $unannotated "drivers"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out [timing_summary final $corners]
puts $out [design_area_line final]
puts $out [block_insertion_lines final core_clk $::env(SLICE_BUDGET_PS)]
puts $out [format "final    unannotated drivers %d" $unannotated]
close $out
tee -quiet -append -file $report {report_clock_skew -setup -digits 1}
tee -quiet -append -file $report {report_clock_skew -hold -digits 1}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report {report_design_area}

puts [exec grep -E "^(final|block) " $report]

if {$unannotated > 0} {
  error "final: $unannotated drivers without extracted parasitics"
}
