# Check of a shift-mode timing model against the level's own timing

source flow/common.tcl
if {[info exists ::env(MODEL_HOOKS)] && $::env(MODEL_HOOKS) ne ""} {
  source $::env(MODEL_HOOKS)
}
set tolerance 2.0
set clock_port clk

# Load the routed level in shift, as flow/views_shift.tcl loads it
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
load_design final
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_sdc $::env(SDC_FILE)
tool_hook constraints
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set cell [[ord::get_db_block] getName]

# Read the model, without comments and line continuations
set file $::env(SHIFT_LIB)
set channel [open $file]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
regsub -all {\\\n} $text { } text
puts "read $file"

# Index of the brace that closes the group opened at open
proc group_end {text open} {
  set depth 0
  set index $open
  while {[regexp -start $index -indices {[{}]} $text brace]} {
    set index [lindex $brace 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
    }
    if {$depth == 0} {
      return $index
    }
    incr index
  }
  error "a group in $::file has no closing brace"
}

# Groups of one kind, as a list of name and body
proc groups {text kind} {
  set found {}
  foreach {match name} [regexp -all -indices -inline "\\m$kind\\s*\\(\\s*\"?(\[^\")\]*?)\"?\\s*\\)\\s*\\\{" $text] {
    set open [lindex $match 1]
    lappend found [string range $text {*}$name] [string range $text $open+1 [group_end $text $open]-1]
  }
  return $found
}

# Check the cell's name
set cells [groups $text cell]
if {[llength $cells] != 2 || [lindex $cells 0] ne $cell} {
  error "$file holds the cells [dict keys $cells], not $cell alone"
}

# Read the table templates, each axis as its variable and points
set templates {}
foreach {name body} [groups $text lu_table_template] {
  set axes {}
  foreach axis {1 2} {
    if {[regexp "variable_$axis\\s*:\\s*(\\w+)" $body -> variable]} {
      if {![regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> points]} {
        error "template $name has no points for $variable"
      }
      lappend axes $variable [split $points ,]
    }
  }
  dict set templates $name $axes
}

# Read the timing groups of the model's pins
set arcs {}
foreach {pin body} [groups [lindex $cells 1] pin] {
  foreach {- timing} [groups $body timing] {
    set related ""
    set type ""
    regexp {related_pin\s*:\s*"?([^";\s]+)} $timing -> related
    regexp {timing_type\s*:\s*"?([^";\s]+)} $timing -> type
    set early [regexp {sdf_cond\s*:} $timing]
    dict lappend arcs $pin [list $related $type $early $timing]
  }
}

# One table of a timing group, as axes and rows, or empty if it has none
proc table {timing kind} {
  if {![regexp "\\m$kind\\s*\\(\\s*(\\w+)\\s*\\)\\s*\\\{(\[^\}\]*)\\\}" $timing -> template body]} {
    return {}
  }
  set axes {}
  if {[dict exists $::templates $template]} {
    set axes [dict get $::templates $template]
  } elseif {$template ne "scalar"} {
    error "table template $template is not in $::file"
  }
  foreach axis {1 2} {
    if {[regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> points]} {
      lset axes [expr {2 * $axis - 1}] [split $points ,]
    }
  }
  if {![regexp {values\s*\((.*)\)} $body -> values]} {
    error "a $kind table of $::file has no values"
  }
  set rows [lmap {- row} [regexp -all -inline {"([^"]*)"} $values] { split $row , }]
  return [list $axes $rows]
}

# Value at x on a line through points, extended past its ends
proc interpolate {points values x} {
  if {[llength $points] == 1} {
    return [lindex $values 0]
  }
  set index 0
  while {$index < [llength $points] - 2 && $x > [lindex $points $index+1]} {
    incr index
  }
  lassign [lrange $points $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Value of a table at the inputs, a dict from variable to value
proc table_value {table inputs} {
  lassign $table axes rows
  lassign $axes first first_points second second_points
  foreach variable [list $first $second] {
    if {$variable ne "" && ![dict exists $inputs $variable]} {
      error "no input for $variable"
    }
  }
  if {$first eq ""} {
    return [lindex $rows 0 0]
  }
  if {$second eq ""} {
    return [interpolate $first_points [concat {*}$rows] [dict get $inputs $first]]
  }
  set column [lmap row $rows { interpolate $second_points $row [dict get $inputs $second] }]
  return [interpolate $first_points $column [dict get $inputs $first]]
}

# Timing group of a pin against the clock, late unless early is 1
proc find_arc {pin type early} {
  if {![dict exists $::arcs $pin]} {
    return {}
  }
  foreach arc [dict get $::arcs $pin] {
    lassign $arc related arc_type arc_early timing
    if {$related eq $::clock_port && $arc_type eq $type && $arc_early == $early} {
      return $timing
    }
  }
  return {}
}

# Lines of the worst path that report_checks gives, late (max) or early (min)
proc report_lines {delay args} {
  with_output_to_variable text [list report_checks {*}$args -path_delay $delay -format full_clock_expanded \
    -fields {slew cap} -digits 3 -no_line_splits]
  if {[string match "*No paths found*" $text] || ![string match "*data arrival time*" $text]} {
    error "report_checks -path_delay $delay $args found no path"
  }
  return [split $text \n]
}

# Values of the lines of a path that match a pattern, each as its numbers
proc path_values {lines pattern} {
  set found {}
  foreach line $lines {
    if {[regexp "^\\s*((?:-?\[0-9.\]+\\s+)+)$pattern" $line -> numbers]} {
      lappend found $numbers
    }
  }
  return $found
}

proc path_value {lines pattern position {which 0}} {
  set found [path_values $lines $pattern]
  if {[llength $found] <= $which} {
    error "the path report has no line for $pattern"
  }
  return [lindex $found $which $position]
}

# Clock to output of a port on one edge, and the slew and load it is timed at
proc output_figure {port edge delay} {
  set lines [report_lines $delay -${edge}_to [get_ports $port]]
  set launch [path_value $lines "clock \\S+ \\((rise|fall) edge\\)" 1]
  set slew [path_value $lines "\[\\^v\] [regsub -all {\W} $::clock_port {\\&}] \\(in\\)" 1]
  set port_line [lsearch -regexp $lines "\[\\^v\] [regsub -all {\W} $port {\\&}] \\(out\\)"]
  if {$port_line < 1 || ![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+[\^v] } \
    [lindex $lines $port_line-1] -> load]} {
    error "the path report to $port gives no load of its driver"
  }
  set arrival [path_value $lines "data arrival time" 0]
  return [list [expr {$arrival - $launch}] [dict create input_net_transition $slew total_output_net_capacitance $load]]
}

# Setup of an input on one edge, and the slews it is timed at
# The figure leaves out the mode's clock uncertainty, as the model does,
# because the level above adds its own.
proc setup_figure {port edge} {
  set lines [report_lines max -${edge}_from [get_ports $port]]
  set capture [path_value $lines "clock \\S+ \\((rise|fall) edge\\)" 1 1]
  set external [path_value $lines "\[\\^v\] input external delay" 1]
  set port_slew [path_value $lines "\[\\^v\] [regsub -all {\W} $port {\\&}] \\(in\\)" 1]
  set clock_lines [path_values $lines "\[\\^v\] [regsub -all {\W} $::clock_port {\\&}] \\(in\\)"]
  set clock_slew [lindex $clock_lines end 1]
  set arrival [path_value $lines "data arrival time" 0]
  set required [path_value $lines "data required time" 0]
  set uncertainty [path_value $lines "clock uncertainty" 0]
  set pessimism [path_value $lines "clock reconvergence pessimism" 0]
  set figure [expr {($arrival - $external) - ($required - $capture) + $uncertainty + $pessimism}]
  return [list $figure [dict create related_pin_transition $clock_slew constrained_pin_transition $port_slew]]
}

# Compare the model with the path reports
set failed 0
set compared 0
puts [format "shift %-3s %-12s %-5s %-13s %9s %9s %8s  %s" corner port edge figure "model ps" "report ps" "diff ps" result]
proc missing {port what} {
  incr ::failed
  puts [format "shift %-3s %-12s %-5s %-13s %9s %9s %8s  %s" $::corner $port - $what - - - "FAIL, no arc"]
}
proc compare {port edge what model report} {
  set difference [expr {$model - $report}]
  set result pass
  if {abs($difference) > $::tolerance} {
    set result FAIL
    incr ::failed
  }
  incr ::compared
  puts [format "shift %-3s %-12s %-5s %-13s %9.2f %9.2f %8.2f  %s" $::corner $port $edge $what $model $report $difference $result]
}

# Check setup and hold of the scan inputs, and compare their setup
foreach port [concat [ports_in_order scan_in*] scan_en] {
  foreach type {setup_rising hold_rising} {
    set timing [find_arc $port $type 0]
    if {$timing eq ""} {
      missing $port [lindex [split $type _] 0]
      continue
    }
    foreach edge {rise fall} {
      set model_table [table $timing ${edge}_constraint]
      if {![llength $model_table]} {
        missing $port "$type $edge"
        continue
      }
      if {$type eq "setup_rising"} {
        lassign [setup_figure $port $edge] report inputs
        compare $port $edge setup [table_value $model_table $inputs] $report
      }
    }
  }
}

# Check the clock to output of the scan outputs, and time both arcs as signed off
set outputs {}
foreach port [ports_in_order scan_out*] {
  foreach early {0 1} what {"clock to out" "early to out"} delay {max min} {
    set timing [find_arc $port rising_edge $early]
    if {$timing eq ""} {
      missing $port $what
      continue
    }
    foreach edge {rise fall} {
      set model_table [table $timing cell_$edge]
      if {![llength $model_table]} {
        missing $port "$what $edge"
        continue
      }
      lassign [output_figure $port $edge $delay] report inputs
      lappend outputs [list $port $edge $what $delay $model_table $report [table_value $model_table $inputs]]
    }
  }
}

# Read the level's own derates of cell and net delays
set derates {}
set channel [open $::env(SDC_FILE)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $line -> side value kind]} {
    dict set derates $side $kind $value
  }
}
close $channel
foreach side {early late} {
  if {![dict exists $derates $side cell_delay] || ![dict exists $derates $side net_delay] ||
    [dict get $derates $side cell_delay] != [dict get $derates $side net_delay]} {
    error "$::env(SDC_FILE) gives no single $side derate of cells and nets: $derates"
  }
}

# Compare the clock to output with the model's own reading of the timing
# The model leaves the derates and the sign-off aim's share factor on late data
# out of these arcs, but keeps the crosstalk of the derated timing windows.
# So the hook drops the factor and the derates are divided out here, because
# resetting them moved the windows and left the top's arcs 2.6 ps apart.
# The gap to the signed-off figure is printed and not judged.
tool_hook model_outputs
set gaps {}
foreach output $outputs {
  lassign $output port edge what delay model_table signed signed_model
  lassign [output_figure $port $edge $delay] report inputs
  set derate [dict get $derates [expr {$delay eq "max" ? "late" : "early"}] cell_delay]
  compare $port $edge $what [table_value $model_table $inputs] [expr {$report / $derate}]
  set gap [expr {$signed_model - $signed}]
  dict lappend gaps $what $gap
  puts [format "shift %-3s %-12s %-5s %-13s %9.2f %9.2f %8.2f  %s" $corner $port $edge "signed-off" $signed_model $signed $gap "gap, not judged"]
}

if {$failed} {
  error "$failed of the shift model's arcs and figures at $corner fail: $file"
}
set ranges [lmap what [dict keys $gaps] {
  set values [lsort -real [dict get $gaps $what]]
  format "%s %.1f to %.1f ps" $what [lindex $values 0] [lindex $values end]
}]
puts "shift $corner: every scan arc present, $compared figures within $tolerance ps of report_checks"
puts "shift $corner: model against signed-off timing, [join $ranges {, }]"
