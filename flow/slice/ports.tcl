# ============================================================================
# ports.tcl : port buffer check of the slice
# ============================================================================

# Every signal port but the clock must meet exactly one buffer and nothing
# else, so that the top sees one known pin load and drive on each.
proc check_port_buffers {clock_port} {
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq $clock_port} {
      continue
    }
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $iterms] != 1 || ![regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend faults [$bterm getName]
    }
  }
  return [report_result "every port meets one buffer" [llength $faults] \
    "ports without their own buffer: [lrange [lsort -dictionary $faults] 0 9]"]
}
