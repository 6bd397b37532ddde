# ============================================================================
# vt_swap.tcl : threshold-voltage swaps on a routed database
# ============================================================================
#
# The kit's R, L and SL cells of one name share their footprint, pins and
# routing obstructions and differ only in the implant layers (the three
# cell LEFs differ in the RVT/LVT/SLVT layer names alone), so a swap
# between flavours needs no legalisation and no new route, and the
# extraction of the routed wires stays valid. Setup paths at SS get faster
# cells, as far as hold at FF through each cell keeps a guard; hold paths
# at FF get slower ones, as far as setup at SS through each cell keeps a
# guard. After each round, endpoints that the round made fail (or fail by
# more) give back the swaps on their worst path.
#
# Only combinational cells on signal nets are swapped: registers (whose
# clock-to-output also sets the scan chains' hold), clock gates, latches,
# every cell on a clock net, blocks, cells kept from change (the clock
# trunk) and cells whose output drives a scan input stay as they are.

set ::vt_order {R L SL}

# Flavour of a master name, or "" for a cell outside the three libraries
proc vt_flavour {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    return $flavour
  }
  return ""
}

# The master one flavour faster (step 1) or slower (step -1), or NULL
proc vt_neighbour {name step} {
  set flavour [vt_flavour $name]
  set index [lsearch -exact $::vt_order $flavour]
  if {$index < 0} {
    return NULL
  }
  set next [expr {$index + $step}]
  if {$next < 0 || $next >= [llength $::vt_order]} {
    return NULL
  }
  regsub {_(R|L|SL)$} $name "_[lindex $::vt_order $next]" other
  set master [[ord::get_db] findMaster $other]
  if {$master eq "NULL"} {
    return NULL
  }
  foreach pattern [env_list DONT_USE] {
    if {[string match $pattern $other]} {
      return NULL
    }
  }
  return $master
}

proc vt_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TIE)} [$master getName]]} {
    return 0
  }
  if {[vt_flavour [$master getName]] eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} {
      if {[$iterm isOutputSignal] || [$net getSigType] eq "CLOCK"} {
        return 0
      }
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
          return 0
        }
      }
    }
  }
  return 1
}

# Share of SL cells among the standard cells of the three libraries, in %
proc vt_slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [vt_flavour [[$inst getMaster] getName]]
    if {$flavour eq "" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr all
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [expr {$all ? 100.0 * $slvt / $all : 0.0}]
}

# Worst paths of one kind (max or min) under a slack: a list of
# {endpoint slack {instance names on the data path}}. The pins of every
# path are read before any other timing query, since a query renews the
# search and frees the path objects. The pins run from the endpoint back;
# the data path ends at the launching register's output or at an input
# port.
proc vt_paths {min_max slack_max count} {
  set result {}
  foreach end [find_timing_paths -path_delay $min_max -group_path_count $count \
                 -endpoint_path_count 1 -slack_max $slack_max] {
    set names {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_port]} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} {
        continue
      }
      if {![$db_pin isOutputSignal]} {
        continue
      }
      set inst [$db_pin getInst]
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        break
      }
      lappend names [$inst getName]
    }
    lappend result [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]] $names]
  }
  return $result
}

# Worst slack (ps) at an instance's output pins, for max or min
proc vt_output_slack {inst min_max} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoints under a slack, as a dict of endpoint to slack (ps)
proc vt_endpoint_slacks {min_max slack_max count} {
  set result [dict create]
  foreach end [find_timing_paths -path_delay $min_max -group_path_count $count \
                 -endpoint_path_count 1 -slack_max $slack_max] {
    dict set result [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
  }
  return $result
}

# Cells on one endpoint's worst path of one kind (max or min), and the
# other cells on its nets, whose input pins load the path
proc vt_path_insts {min_max end} {
  set to [get_pins -quiet $end]
  if {$to eq ""} {
    set to [get_ports -quiet $end]
  }
  if {$to eq ""} {
    return {}
  }
  set path [find_timing_paths -path_delay $min_max -to $to -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} {
    return {}
  }
  set names {}
  foreach pin [[[lindex $path 0] path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      continue
    }
    lappend names [[$db_pin getInst] getName]
    set net [$db_pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  return [lsort -unique $names]
}

# One round. mode "setup": cells on max paths under target move one flavour
# faster where the min slack at their output keeps guard; mode "hold": cells
# on min paths under target move one flavour slower where the max slack at
# their output keeps guard. Swaps that take an endpoint of the other check
# under other_floor, or further under it than before, are given back (the
# cells on its worst path and on that path's nets), up to three times: a
# swap also changes the load on the nets that the cell reads. frozen (a
# dict, updated) names the cells given back, which later rounds pass over.
# Returns {paths swapped given_back}.
proc vt_round {mode target guard other_floor count slvt_max frozen_var} {
  upvar $frozen_var frozen
  set block [ord::get_db_block]
  if {$mode eq "setup"} {
    set kind max; set other min; set step 1
  } else {
    set kind min; set other max; set step -1
  }
  set paths [vt_paths $kind $target $count]
  set candidates [dict create]
  foreach item $paths {
    foreach name [lindex $item 2] {
      dict set candidates $name 1
    }
  }
  set other_before [vt_endpoint_slacks $other $other_floor 100000]
  # SL cells are counted as they are added, against slvt_max percent
  set all 0
  set slvt 0
  foreach inst [$block getInsts] {
    set flavour [vt_flavour [[$inst getMaster] getName]]
    if {$flavour ne "" && [[$inst getMaster] getType] eq "CORE"} {
      incr all
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }
  set swapped {}
  foreach name [dict keys $candidates] {
    if {[dict exists $frozen $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![vt_swappable $inst]} {
      continue
    }
    set from [[$inst getMaster] getName]
    set master [vt_neighbour $from $step]
    if {$master eq "NULL"} {
      continue
    }
    if {[vt_output_slack $inst $other] < $guard} {
      continue
    }
    set to_slvt   [expr {[vt_flavour [$master getName]] eq "SL"}]
    set from_slvt [expr {[vt_flavour $from] eq "SL"}]
    if {$to_slvt && 100.0 * ($slvt + 1) / max($all, 1) > $slvt_max} {
      continue
    }
    incr slvt [expr {$to_slvt - $from_slvt}]
    lappend swapped [list $inst $from [$master getName]]
  }
  set by_name [dict create]
  foreach item $swapped {
    lassign $item inst from to
    if {![$inst swapMaster [[ord::get_db] findMaster $to]]} {
      error "vt_swap: [$inst getName] does not take $to"
    }
    dict set by_name [$inst getName] $item
  }
  # Endpoints of the other check that the round made fail or fail more
  set given_back 0
  for {set pass 0} {$pass < 3 && [dict size $by_name]} {incr pass} {
    set worse {}
    dict for {end slack} [vt_endpoint_slacks $other $other_floor 100000] {
      if {![dict exists $other_before $end] || $slack < [dict get $other_before $end] - 0.05} {
        lappend worse $end
      }
    }
    if {![llength $worse]} {
      break
    }
    set back [dict create]
    foreach end $worse {
      foreach name [vt_path_insts $other $end] {
        if {[dict exists $by_name $name]} {
          dict set back $name 1
        }
      }
    }
    if {![dict size $back]} {
      puts "vt_swap: [llength $worse] endpoints of the $other check worse, none through a swapped cell's worst path"
      break
    }
    foreach name [dict keys $back] {
      lassign [dict get $by_name $name] inst from to
      if {![$inst swapMaster [[ord::get_db] findMaster $from]]} {
        error "vt_swap: [$inst getName] does not take $from back"
      }
      dict unset by_name $name
      dict set frozen $name 1
      incr given_back
    }
  }
  return [list [llength $paths] [llength $swapped] $given_back]
}
