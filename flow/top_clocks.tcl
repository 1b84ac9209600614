# Tile clock pins against the registers

# Early and late rising arrival of the clock at a pin
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

# Clock tree delay inside the tile, from the min and max clock tree path
# tables of its model at a given slew, as {min max}
proc tile_tree_delay {library slew} {
  set text [exec cat $library]
  set start [string first "pin(\"$::tile_clock_pin\")" $text]
  set pin_text [string range $text $start end]
  set delays {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $pin_text]
    if {$start < 0 || $at < 0} {
      error "$library has no ${kind}_clock_tree_path at $::tile_clock_pin"
    }
    regexp {cell_rise\((\w+)\)[^v]*values\("([^"]+)"\)} [string range $pin_text $at end] -> template values
    set template_at [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]+)"\)} [string range $text $template_at end] -> index
    set slews [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 0} {$i < [llength $slews] - 1} {incr i} {
      set low [lindex $slews $i]
      set high [lindex $slews $i+1]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set delay [expr {[lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i])}]
        break
      }
    }
    lappend delays $delay
  }
  return $delays
}

# Report the tile clock pins, the registers and the SRAMs in every func scene
# A tile's registers are taken to arrive at its pin's mid arrival plus the
# mean of its model's min and max clock tree delay.
proc report_tile_clocks {stage} {
  set out $::build/reports
  file mkdir $out
  set report [open $out/$stage.clocks.txt w]
  puts $report "stage $stage"
  set scenes [lmap scene [get_scenes] { $scene name }]
  if {[llength [lsearch -all -inline $scenes func_*]]} {
    set scenes [lsearch -all -inline $scenes func_*]
  }
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::tile_master" $::tile_pattern] { get_full_name $cell }]]
  set srams [lmap cell [get_cells -filter "ref_name == $::sram_master" *] { get_full_name $cell }]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {![get_property $cell is_macro] && [get_property $cell ref_name] ne $::sram_master} {
      lappend registers $pin
    }
  }
  foreach scene $scenes {
    set corner $::corner
    if {[info exists ::scene_corners] && [regexp {_(\w+)$} $scene -> name] && [dict exists $::scene_corners $name]} {
      set corner [dict get $::scene_corners $name]
    }
    set library [lsearch -inline [concat $::env(MACRO_LIBS_$corner)] *${::tile_master}_*]
    puts $report "scene $scene, tile model [file tail $library]"
    puts $report [format "%-10s %8s %8s %8s %9s %10s" tile early late mid internal registers]

    # Tile pins and their registers
    set mids {}
    set inner {}
    foreach tile $tiles {
      set pin [get_pins $tile/$::tile_clock_pin]
      lassign [rise_arrival $pin $scene] early late
      set slew [get_property $pin slew_max]
      lassign [tile_tree_delay $library $slew] tree_min tree_max
      set mid [expr {($early + $late) / 2}]
      set internal [expr {($tree_min + $tree_max) / 2}]
      lappend mids $mid
      lappend inner [expr {$mid + $internal}]
      puts $report [format "%-10s %8.1f %8.1f %8.1f %9.1f %10.1f" $tile $early $late $mid $internal [expr {$mid + $internal}]]
    }
    set worst 0.0
    set pair ""
    for {set i 0} {$i < [llength $tiles] - 1} {incr i} {
      set step [expr {abs([lindex $mids $i+1] - [lindex $mids $i])}]
      if {$step >= $worst} {
        set worst $step
        set pair "[lindex $tiles $i] to [lindex $tiles $i+1]"
      }
    }
    puts $report [format "adjacent tile pins: largest difference %.1f ps (%s), limit %.0f ps, %s" $worst $pair \
      $::adjacent_tile_skew_max [expr {$worst <= $::adjacent_tile_skew_max ? "met" : "missed"}]]

    # Top registers and SRAMs against the tiles' registers
    set sum 0.0
    set low 1e9
    set high -1e9
    foreach pin $registers {
      lassign [rise_arrival $pin $scene] early late
      set mid [expr {($early + $late) / 2}]
      set sum [expr {$sum + $mid}]
      set low [expr {min($low, $mid)}]
      set high [expr {max($high, $mid)}]
    }
    set top_mean [expr {$sum / [llength $registers]}]
    set tile_mean [expr {[tcl::mathop::+ {*}$inner] / [llength $inner]}]
    puts $report [format "top registers: %d, mid arrival %.1f to %.1f ps, mean %.1f ps" [llength $registers] $low $high $top_mean]
    puts $report [format "tile registers by model: mean %.1f ps, top registers %+.1f ps from them" $tile_mean [expr {$top_mean - $tile_mean}]]
    foreach sram $srams {
      lassign [rise_arrival [get_pins $sram/$::sram_clock_pin] $scene] early late
      puts $report [format "%s: mid arrival %.1f ps, %+.1f ps from the top registers' mean" $sram [expr {($early + $late) / 2}] \
        [expr {($early + $late) / 2 - $top_mean}]]
    }
    with_output_to_variable text [list report_clock_latency -include_internal_latency -scenes $scene -digits 1]
    if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
      puts $report [format "latency across the hierarchy %.1f to %.1f ps, spread %.1f ps" $early $late $skew]
    }
  }

  # Hold buffers against the top's own cells, the macros left out
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [logic_insts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $inst_area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $inst_area}]
    }
  }
  puts $report [format "standard cells %.1f um2, hold buffers %d, %.1f um2, %.2f%% of it" $area $hold_cells $hold_area \
    [expr {100 * $hold_area / $area}]]
  close $report
  puts [exec cat $out/$stage.clocks.txt]
}
