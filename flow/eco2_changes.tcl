# Version field of the configuration packet

# Find the pending configuration's registers and their load mux
# Synthesis builds each register's next state as an AO32 of the load
# enable with the packet bit and the hold enable with the register, so the
# change gives every mux a new load and a new hold enable. Hold repair may
# have put delay cells between a mux and its register, and buffered the
# enables into copies.
proc buffered {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc buffer_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![buffered [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc unbuffered_driver {net} {
  return [[buffer_root $net] getFirstOutput]
}
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {^u_writer/\\?pending_(format|width|tag)} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend pending $inst
  }
}
if {[llength $pending] != 16} {
  error "eco: [llength $pending] pending configuration registers, 16 expected"
}
set muxes {}
foreach register $pending {
  set mux [unbuffered_driver [[$register findITerm D] getNet]]
  if {$mux eq "NULL" || ![string match AO32x* [[[$mux getInst] getMaster] getName]]} {
    error "eco: [$register getName] is not loaded through an AO32"
  }
  lappend muxes [$mux getInst]
}

# Find the pin of each mux that reads an enable, as the one net of the pin
# group that every mux reads, through buffers, and the copy that most muxes
# read
# Timing repair swaps the AO32's like pins, so the enable may be on any pin
# of its AND term.
proc enable_pins {muxes pins what} {
  set common ""
  foreach mux $muxes {
    set roots [lsort -unique [lmap pin $pins { [buffer_root [[$mux findITerm $pin] getNet]] getName }]]
    set common [expr {$common eq "" ? $roots : [lmap root $common { expr {$root in $roots ? $root : [continue]} }]}]
  }
  if {[llength $common] != 1} {
    error "eco: the muxes share [llength $common] $what enables on $pins: $common"
  }
  set found {}
  set copies {}
  foreach mux $muxes {
    foreach pin $pins {
      set net [[$mux findITerm $pin] getNet]
      if {[[buffer_root $net] getName] eq $common} {
        lappend found [$mux findITerm $pin]
        dict incr copies [$net getName]
        break
      }
    }
  }
  set best ""
  dict for {name count} $copies {
    if {$best eq "" || $count > [dict get $copies $best]} {
      set best $name
    }
  }
  puts "eco: $what enable $common, read as [join [lmap {name count} $copies { string cat $name " (" $count ")" }] {, }], taking $best"
  return [list [[ord::get_db_block] findNet $best] $found]
}
lassign [enable_pins $muxes {A1 A2 A3} load] load load_pins
lassign [enable_pins $muxes {B1 B2} hold] hold hold_pins

# Take each version bit from its port through a spare buffer of its own
# The input buffers of some bits sit behind hold delay cells that their
# other loads need, and which would make the new path miss setup. Every
# port must meet a buffer before any logic.
set ports {}
for {set bit 120} {$bit < 128} {incr bit} {
  lappend ports [[$block findBTerm "s_axis_tdata\[$bit\]"] getNet]
}
puts "eco: version bits on [join [lmap net $ports { $net getName }] {, }]"

# Map the zero test and the new enables onto spares near the muxes
set sum_x 0.0
set sum_y 0.0
foreach mux $muxes {
  lassign [inst_centre $mux] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set x [expr {$sum_x / 16}]
set y [expr {$sum_y / 16}]
puts [format "eco: the muxes' centre is %.1f %.1f um" $x $y]

# Take the first buffer nearest the muxes, and every other gate nearest it,
# so the cone stays in one group
set bits {}
foreach port $ports {
  lappend bits [map_gate "version_bit[llength $bits]" {BUFx2} $x $y [dict create A $port]]
  if {[llength $bits] == 1} {
    lassign [last_spare_place] x y
  }
}
set low [map_gate version_low {OR4x2 OR4x1} $x $y [dict create A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]]]
set high [map_gate version_high {OR4x2 OR4x1} $x $y [dict create A [lindex $bits 4] B [lindex $bits 5] C [lindex $bits 6] D [lindex $bits 7]]]

set zero [map_gate version_zero {NOR2x2 NOR2x1} $x $y [dict create A $low B $high]]
set other [map_gate version_other {OR2x2 OR2x4} $x $y [dict create A $low B $high]]
set new_load [map_gate pending_load {AND2x4 AND2x2} $x $y [dict create A $load B $zero]]
set load_gate [lindex $mapping end 1]
set new_hold [map_gate pending_hold {AO21x2 AO21x1} $x $y [dict create A1 $other A2 $load B $hold]]
set hold_gate [lindex $mapping end 1]

# Give the muxes the new enables, then route and time them
foreach iterm $load_pins {
  rewire $iterm $new_load
}
foreach iterm $hold_pins {
  rewire $iterm $new_hold
}
route_round

# Delay each enable's version input until its paths meet hold at the fast corner
# The spare buffers are faster than the ports' own input buffers with their
# hold delay cells, and a change that only rewires cannot add hold buffers, so
# spare delay cells go one at a time between the zero test and the enable
# gate. The flow's hold slack reads lower than sign-off's, so a small target
# serves.
set hold_target 5.0
set delays 0
foreach {gate pin} [list $load_gate B $hold_gate A1] {
  for {set step 0} {$step < 3} {incr step} {
    set slack [get_property [get_pins $gate/$pin] slack_min]
    puts [format "eco: hold slack through %s/%s %.1f ps" $gate $pin $slack]
    if {$slack >= $hold_target} {
      break
    }
    start_round
    set iterm [[$block findInst $gate] findITerm $pin]
    set late [map_gate version_delay$delays {HB1xp67 HB2xp67} $x $y [dict create A [$iterm getNet]]]
    incr delays
    rewire $iterm $late
    route_round
  }
}
