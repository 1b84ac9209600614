# Check of the plain constraints against the level's own timing

source flow/common.tcl
source flow/scenes.tcl
set handoff $::env(HANDOFF_DIR)
set tolerance 1.0

# Read the worst slacks that the final stage recorded
set recorded {}
set channel [open $build/reports/final.scenes.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\w+)_(slow|fast)\s+setup wns\s+(\S+) ps tns\s+\S+ ps, hold wns\s+(\S+) ps} $line -> mode name setup hold]} {
    dict set recorded ${mode}_$name setup $setup
    dict set recorded ${mode}_$name hold $hold
  }
}
close $channel
puts "read the final stage's slacks of [join [dict keys $recorded] {, }]"

# Load the routed level with the plain constraints of both modes
# The scenes are set up as the final stage sets them, at the slow and the
# fast corner.
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
  read_liberty $lib
}
read_db $build/final.odb
foreach mode $scene_modes {
  read_sdc -mode $mode $handoff/${design}_$mode.sdc
  puts "read $handoff/${design}_$mode.sdc"
}
foreach mode $scene_modes {
  foreach {name corner} $scene_corners {
    define_scene ${mode}_$name -mode $mode -liberty [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)]
  }
}
set_mode [lindex $scene_modes 0]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(LAYOUT_DONT_USE)
tool_hook constraints

# Read the hand-off parasitics, so that the check times what the level above reads
read_spef $handoff/$design.spef
puts "read $handoff/$design.spef"

# Compare setup at the slow corner and hold at the fast one
set failed 0
puts [format "%-12s %-6s %10s %10s %10s  %s" scene check "level ps" "plain ps" "diff ps" result]
foreach mode $scene_modes {
  foreach {scene check path} [list ${mode}_slow setup max ${mode}_fast hold min] {
    if {![dict exists $recorded $scene $check]} {
      error "final.scenes.txt has no $check slack of $scene"
    }
    set level [dict get $recorded $scene $check]
    set plain [worst_slack -$path -scene $scene]
    set difference [expr {$plain - $level}]
    set result pass
    if {abs($difference) > $tolerance} {
      set result FAIL
      incr failed
    }
    puts [format "%-12s %-6s %10.2f %10.2f %10.2f  %s" $scene $check $level $plain $difference $result]
  }
}
if {$failed} {
  error "the plain constraints of $design miss the level's slack by over $tolerance ps in $failed checks"
}
puts "all four slacks of $design within $tolerance ps"
