# ============================================================================
# bus_place.tcl : bf_top bus stages placed by design before global placement
# ============================================================================
#
# The grid and weight buses run along the spine as chains of register
# stages (scatter and wgt_dist, bf_top specification section 6.3: each
# slice's interface registers in the spine sit next to that slice's
# channel). Global placement left to itself put every stage one column
# west of its taps (run t30: stage 4, which feeds slices 3 and 7, stood
# at the channel of slices 2 and 6 in the south row's pin band), so the
# last hop crossed a column and the spine twice (about 730 um of wire)
# and made the worst setup paths of the top.
#
# Each stage's registers are therefore placed, before global placement,
# in a block in the middle of the spine at the x of the channel west of
# the slices that it feeds. The slices fed are found by tracing the
# stage's register outputs forward through at most BUS_TRACE_DEPTH
# combinational cells; a stage that feeds no slice is placed between its
# neighbours in the chain. The registers stay fixed (FIRM) during global
# placement, so that the rest of the logic is placed around them, and are
# released (PLACED) afterwards, so that legalisation may shift them.

proc bus_unescaped {name} {
  return [string map {\\ {}} $name]
}

proc bus_is_sequential {master} {
  set name [$master getName]
  return [expr {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $name]}]
}

# Slices reached from the outputs of inst through at most depth
# combinational cells
proc bus_slices_reached {inst depth} {
  set found {}
  set frontier [list $inst]
  for {set level 0} {$level <= $depth && $frontier ne {}} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink getIoType] ne "INPUT"} {
            continue
          }
          set target [$sink getInst]
          set master [$target getMaster]
          if {[$master getName] eq $::env(BUS_SLICE_MASTER)} {
            dict set found [$target getName] 1
          } elseif {![bus_is_sequential $master]} {
            lappend next $target
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

proc place_bus_stages {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set slices [find_macros $::env(BUS_SLICE_MASTER) *]
  if {[llength $slices] == 0} {
    error "bus_place: no $::env(BUS_SLICE_MASTER) instance"
  }

  # The spine: between the south row's top and the north row's base
  set south_top 0
  set north_base [$core yMax]
  set mid [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach slice $slices {
    set box [$slice getBBox]
    if {[$box yMax] <= $mid} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_base [expr {min($north_base, [$box yMin])}]
    }
  }
  if {$south_top == 0 || $north_base == [$core yMax]} {
    error "bus_place: the slices do not stand in two rows"
  }
  set spine_y [expr {($south_top + $north_base) / 2}]

  # Stage instances by bus and index
  set stages [dict create]
  foreach inst [$block getInsts] {
    set name [bus_unescaped [$inst getName]]
    foreach bus $::env(BUS_STAGES) {
      if {[regexp "^[string map {. \\.} $bus]\\\[(\\d+)\\\]\\.u_stage\\." $name -> index]} {
        dict lappend stages $bus $index $inst
      }
    }
  }

  set clusters [dict create]
  set report {}
  foreach bus $::env(BUS_STAGES) {
    if {![dict exists $stages $bus]} {
      error "bus_place: no stage of $bus"
    }
    set by_index [dict create]
    foreach {index inst} [dict get $stages $bus] {
      dict lappend by_index $index $inst
    }
    set indices [lsort -integer [dict keys $by_index]]
    if {[lindex $indices 0] != 0 || [lindex $indices end] != [llength $indices] - 1} {
      error "bus_place: the stages of $bus are not numbered 0 to [expr {[llength $indices] - 1}]"
    }

    # x of each stage that feeds slices: the channel west of them
    set xs [dict create]
    foreach index $indices {
      set fed {}
      foreach inst [dict get $by_index $index] {
        if {[regexp {u_data\.} [bus_unescaped [$inst getName]]] && [bus_is_sequential [$inst getMaster]]} {
          foreach slice [bus_slices_reached $inst $::env(BUS_TRACE_DEPTH)] {
            dict set fed $slice 1
          }
        }
      }
      if {[dict size $fed] == 0} {
        continue
      }
      set sum 0.0
      foreach name [dict keys $fed] {
        set box [[$block findInst $name] getBBox]
        set sum [expr {$sum + [$box xMin] - [dbu $::env(BUS_CHANNEL_UM)] / 2.0}]
      }
      dict set xs $index [expr {max([$core xMin], round($sum / [dict size $fed]))}]
      lappend report "$bus\[$index\] feeds [lsort [dict keys $fed]]"
    }
    if {[dict size $xs] == 0} {
      error "bus_place: no stage of $bus reaches a slice"
    }

    # A stage that feeds none stands between its neighbours
    set known [lsort -integer [dict keys $xs]]
    foreach index $indices {
      if {[dict exists $xs $index]} {
        continue
      }
      set before [lindex [lmap k $known {expr {$k < $index ? $k : [continue]}}] end]
      set after  [lindex [lmap k $known {expr {$k > $index ? $k : [continue]}}] 0]
      if {$before eq "" || $after eq ""} {
        error "bus_place: $bus\[$index\] lies outside the stages that feed slices"
      }
      set share [expr {double($index - $before) / ($after - $before)}]
      dict set xs $index [expr {round([dict get $xs $before] + $share * ([dict get $xs $after] - [dict get $xs $before]))}]
      lappend report "$bus\[$index\] feeds no slice, between stages $before and $after"
    }
    foreach index $indices {
      dict lappend clusters [dict get $xs $index] {*}[dict get $by_index $index]
    }
  }

  # Each cluster (the stages of every bus at one x) fills a block of rows
  # BUS_BLOCK_UM wide at BUS_DENSITY, centred on the spine
  set site_w [[find_site asap7sc7p5t] getWidth]
  set row_h  [[find_site asap7sc7p5t] getHeight]
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
  }
  set width [dbu $::env(BUS_BLOCK_UM)]
  set fill  [expr {$width * $::env(BUS_DENSITY)}]
  set placed 0
  set ::bus_cells {}
  foreach x [lsort -integer [dict keys $clusters]] {
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $x]]
    set total 0
    foreach inst $insts {
      incr total [[$inst getMaster] getWidth]
    }
    set count [expr {int(ceil(double($total) / $fill))}]
    set y0 [expr {$spine_y - $count * $row_h / 2}]
    set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_h) * $row_h}]
    set x0 [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_w) * $site_w}]
    # Cells go round-robin into the rows, spaced evenly within each
    set lines [lrepeat $count {}]
    set i 0
    foreach inst $insts {
      lset lines [expr {$i % $count}] [concat [lindex $lines [expr {$i % $count}]] [list $inst]]
      incr i
    }
    for {set r 0} {$r < $count} {incr r} {
      set y [expr {$y0 + $r * $row_h}]
      if {![dict exists $rows $y]} {
        error "bus_place: no row at y [microns $y]"
      }
      set line [lindex $lines $r]
      set used 0
      foreach inst $line {
        incr used [[$inst getMaster] getWidth]
      }
      set gap [expr {($width - $used) / double([llength $line])}]
      if {$gap < 0} {
        error "bus_place: row at y [microns $y] overfull"
      }
      set cx [expr {double($x0)}]
      foreach inst $line {
        set sx [expr {[$core xMin] + int(($cx + $gap / 2 - [$core xMin]) / $site_w) * $site_w}]
        $inst setOrient [dict get $rows $y]
        $inst setLocation $sx $y
        $inst setPlacementStatus FIRM
        lappend ::bus_cells $inst
        set cx [expr {$cx + $gap + [[$inst getMaster] getWidth]}]
        incr placed
      }
    }
    puts [format "bus_place: %d cells at x %.1f um in %d rows from y %.1f um" [llength $insts] [microns $x] $count [microns $y0]]
  }
  foreach line $report {
    puts "bus_place: $line"
  }
  # The return lines end at the west end, where the first bus stage stands
  if {[info exists ::env(RETURN_LINES)] && [llength $::env(RETURN_LINES)]} {
    set west_x [lindex [lsort -integer [dict keys $clusters]] 0]
    incr placed [place_return_lines $west_x $spine_y $south_top $north_base]
  }
  return $placed
}

# Global placement is done: legalisation may shift the stages' cells
proc release_bus_stages {} {
  foreach inst $::bus_cells {
    $inst setPlacementStatus PLACED
  }
  return [llength $::bus_cells]
}

# Return lines: the credit and done lines from each slice back to the units
# at the spine's west end (RETURN_LINES, delay_line instances named
# PREFIX[s].u_return) are register chains, one stage a cycle, whose first
# stage takes a slice's output pin on the slice's east face. Global
# placement put them anywhere along the spine: in run t31 one bit of
# wgt_dist's slice 7 line stood by the slice's pin (735, 304) and the other
# bit of the same stage at the west end (176, 274), and the route stage's
# repair ended at -145.9 ps on that stage's D. Each line's stages now stand
# evenly between the pin and the west end, stage k of D at the
# (k + 1) / (D + 1) point, in the spine on the side of the slice's row; a
# stage is found by its place in the chain from the slice pin, whatever
# the line's width.
proc bus_driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# The instance that drives the D pin of inst, through at most depth
# buffers or inverters; NULL where another cell or a port comes first
proc bus_source_inst {inst depth} {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL"} {
    return NULL
  }
  for {set level 0} {$level <= $depth} {incr level} {
    set driver [bus_driver_inst $iterm]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

proc place_return_lines {west_x spine_y south_top north_base} {
  set block [ord::get_db_block]
  set lines [dict create]
  foreach inst [$block getInsts] {
    set name [bus_unescaped [$inst getName]]
    foreach prefix $::env(RETURN_LINES) {
      if {[regexp "^[string map {. \\.} $prefix]\\\[(\\d+)\\\]\\.u_return\\." $name -> slice]} {
        dict lappend lines "$prefix\[$slice\]" $inst
      }
    }
  }
  if {[dict size $lines] == 0} {
    error "bus_place: no return line of $::env(RETURN_LINES)"
  }
  set placed 0
  set report {}
  foreach line [lsort [dict keys $lines]] {
    set insts [dict get $lines $line]
    # Stage 0: the registers fed by a slice pin; stage k + 1: those fed by
    # a register of stage k
    set stage [dict create]
    set source_slice ""
    foreach inst $insts {
      set driver [bus_source_inst $inst $::env(BUS_TRACE_DEPTH)]
      if {$driver ne "NULL" && [[$driver getMaster] getName] eq $::env(BUS_SLICE_MASTER)} {
        dict set stage [$inst getName] 0
        set source_slice $driver
      }
    }
    if {$source_slice eq ""} {
      error "bus_place: no register of $line is fed by a slice pin"
    }
    for {set k 0} {$k < [llength $insts]} {incr k} {
      set grew 0
      foreach inst $insts {
        if {[dict exists $stage [$inst getName]]} {
          continue
        }
        set driver [bus_source_inst $inst $::env(BUS_TRACE_DEPTH)]
        if {$driver ne "NULL" && [dict exists $stage [$driver getName]] && [dict get $stage [$driver getName]] == $k} {
          dict set stage [$inst getName] [expr {$k + 1}]
          set grew 1
        }
      }
      if {!$grew} {
        break
      }
    }
    if {[dict size $stage] != [llength $insts]} {
      error "bus_place: [expr {[llength $insts] - [dict size $stage]}] registers of $line are not in its chain"
    }
    set depth [expr {[tcl::mathfunc::max {*}[dict values $stage]] + 1}]
    set box [$source_slice getBBox]
    set east_x [$box xMax]
    set y [expr {[$box yMax] <= $south_top ? $spine_y - [dbu 12] : $spine_y + [dbu 12]}]
    foreach inst $insts {
      set k [dict get $stage [$inst getName]]
      set x [expr {round($east_x + ($west_x - $east_x) * double($k + 1) / ($depth + 1))}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::bus_cells $inst
      incr placed
    }
    lappend report [format "bus_place: %s from %s's east face (%.1f um), %d stages, %d registers" \
      $line [$source_slice getName] [microns $east_x] $depth [llength $insts]]
  }
  foreach line $report {
    puts $line
  }
  return $placed
}
