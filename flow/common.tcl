# Layout session set-up

set design $::env(TOP)
set build $::env(BUILD_DIR)

# Tool hooks: a tool's own settings, where the make include names them
proc tool_hook {point} {}
proc tool_options {command} { return {} }
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Read the technology and the slow corner
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}

source flow/$design.tcl

# Load the previous stage, or the netlist
proc load_design {stage} {
  if {$stage eq "synth"} {
    read_verilog $::build/synth.v
    link_design $::design
  } else {
    read_db $::build/$stage.odb
  }
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(LAYOUT_DONT_USE)
  tool_hook constraints
}

# Save a stage as database and DEF
proc save_design {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  puts "saved $stage"
}

# Count the cells that a stage sees, fill and taps aside
proc logic_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [$master isEndCap]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Report timing, area and flavours of a stage
proc report_stage {stage} {
  set out $::build/reports
  file mkdir $out
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$stage.hold.rpt

  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set area 0.0
  set flavours [dict create L 0 R 0 SL 0]
  set kinds [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    if {[$master isSequential]} {
      dict incr kinds [regsub {x[0-9p]+.*$} [$master getName] {}]
    }
  }
  set report [open $out/$stage.summary.txt w]
  puts $report "stage $stage"
  puts $report [format "setup wns %.1f ps tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  puts $report "cells $cells (taps and end caps aside)"
  puts $report [format "cell area %.1f um2, core %.1f um2, utilisation %.1f%%" $area $core_area [expr {100 * $area / $core_area}]]
  dict for {flavour count} $flavours {
    puts $report [format "flavour %s %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  dict for {kind count} $kinds {
    puts $report "sequential $kind $count"
  }
  close $report
  puts [exec cat $out/$stage.summary.txt]
}
