# ============================================================================
# budget_gate.tcl : verdict on a stage's insertion budget line
# ============================================================================

# A missed budget comes back as a MISS line for the stage's report, and
# stops the stage only when stop is set. A summary line as
# block_insertion_lines writes it that cannot be read is an error.
proc insertion_budget_gate {stage insertion stop} {
  set number {-?[0-9]+(?:\.[0-9]+)?}
  set pattern "^$stage\\s+insertion at (\\d+) block pins\\s+min ($number)\\s+mean $number\\s+max ($number) ps"
  append pattern "\\s+spread $number ps\\s+budget ($number) ps\\s+(PASS|FAIL)\$"
  if {![regexp -line $pattern $insertion -> count least most budget verdict]} {
    error "budget_gate: no $stage insertion summary line to judge"
  }
  if {$verdict eq "PASS"} {
    return ""
  }
  set miss [format "%-8s MISS  slice pins over the %s ps insertion budget: %s to %s ps at %d pins" \
    $stage $budget $least $most $count]
  if {$stop} {
    error $miss
  }
  return $miss
}
