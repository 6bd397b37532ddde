# ============================================================================
# pin_place.tcl : inputs west, outputs east, centred on mid-height, and the
# clock pin amid the outputs on the east face
# ============================================================================

source flow/lib/kit.tcl

load_stage $::env(STAGE_IN)

set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set tech  [$db getTech]
set layer [$tech findLayer $::env(PIN_LAYER)]

set die_w  [ord::dbu_to_microns [$die dx]]
set die_h  [ord::dbu_to_microns [$die dy]]
set pitch  [expr {[ord::dbu_to_microns [$layer getPitch]] * $::env(PIN_PITCH_TRACKS)}]
set width  [ord::dbu_to_microns [$layer getWidth]]

# First track of the layer, from the track grid of the floorplan
set grid   [$block findTrackGrid $layer]
set offset [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
set track  [ord::dbu_to_microns [$layer getPitch]]

# Pins reach 0.096 um into the die, which meets the layer's minimum area
set pin_size [list 0.096 $width]

# Bus bits stay together and in order, so the top can route them straight.
# An empty name leaves its slot free.
proc place_side {names x} {
  upvar pitch pitch offset offset track track die_h die_h pin_size pin_size
  set count [llength $names]
  set first [expr {$die_h / 2.0 - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set y [expr {$first + $index * $pitch}]
    set y [expr {$offset + round(($y - $offset) / $track) * $track}]
    incr index
    if {$name eq ""} {
      continue
    }
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
  }
  return [list $first [expr {$first + ($count - 1) * $pitch}]]
}

set inputs  {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch [$bterm getIoType] {
    INPUT   { lappend inputs [$bterm getName] }
    OUTPUT  { lappend outputs [$bterm getName] }
    default { error "pin_place: [$bterm getName] is neither input nor output" }
  }
}

# The clock pin is placed by design, not by where its name sorts: on the
# east face at mid-height, the root of the slice's own tree, with free slots
# either side for the top's wider clock wire. The east face is the one
# nearer the PLL in the top's floorplan (PLL in the southeast corner, slices
# in R0), which brings the top's farthest clock tap one slice nearer.
set clock_pin $::env(CLOCK_PORT)
set clock_gap $::env(CLOCK_PIN_GAP_SLOTS)
if {[lsearch -exact $inputs $clock_pin] < 0} {
  error "pin_place: no input $clock_pin for the clock pin"
}
set inputs  [lsearch -all -inline -not -exact $inputs $clock_pin]
set outputs [lsort -dictionary $outputs]
set half    [expr {[llength $outputs] / 2}]
set spacer  [lrepeat $clock_gap ""]
set east_names [concat [lrange $outputs 0 [expr {$half - 1}]] $spacer [list $clock_pin] $spacer \
  [lrange $outputs $half end]]

set west [place_side [lsort -dictionary $inputs] 0.0]
set east [place_side $east_names $die_w]
set clock_box [lindex [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBoxes] 0]
set clock_y [expr {[ord::dbu_to_microns [expr {[$clock_box yMin] + [$clock_box yMax]}]] / 2.0}]

puts [format "pin_place: %d inputs west from %.2f to %.2f um" [llength $inputs] {*}$west]
puts [format "pin_place: %d outputs east from %.2f to %.2f um" [llength $outputs] {*}$east]
puts [format "pin_place: clock pin %s east at %.3f um (die height %.3f um)" $clock_pin $clock_y $die_h]

write_stage $::env(STAGE_OUT)
