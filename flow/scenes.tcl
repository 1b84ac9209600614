# Timing scenes and reports behind the clock tree

set scene_modes {func shift}
set scene_corners {slow SS fast FF}

# Load a stage with both modes at the slow and the fast corner
# The SDC picks its mode from SIGNOFF_MODE, so it is read once a mode. It is
# read behind the built tree, so the port budgets count from the tree's mean
# arrival at every corner.
proc load_scenes {stage} {
  foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  load_design $stage

  foreach mode $::scene_modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
  }
  unset ::env(SIGNOFF_MODE)
  foreach mode $::scene_modes {
    foreach {name corner} $::scene_corners {
      define_scene ${mode}_$name -mode $mode -liberty [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)]
    }
  }
  set_mode [lindex $::scene_modes 0]

  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::env(LAYOUT_DONT_USE)
  tool_hook constraints
}

# Report slack, the tree and the cell mix at each scene
# Hold buffers are the cells that hold repair names hold*.
proc report_scenes {stage} {
  set out $::build/reports
  file mkdir $out
  set report [open $out/$stage.scenes.txt w]
  puts $report "stage $stage"
  foreach scene [get_scenes] {
    set name [$scene name]
    puts $report [format "%-11s setup wns %7.1f ps tns %9.1f ps, hold wns %6.1f ps tns %8.1f ps" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  foreach scene [get_scenes] {
    set name [$scene name]
    if {![string match [lindex $::scene_modes 0]_* $name]} {
      continue
    }
    with_output_to_variable text [list report_clock_latency -scenes $name -digits 1]
    if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
      puts $report [format "%-11s clock latency %.1f to %.1f ps, skew %.1f ps" $name $early $late $skew]
    }
  }

  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set slvt 0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [logic_insts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $inst_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $inst_area}]
    }
  }
  puts $report [format "cells %d, cell area %.1f um2" $cells $area]
  puts $report [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $report [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_cells $hold_area [expr {100 * $hold_area / $area}]]

  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  if {$length > 0} {
    puts $report [format "wire length %.0f um" [expr {double($length) / $dbu}]]
  }
  close $report
  puts [exec cat $out/$stage.scenes.txt]
}

# Count the markers of a router's report and add the count to the stage's report
proc report_markers {stage what file} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $file]]]
  set report [open $::build/reports/$stage.scenes.txt a]
  puts $report "$what $markers"
  close $report
  puts "$what $markers"
}
