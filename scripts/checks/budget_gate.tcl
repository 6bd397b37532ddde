# ============================================================================
# budget_gate.tcl : tree stage's insertion verdict under make's settings
# ============================================================================

# openroad -exit scripts/checks/budget_gate.tcl, with
#   CTS_BUDGET_STOP    the tree stage's setting as make passes it

set check_name budget_gate

proc check_fail {reason} {
  puts "CHECK FAIL $::check_name: $reason"
  exit 1
}

source flow/lib/budget_gate.tcl

if {![info exists ::env(CTS_BUDGET_STOP)] || ![string is boolean -strict $::env(CTS_BUDGET_STOP)]} {
  check_fail "CTS_BUDGET_STOP is not set to 0 or 1"
}
set stop $::env(CTS_BUDGET_STOP)

# Summary lines as block_insertion_lines writes them
set over_budget "cts      insertion at 8 block pins  min 502.5  mean 508.7  max 518.2 ps  spread 15.7 ps  budget 370 ps  FAIL"
set in_budget   "cts      insertion at 8 block pins  min 351.0  mean 355.2  max 362.4 ps  spread 11.4 ps  budget 370 ps  PASS"
set garbled     "cts      insertion at 8 block pins  min 502.5  max 518.2 ps  FAIL"

# A missed budget is listed with its figures, and the stage goes on
if {[catch {insertion_budget_gate cts $over_budget $stop} miss]} {
  check_fail "the tree stage stops on a missed insertion budget ($miss), so make signoff ends before sign-off"
}
if {![regexp {^cts\s+MISS\s.*370 ps insertion budget: 502\.5 to 518\.2 ps at 8 pins$} $miss]} {
  check_fail "a missed insertion budget gives '$miss', not a MISS line with its figures"
}
puts "over budget: $miss"

# A tree within budget gives no line
if {[catch {insertion_budget_gate cts $in_budget $stop} verdict] || $verdict ne ""} {
  check_fail "a tree within its insertion budget gives '$verdict'"
}
puts "within budget: no line"

# An unreadable summary line is an error, never a pass
if {![catch {insertion_budget_gate cts $garbled $stop} verdict]} {
  check_fail "an unreadable summary line gives '$verdict' instead of an error"
}
puts "unreadable summary line: $verdict"

# The stop for a trial of the tree alone still stops
if {![catch {insertion_budget_gate cts $over_budget 1} verdict]} {
  check_fail "CTS_BUDGET_STOP 1 does not stop on a missed budget"
}
puts "with CTS_BUDGET_STOP 1: stops ($verdict)"

puts "CHECK PASS $check_name"
exit 0
