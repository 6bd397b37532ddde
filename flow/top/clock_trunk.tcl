# ============================================================================
# clock_trunk.tcl : core clock trunk, channel taps and register groups
# ============================================================================

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

proc trunk_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock_trunk: no cell $name"
  }
  return $master
}

# Buffer centred on a point (dbu), driven by a net, with a new clock net on
# its output. Returns that net.
proc trunk_buffer {master input x y} {
  global trunk_count
  set block [ord::get_db_block]
  set name  [format "clock_trunk_%03d" [incr trunk_count]]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED

  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# Where the index-th cell of a chain of delay cells stands: TRUNK_DELAY_PITCH_UM
# apart along the spine, westward from the chain's place (x, y in dbu). In
# run t24 a clock gate's 17 delay stages stood on one spot with 90 flops and
# 7 clock gates within 10 um, and the static drop on VSS there read 1.24%
# against 1% (runs/t24_top_signoff_pv.txt).
proc trunk_spread {x y index} {
  set pitch [dbu $::env(TRUNK_DELAY_PITCH_UM)]
  return [list [expr {$x - $index * $pitch}] $y]
}

proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock_trunk: [$net getName] has no driver"
}

# ----------------------------------------------------------------------------
# Buffered paths
# ----------------------------------------------------------------------------

# Point at a distance along a Manhattan polyline of points in dbu
proc trunk_point {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x1 y1
    lassign $to   x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length && $length > 0} {
      set fraction [expr {double($distance) / $length}]
      return [list [expr {round($x1 + ($x2 - $x1) * $fraction)}] [expr {round($y1 + ($y2 - $y1) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

# Buffers evenly spaced along a polyline, the first at its start, so that
# the last wire ends at the loads. Equal lengths give equal stage counts,
# which keeps the two sides of every fork alike. Returns the last net.
proc trunk_path {net points} {
  global trunk_nets
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set step   [dbu $::env(TRUNK_STEP_UM)]
  set stages [expr {max(1, int(ceil(double($length) / $step - 1e-6)))}]
  set master [trunk_master $::env(TRUNK_BUFFER)]

  # An inverter trunk keeps an even count on every segment, so that every
  # tap sees the clock in phase
  if {[regexp {INV} [$master getName]]} {
    set stages [expr {$stages + $stages % 2}]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    lassign [trunk_point $points [expr {$length * $stage / $stages}]] x y
    set net [trunk_buffer $master $net $x $y]
    lappend trunk_nets $net
  }
  return $net
}

# Binary tree over taps of equal pitch on one line: a path to the centre of
# the taps, then one to the centre of each half. Returns the tap nets.
proc trunk_tree {net from taps} {
  set y  [lindex $taps 0 1]
  set x  [expr {([lindex $taps 0 0] + [lindex $taps end 0]) / 2}]
  set node [trunk_path $net [list $from [list [lindex $from 0] $y] [list $x $y]]]
  if {[llength $taps] == 1} {
    return [list $node]
  }
  set half [expr {[llength $taps] / 2}]
  return [concat \
    [trunk_tree $node [list $x $y] [lrange $taps 0 [expr {$half - 1}]]] \
    [trunk_tree $node [list $x $y] [lrange $taps $half end]]]
}

# ----------------------------------------------------------------------------
# Register group delay
# ----------------------------------------------------------------------------

# A group's delay stages sit at its tap between the tap net and the group
# net, which keeps its name so that the tree below it stays in place.
proc trunk_add_stage {group} {
  set chain [dict get $group chain]
  set first [lindex $chain 0]
  set input [[$first findITerm A] getNet]
  lassign [trunk_center [$first findITerm A]] x y
  # The new first stage stands one pitch east of the old, ahead of it
  lassign [trunk_spread $x $y -1] x y
  # Copies of the first stage that the tree builder made move with it
  set moved {}
  foreach iterm [$input getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ($name eq [$first getName] || [string match "clone_*_[$first getName]" $name])} {
      lappend moved $iterm
    }
  }
  set net [trunk_buffer [trunk_master $::env(TRUNK_DELAY_BUFFER)] $input $x $y]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  dict set group chain [linsert $chain 0 [trunk_driver $net]]
  return $group
}

proc trunk_remove_stage {group} {
  set chain [dict get $group chain]
  if {[llength $chain] < 2} {
    return $group
  }
  set first  [lindex $chain 0]
  set input  [[$first findITerm A] getNet]
  set output [[$first findITerm Y] getNet]
  # Every load moves, since the tree builder may have copied the next
  # stage onto the same net
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
  dict set group chain [lrange $chain 1 end]
  return $group
}

# Output nets of the clock gates and clock muxes below a net, and those
# below them
proc trunk_gated_nets {net} {
  set nets {}
  foreach load [tree_loads $net] {
    set inst   [[lindex $load 1] getInst]
    set output NULL
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match *clock_mux* [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
      set output [[$inst findITerm Y] getNet]
    }
    if {$output ne "NULL" && $output ni $nets} {
      lappend nets $output {*}[trunk_gated_nets $output]
    }
  }
  return $nets
}

# Buffers that an earlier repair put on a clock net would hide their loads
# from the tree builder, which builds only the nets it is given, so they
# are removed and their loads joined to the net. Port drivers stay.
proc trunk_unbuffer {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    incr removed [trunk_unbuffer $output]
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    odb::dbInst_destroy $inst
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

proc trunk_sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock latency of a hardened block from its Liberty view: the midpoint of
# its minimum and maximum clock tree paths on the rising edge
proc slice_clock_latency {lib pin} {
  set in [open $lib]
  set text [read $in]
  close $in
  set paths [dict create]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock_trunk: no pin $pin in $lib"
  }
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> value]} {
      error "clock_trunk: no $kind for $pin in $lib"
    }
    dict set paths $kind $value
  }
  return [expr {([dict get $paths min_clock_tree_path] + [dict get $paths max_clock_tree_path]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Clock gate splitting
# ----------------------------------------------------------------------------

# Sinks halved along their longer side until each part spans no more than
# a limit (dbu) both ways. Each entry is an iterm with its centre.
proc trunk_bisect {sinks limit {count 0}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {(($width <= $limit && $height <= $limit) && ($count == 0 || [llength $sinks] <= $count)) || \
      [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [trunk_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $count] \
    [trunk_bisect [lrange $sorted $half end] $limit $count]]
}

# Buffers between a net and its sinks, one for each cluster of at most
# CTS_CLUSTER_SIZE sinks within CTS_CLUSTER_DIAMETER_UM, level upon level
# until the net drives one cluster. Where the sinks of a level stand apart
# (each a cluster of its own), the next level clusters them within twice
# the diameter, and so on up to 32 times it, so that no level's net spans
# the whole spread. Run t31be stopped at the first such level: cfg_tree_clk's
# leaf net then drove six buffers across the die, and in shift mode the
# scan clock took 311 ps at SS over that one net (extraction), which the
# tree stage's placement estimate had not shown (the shift trees' balance
# put the register tree on the core tree there, and it stood 143 to
# 172 ps after it on the global routes and the extraction).
proc trunk_fanout_tree {net} {
  set master [trunk_master [lindex $::env(CTS_BUFFERS) 1]]
  set added 0
  set limit [dbu $::env(CTS_CLUSTER_DIAMETER_UM)]
  set widest [expr {32 * $limit}]
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [trunk_center $iterm] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set parts [trunk_bisect $sinks $limit $::env(CTS_CLUSTER_SIZE)]
    if {[llength $parts] < 2} {
      return $added
    }
    # Sinks that stand apart already have a buffer each: the next level
    # groups them wider
    if {[llength $parts] == [llength $sinks]} {
      if {2 * $limit > $widest} {
        return $added
      }
      set limit [expr {2 * $limit}]
      continue
    }
    foreach part $parts {
      set xs [lmap sink $part {lindex $sink 1}]
      set ys [lmap sink $part {lindex $sink 2}]
      set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      foreach sink $part {
        [lindex $sink 0] disconnect
      }
      set branch [trunk_buffer $master $net $x $y]
      foreach sink $part {
        [lindex $sink 0] connect $branch
      }
      incr added
    }
  }
}

# A clock gate whose registers spread wider than TRUNK_GATE_SPAN_UM gets a
# copy for each part, placed at the part's centre, with the same inputs.
# One gate's tree over the whole spread put its far registers 380 ps after
# its near ones (status shadow, run t15). Returns the clock pins of the new
# gates, which join the root's sinks.
proc trunk_split_gates {gate_pins} {
  set block [ord::get_db_block]
  set limit [dbu $::env(TRUNK_GATE_SPAN_UM)]
  set added {}
  foreach clock_pin $gate_pins {
    set gate [$clock_pin getInst]
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [trunk_center $iterm] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set parts [trunk_bisect $sinks $limit]
    if {[llength $parts] < 2} {
      continue
    }
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set name  "[$gate getName]_part$index"
      set copy  [odb::dbInst_create $block [$gate getMaster] $name]
      set xs [lmap sink $part {lindex $sink 1}]
      set ys [lmap sink $part {lindex $sink 2}]
      set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $copy setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
      $copy setPlacementStatus PLACED
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend added [$copy findITerm CLK]
    }
    puts [format "clock_trunk: %s split into %d parts of %s registers" [$gate getName] [llength $parts] \
      [join [lmap part $parts {llength $part}] " + "]]
  }
  return $added
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

proc build_clock_trunk {root} {
  global trunk_count trunk_nets
  set trunk_count 0
  set trunk_nets  [list $root]
  set block [ord::get_db_block]

  # Sinks of the root
  set slice_pins {}
  set registers  {}
  foreach load [tree_loads $root] {
    lassign $load net iterm
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend slice_pins $iterm
    } else {
      lappend registers $iterm
    }
  }
  if {![llength $slice_pins]} {
    error "clock_trunk: no slice clock pin below [$root getName]"
  }
  set gate_pins {}
  foreach iterm $registers {
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    }
  }
  lappend registers {*}[trunk_split_gates $gate_pins]
  set tap_count [llength [lsort -unique [lmap iterm $slice_pins {lindex [trunk_center $iterm] 0}]]]
  if {$tap_count & ($tap_count - 1)} {
    error "clock_trunk: $tap_count slice columns, the tree needs a power of two"
  }

  # Clock mux next to the PLL pin
  set mux [trunk_driver $root]
  set source NULL
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
          set source $driver
        }
      }
    }
  }
  if {$source eq "NULL"} {
    error "clock_trunk: [$mux getName] has no input from the PLL"
  }
  lassign [trunk_center $source] pll_x pll_y
  set mux_master [$mux getMaster]
  set mux_x [expr {$pll_x - [dbu $::env(RING_UM)] - [$mux_master getWidth]}]
  $mux setLocation $mux_x [expr {$pll_y - [$mux_master getHeight] / 2}]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [trunk_center $iterm] root_x root_y
    }
  }

  # Each slice pair shares a tap, halfway between the two clock pins and
  # just outside the face that carries them, in a margin or a channel
  set offset [dbu $::env(TRUNK_TAP_OFFSET_UM)]
  set columns [dict create]
  foreach iterm $slice_pins {
    dict lappend columns [lindex [trunk_center $iterm] 0] $iterm
  }
  set taps {}
  foreach x [lsort -integer [dict keys $columns]] {
    set pins [dict get $columns $x]
    set ys   [lmap iterm $pins {lindex [trunk_center $iterm] 1}]
    set box  [[[lindex $pins 0] getInst] getBBox]
    set side [expr {2 * $x > [$box xMin] + [$box xMax] ? 1 : -1}]
    lappend taps [list [expr {$x + $side * $offset}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] $pins]
  }
  set tap_y [expr {round([tcl::mathop::+ {*}[lmap tap $taps {lindex $tap 1}]] / double([llength $taps]))}]
  set taps  [lmap tap $taps {lreplace $tap 1 1 $tap_y}]

  # Take every sink off the root
  foreach iterm [concat $slice_pins $registers] {
    $iterm disconnect
  }
  # A synthesis buffer that fed a forwarded clock port is left with no load
  # once the port's own buffer is taken off, so it is removed.
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
      puts "clock_trunk: [$inst getName] removed, it drives no load"
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      error "clock_trunk: [[$iterm getInst] getName] still on [$root getName] after the sinks left"
    }
  }

  # Trunk north from the root, then along the spine to the taps. The clock
  # mux is too weak for the trunk's first stage, so a root buffer drives it.
  set first [trunk_buffer [trunk_master $::env(CTS_ROOT_BUFFER)] $root $root_x $root_y]
  lappend trunk_nets $first
  # The run north stands TRUNK_RING_CLEAR_UM west of the mux, clear of the
  # PLL's ring and its straps.
  set north_x  [expr {$root_x - [dbu $::env(TRUNK_RING_CLEAR_UM)]}]
  set corner   [trunk_path $first [list [list $root_x $root_y] [list $north_x $root_y] [list $north_x $tap_y]]]
  set tap_nets [trunk_tree $corner [list $north_x $tap_y] [lmap tap $taps {lrange $tap 0 1}]]

  # Slice branches north and south in the channel
  foreach tap $taps tap_net $tap_nets {
    lassign $tap x y pins
    foreach iterm $pins {
      lassign [trunk_center $iterm] pin_x pin_y
      set net [trunk_path $tap_net [list [list $x $y] [list $x $pin_y] [list $pin_x $pin_y]]]
      $iterm connect $net
    }
  }

  # Register groups behind their own delay stages, at each tap for the
  # registers nearest to it, and for the east strip, whose registers lie
  # east of the slices, at the root's x on the spine. Clock gates get a
  # group of their own at each place, because the tree builder does not
  # balance the gated branches against the free ones.
  #
  # The east strip's groups hang on the east tap's net. On the trunk's
  # corner, as up to run t25, they had to make up the whole spine tree's
  # delay with their own stages (16 and 4 after t25's tree stage, 22 and
  # 10 after its balance on the global routes), and a chain of LVT stages
  # slows from FF to SS about twice while the trunk and the slices' paths
  # slow 1.42 times: t25's two groups came 70 ps late at SS and 87 to 96 ps
  # early at FF against the slice flops (runs/t25_top_route.rst).
  set east_edge 0
  foreach iterm $slice_pins {
    set east_edge [expr {max($east_edge, [[[$iterm getInst] getBBox] xMax])}]
  }
  set groups {}
  set delay_master [trunk_master $::env(TRUNK_DELAY_BUFFER)]
  foreach feed [concat $tap_nets [list [lindex $tap_nets end]]] x [concat [lmap tap $taps {lindex $tap 0}] $root_x] {
    foreach kind {flops gates} {
      set net   $feed
      set chain {}
      for {set stage 0} {$stage < max(1, $::env(TRUNK_DELAY_STAGES))} {incr stage} {
        set net [trunk_buffer $delay_master $net {*}[trunk_spread $x $tap_y $stage]]
        lappend chain [trunk_driver $net]
      }
      lappend groups [dict create x $x kind $kind net $net chain $chain sinks {}]
    }
  }
  set east [expr {[llength $groups] - 2}]
  foreach iterm $registers {
    set x    [lindex [trunk_center $iterm] 0]
    set best $east
    if {$x < $east_edge} {
      set best 0
      for {set index 2} {$index < $east} {incr index 2} {
        if {abs([dict get [lindex $groups $index] x] - $x) < abs([dict get [lindex $groups $best] x] - $x)} {
          set best $index
        }
      }
    }
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      incr best
    }
    set group [lindex $groups $best]
    $iterm connect [dict get $group net]
    dict lappend group sinks $iterm
    lset groups $best $group
  }

  # Groups left without registers lose their stages
  set kept {}
  foreach group $groups {
    if {[llength [dict get $group sinks]]} {
      lappend kept $group
      continue
    }
    foreach inst [lreverse [dict get $group chain]] {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set groups $kept

  # Nets behind clock gates get a tree only if they are listed
  set removed 0
  foreach group $groups {
    incr removed [trunk_unbuffer [dict get $group net]]
    foreach net [trunk_gated_nets [dict get $group net]] {
      incr removed [trunk_unbuffer $net]
    }
  }
  set gated {}
  foreach group $groups {
    set pins {}
    foreach net [trunk_gated_nets [dict get $group net]] {
      foreach load [tree_loads $net] {
        lappend pins [lindex $load 1]
      }
    }
    lappend gated $pins
  }
  set index 0
  foreach group $groups pins $gated {
    puts [format "clock_trunk: group %d %s at x %.1f um, %d sinks, %d behind gates" \
      $index [dict get $group kind] [microns [dict get $group x]] [llength [dict get $group sinks]] [llength $pins]]
    incr index
  }

  # The small ref_clk and cfg_clk trees start at their ports and continue
  # below their own clock muxes
  set roots [lmap group $groups {dict get $group net}]
  foreach clock [all_clocks] {
    if {[get_property $clock name] eq "core_clk"} {
      continue
    }
    set bterm [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    if {$bterm ne "NULL"} {
      lappend roots [$bterm getNet]
      set gate_pins {}
      foreach net [concat [list [$bterm getNet]] [trunk_gated_nets [$bterm getNet]]] {
        foreach load [tree_loads $net] {
          if {[regexp {^ICG} [[[[lindex $load 1] getInst] getMaster] getName]]} {
            lappend gate_pins [lindex $load 1]
          }
        }
      }
      trunk_split_gates [lsort -unique $gate_pins]
    }
  }
  set clock_nets {}
  foreach net $roots {
    incr removed [trunk_unbuffer $net]
    foreach below [trunk_gated_nets $net] {
      incr removed [trunk_unbuffer $below]
      lappend clock_nets $below
    }
    lappend clock_nets $net
  }
  puts "clock_trunk: $removed buffers removed from clock nets ahead of the tree"

  # Trees below the groups
  if {[info exists ::env(TRUNK_WIRE_RC)] && $::env(TRUNK_WIRE_RC) ne ""} {
    lassign $::env(TRUNK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  } else {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  set options [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)]
  if {$::env(CTS_CLUSTER_SIZE) ne ""} {
    lappend options -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
      -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM)
  }
  clock_tree_synthesis {*}$options \
    -clk_nets [join [lmap net $clock_nets {$net getName}]] \
    -sink_clustering_enable \
    -dont_use_dummy_load

  # The tree builder copies cells that drive clock nets (a clock mux, a
  # delay stage) where their loads spread, and leaves each copy's net
  # without a tree: a copy of the cfg_clk mux drove 159 registers at 1.6 ns
  # (runs t15 and t19), and a copy of a group's last stage clocked one
  # register 160 ps ahead of its group (run t20). The copies' loads go back
  # to the original's tree; a copy whose original has no tree gets
  # clustered buffers.
  set copies {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [string match clone_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend copies [$iterm getNet]
        }
      }
    }
  }
  set moved 0
  set buffered 0
  foreach net $copies {
    set copy [trunk_driver $net]
    regsub {^clone_\d+_} [$copy getName] "" original_name
    set original [$block findInst $original_name]
    set leaves {}
    if {$original ne "NULL"} {
      foreach iterm [$original getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [tree_loads [$iterm getNet]] {
            if {[[lindex $load 1] getInst] ne "NULL" && [[[lindex $load 1] getInst] findITerm SI] ne "NULL"} {
              lappend leaves $load
            }
          }
        }
      }
    }
    if {![llength $leaves]} {
      incr buffered [trunk_fanout_tree $net]
      continue
    }
    # Each register of the copy joins the leaf of the original's tree that
    # clocks the register nearest to it, so that it sees the tree's delay
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [trunk_center $iterm] x y
      set best_net NULL
      set best -1
      foreach load $leaves {
        lassign [trunk_center [lindex $load 1]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set best_net [lindex $load 0]
        }
      }
      $iterm disconnect
      $iterm connect $best_net
      incr moved
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $net
  }
  puts "clock_trunk: [llength $copies] copies made by the tree builder removed, $moved loads moved to the originals' leaves, $buffered buffers below copies without a tree"

  # Every clock net that the tree builder left with more than the cluster
  # size of register loads gets clustered buffers (trunk_fanout_tree).
  # In run t31 the builder counted 4 sinks on cfg_tree_clk, whose 247
  # registers it had built as a tree of their own in run t30 (the 4 are
  # pll_ctl's registers in the column by the PLL; why it passed over the
  # others was not found), and left 219 registers on one level-1 buffer:
  # 216 fF, 5.4 ns of slew, the mirror registers' gate 2.6 ns late and
  # -2.3 ns of hold at the tree stage. Moving the registers onto a net of
  # their own ahead of the builder did not change its count (run t31b).
  # At twice the cluster size, t31b's tree stage took the 213 registers
  # and left cfg_tree_clk's other leaf with its 34 (at 1.1 ns of slew at
  # SS on the extraction, which the ECO then buffered).
  set untreed 0
  set treed_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > $::env(CTS_CLUSTER_SIZE)} {
      set added [trunk_fanout_tree $net]
      puts "clock_trunk: [$net getName] left with $registers registers by the tree builder, $added buffers below it"
      incr untreed
      incr treed_buffers $added
    }
  }
  puts "clock_trunk: $untreed clock nets with over $::env(CTS_CLUSTER_SIZE) registers after the tree builder, $treed_buffers buffers below them"

  # A non-default rule for the trunk on TRUNK_NDR_LAYERS (double width and
  # spacing), none when the list is empty. Sign-off's extraction takes a
  # layer's resistance per length whatever the width (11.87 ohm/um on the
  # trunk's double-width M6 in run t23), while the global router's estimate
  # divides it by the width ratio; and double spacing took the trunk's
  # capacitance to about 0.115 fF/um in the extraction, while the global
  # router's estimate keeps the layer's 0.176, so that neither rule lets
  # the global routes' estimate follow the extraction (t23: the slice pins
  # 60 to 70 ps early; t24 with double spacing alone: 559 to 577 ps against
  # 441 to 452 ps at the tree stage).
  if {[llength $::env(TRUNK_NDR_LAYERS)]} {
    set rules {}
    foreach layer $::env(TRUNK_NDR_LAYERS) {
      lappend rules $layer *2
    }
    create_ndr -name clock_trunk -width $rules -spacing $rules
    foreach net $trunk_nets {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
  puts "clock_trunk: [llength $trunk_nets] trunk nets, $trunk_count buffers before balancing"

  # Balance each group's flops against the slice flops, whose arrival is
  # the mean slice pin arrival plus the slice's own latency. A clock gate
  # whose flops come early is delayed at its clock pin.
  set_propagated_clock [get_clocks core_clk]
  set slice_sta [lmap iterm $slice_pins {trunk_sta_pin $iterm}]
  set gates {}
  set index -1
  foreach group $groups {
    incr index
    if {[dict get $group kind] ne "gates"} {
      continue
    }
    foreach iterm [dict get $group sinks] {
      set pins {}
      foreach load [tree_loads [[[$iterm getInst] findITerm GCLK] getNet]] {
        if {[[[lindex $load 1] getInst] findITerm SI] ne "NULL"} {
          lappend pins [trunk_sta_pin [lindex $load 1]]
        }
      }
      if {[llength $pins]} {
        lappend gates [list $iterm $pins $index]
      }
    }
  }
  set group_sta {}
  foreach group $groups behind $gated {
    set pins {}
    foreach iterm [expr {[dict get $group kind] eq "gates" ? $behind : [dict get $group sinks]}] {
      if {[[$iterm getInst] findITerm SI] ne "NULL"} {
        lappend pins [trunk_sta_pin $iterm]
      }
    }
    lappend group_sta $pins
  }
  set slice_latency [slice_clock_latency $::env(SLICE_SS_LIB) $::env(CLOCK_PORT_SLICE)]
  puts [format "clock_trunk: slice latency %.1f ps, the midpoint of its view's clock tree paths" $slice_latency]
  for {set round 0} {$round <= $::env(TRUNK_BALANCE_ROUNDS)} {incr round} {
    # Delay stages stand where legalisation puts them before they are timed
    detailed_placement
    estimate_parasitics -placement
    set target [expr {[lindex [arrival_spread $slice_sta] 2] + $slice_latency}]

    # Each gate group's stages follow its latest gate, and earlier gates
    # are delayed at their own clock pins below
    set latest [dict create]
    foreach gate $gates {
      lassign $gate iterm pins index
      if {[catch {arrival_spread $pins} spread]} {
        set gate [$iterm getInst]
        set clock_net [$iterm getNet]
        set driver [expr {$clock_net eq "NULL" ? "none" : [[trunk_driver $clock_net] getName]}]
        set gclk [[$gate findITerm GCLK] getNet]
        error "clock_trunk: round $round, no clock arrival behind [$gate getName] ([llength $pins] registers, first [get_full_name [lindex $pins 0]], clock pin on [expr {$clock_net eq "NULL" ? "none" : [$clock_net getName]}] from $driver at [get_property [trunk_sta_pin $iterm] arrival_max_rise], gated net [$gclk getName] with [llength [$gclk getITerms]] pins, first load net [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName])"
      }
      set mean [lindex $spread 2]
      if {![dict exists $latest $index] || $mean > [dict get $latest $index]} {
        dict set latest $index $mean
      }
    }

    set padded 0
    foreach gate $gates {
      lassign $gate iterm pins
      set early [expr {$target - [lindex [arrival_spread $pins] 2]}]
      if {$round == $::env(TRUNK_BALANCE_ROUNDS) || $early < $::env(TRUNK_GATE_STEP_PS)} {
        continue
      }
      lassign [trunk_center $iterm] x y
      set stages [expr {int($early / $::env(TRUNK_GATE_STEP_PS))}]
      for {set count 0} {$count < $stages} {incr count} {
        set input [$iterm getNet]
        $iterm disconnect
        # Each new stage goes between the last and the gate, so the first
        # stands farthest from the gate and the last beside it
        $iterm connect [trunk_buffer $delay_master $input {*}[trunk_spread $x $y [expr {$stages - 1 - $count}]]]
        incr padded
      }
    }
    puts "clock_trunk: round $round, $padded delay stages added at clock gates"
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      set pins  [lindex $group_sta $index]
      set chain [dict get $group chain]
      set start [get_property [trunk_sta_pin [[lindex $chain 0] findITerm A]] arrival_max_rise]
      set end   [get_property [trunk_sta_pin [[lindex $chain end] findITerm Y]] arrival_max_rise]
      set stage [expr {($end - $start) / [llength $chain]}]
      if {![llength $pins]} {
        continue
      }
      lassign [arrival_spread $pins] count least mean most
      set reference [expr {[dict exists $latest $index] ? [dict get $latest $index] : $mean}]
      set add [expr {round(($target - $reference) / $stage)}]
      puts [format "clock_trunk: round %d group %d target %.1f flops %.1f to %.1f mean %.1f ps, %d stages of %.1f ps, change %+d" \
        $round $index $target $least $most $mean [llength $chain] $stage $add]
      if {$round == $::env(TRUNK_BALANCE_ROUNDS)} {
        continue
      }
      for {set count 0} {$count < abs($add)} {incr count} {
        set group [expr {$add > 0 ? [trunk_add_stage $group] : [trunk_remove_stage $group]}]
      }
      lset groups $index $group
    }
  }

  # The trunk's cells are kept from repair, which would resize or move the
  # balanced stages. Supplies are joined first, because global_connect
  # passes over cells that are kept. The clock gates stay free: repair must
  # buffer the enable nets that the split gates share (RSZ-3006 on a kept
  # gate, run t20), and it clones no gate.
  global_connect
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "clock_trunk: $kept trunk and delay cells kept from repair"
}
