# Flow checks for CI, on the global placement

source flow/common.tcl

# Note every pattern of the constraints that names nothing
# Each pattern is looked up alone, so one dead name in a list still shows.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    set whole 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter}} {
        set whole 1
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    set found [ci_COMMAND {*}$args]
    if {"-quiet" ni $flags} {
      if {$whole || ![llength $patterns]} {
        if {![llength $found]} {
          lappend ::unmatched "COMMAND $args"
        }
      } else {
        foreach pattern $patterns {
          if {![llength [ci_COMMAND -quiet {*}$flags $pattern]]} {
            lappend ::unmatched "COMMAND $pattern"
          }
        }
      }
    }
    return $found
  }]
}

load_design global_place

set block [ord::get_db_block]
set failures 0
set report [open $build/reports/ci_checks.txt w]
proc result {name faults} {
  if {[llength $faults]} {
    puts $::report "FAIL $name: [llength $faults]"
    foreach fault [lrange $faults 0 19] {
      puts $::report "  $fault"
    }
    incr ::failures
  } else {
    puts $::report "pass $name"
  }
}

# Constraints that match nothing
result "constraints that match nothing" $unmatched

# Unconstrained endpoints, unclocked registers and loops
# Timing is brought up to date first, so that the timer's notes on macro
# models stay out of the check's own text.
worst_slack -max
with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks }
result "unconstrained endpoints, unclocked registers, loops" [lsearch -all -inline -not [split [string trim $text] \n] {}]

# Macros placed, fixed, inside the core, on the site grid and apart
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend macro_faults "$name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
result "illegal macros ([llength $macros] macros)" $macro_faults

# Supply pins of every cell on a supply net, and each supply net joined
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    # Cells stand off the rows until detailed placement, so the grid is checked alone.
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      lappend supply_faults "[$net getName]: $message"
    }
  }
}
result "unconnected supplies" $supply_faults

close $report
puts [exec cat $build/reports/ci_checks.txt]
if {$failures} {
  error "$failures flow checks failed"
}
