# Plain constraints of the routed level for the level above

source flow/common.tcl
source flow/scenes.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Reasons for the constraints, by level
# Every port budget, case analysis, instance derate and exception must find
# its reason here, so that none reaches the hand-off without one.
set titles {
  tce_tile "Encoder tile"
  tce_top "Engine top"
}
set interfaces(tce_tile) {
  {in_w_* res_w_* scan_in*} {West inputs from the neighbour's bus registers
The 10 ps minimum is the 35 ps that every east path of the neighbour takes,
less 25 ps of clock skew between adjacent tiles, so the inputs need little
hold padding.}
  {in_e_* res_e_* scan_out*} {East outputs to the neighbour's bus registers
The -35 ps minimum makes every east path take at least 35 ps after the mean
clock arrival, which the next tile's input minimum relies on.}
  {rst_n scan_en} {South inputs from the top's reset flop and scan-enable tree
In shift scan_en has 1000 ps, because its tree is timed within one shift
period there.}
}
set interfaces(tce_top) {
  {s_axis_tdata* s_axis_tuser s_axis_tvalid s_axis_tready} {West input stream and its ready}
  {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid m_axis_tready} {East output stream and its ready}
  {scan_in* scan_out* scan_en} {Scan chains
scan_in and scan_en take the input stream's 450 ps, and scan_out the output
stream's 400 ps.}
  {rst_n} {Reset request
The exceptions below bound its path, so the budget here is zero.}
}
set held_reasons {
  scan_en {scan_en is held low in func, because capture is timed through D at
the functional clock.}
}
set free_reasons {
  scan_en {scan_en is free in shift, so its tree to every SE pin and clock gate
test enable is timed within one shift period.}
}
set cell_derate_reasons {
  fakeram_256x128 {The SRAM's Liberty is a typical view only, so its arcs take a
10% derate in place of the 5% of the other cells.}
}
set exception_reasons {
  {set_max_delay rst_n} {rst_n is asynchronous to clk and feeds only the first stage of the reset
synchronizer, so one functional period from the pin bounds it in both modes.}
  {set_false_path rst_n} {The synchronizer resolves a release near the clock edge, so rst_n has no
hold check.}
}

# Load the routed level with the source constraints, as its final stage does
# The port budgets are resolved when the constraints are read, so this
# session picks the same reference register as the final stage's timing.
load_scenes final
set design_ports [lmap port [get_ports *] { get_full_name $port }]

# Object lists of the written constraints, marked so that they stay apart
proc tag_objects {kind names} {
  return [list ::objects $kind $names]
}
proc is_objects {word} {
  return [expr {[llength $word] == 3 && [lindex $word 0] eq "::objects"}]
}
proc record_command {command args} {
  lappend ::records [list $command {*}$args]
}

# Read a written SDC back as a list of commands
# A safe interpreter runs it with recorders in place of the SDC commands, so
# a command that no branch below knows stops the hand-off.
proc read_written {file} {
  set ::records {}
  set reader [interp create -safe]
  foreach kind {ports pins clocks lib_cells cells nets} {
    interp alias $reader get_$kind {} tag_objects $kind
  }
  foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_input_delay
    set_output_delay set_driving_cell set_load set_case_analysis set_timing_derate set_max_delay set_min_delay
    set_false_path set_multicycle_path set_clock_groups set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout set_input_transition set_clock_latency set_clock_transition} {
    interp alias $reader $command {} record_command $command
  }
  set channel [open $file]
  $reader eval [read $channel]
  close $channel
  interp delete $reader
  return $::records
}

# Split a command's words into options and the rest
proc split_words {words valued} {
  set options {}
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[is_objects $word] || [string is double -strict $word] || ![string match -* $word]} {
      lappend rest $word
    } elseif {$word in $valued} {
      incr index
      dict set options $word [lindex $words $index]
    } else {
      dict set options $word 1
    }
  }
  return [list $options $rest]
}

proc number {value} {
  return [format %.10g $value]
}

# Ports in bit order, a whole bus as NAME[*]
proc port_list {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict lappend buses $base $name
    }
  }
  set words {}
  foreach name [lsort -command compare_bits $names] {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      set width [llength [lsearch -all -regexp $::design_ports "^[regsub -all {\W} $base {\\&}]\\\[\\d+\\\]\$"]]
      if {[llength [dict get $buses $base]] == $width} {
        if {"$base\[*\]" ni $words} {
          lappend words "$base\[*\]"
        }
        continue
      }
    }
    lappend words $name
  }
  return "\[get_ports {[join $words]}\]"
}

# SDC text of an object list
# Library cells are named in any library, because the level above reads
# the corner's own.
proc objects_text {word} {
  lassign $word - kind names
  switch $kind {
    ports { return [port_list $names] }
    lib_cells { return "\[get_lib_cells {[lmap name $names { regsub {^[^/]*/} $name */ }]}\]" }
    default { return "\[get_$kind {$names}\]" }
  }
}

# SDC text of a command, numbers and objects written plainly
proc command_text {command words} {
  set text $command
  foreach word $words {
    if {[is_objects $word]} {
      append text " [objects_text $word]"
    } elseif {[string is double -strict $word]} {
      append text " [number $word]"
    } else {
      append text " $word"
    }
  }
  return $text
}

# Lines of a reason, as comments
proc reason {text} {
  return [lmap line [split $text \n] { string cat "# " $line }]
}

proc names_of {word} {
  return [lindex $word 2]
}

# Write the plain constraints of each mode
foreach mode $scene_modes {
  set written $build/reports/handoff_$mode.written.sdc
  write_sdc -mode $mode -digits 6 $written

  # Sort the written commands into the sections of the plain file
  set clock_lines {}
  set derate_lines {}
  set cell_derates {}
  set held {}
  set drives {}
  set loads {}
  set delays {}
  set exceptions {}
  set sides {}
  foreach record [read_written $written] {
    set words [lassign $record command]
    switch $command {
      current_design {
        if {$words ne $design} {
          error "written constraints are for $words, not $design"
        }
      }
      create_clock {
        lassign [split_words $words {-name -period -waveform}] options rest
        set line "create_clock -name [dict get $options -name] -period [number [dict get $options -period]]"
        if {[dict exists $options -waveform]} {
          append line " -waveform {[lmap edge [dict get $options -waveform] { number $edge }]}"
        }
        lappend clock_lines "$line [objects_text [lindex $rest 0]]"
      }
      set_clock_uncertainty {
        lassign [split_words $words {}] options rest
        lassign $rest value clock
        if {![is_objects $clock]} {
          set clock [list ::objects clocks $clock]
        }
        lappend clock_lines "set_clock_uncertainty [join [dict keys $options]] [number $value] [objects_text $clock]"
      }
      set_propagated_clock {
        lappend clock_lines [command_text $command $words]
      }
      set_timing_derate {
        lassign [split_words $words {}] options rest
        lassign $rest value objects
        set kinds [lmap option [dict keys $options] { expr {$option in {-cell_delay -net_delay -cell_check} ? $option : [continue]} }]
        set others [lmap option [dict keys $options] { expr {$option in $kinds ? [continue] : $option} }]
        if {![llength $kinds]} {
          set kinds {-cell_delay -net_delay}
        }
        foreach kind $kinds {
          set line "set_timing_derate $kind [join $others] [number $value]"
          if {$objects eq ""} {
            lappend derate_lines $line
          } else {
            set line "$line [objects_text $objects]"
            foreach name [names_of $objects] {
              set cell [regsub {^.*/} $name {}]
              if {![dict exists $cell_derates $cell] || $line ni [dict get $cell_derates $cell]} {
                dict lappend cell_derates $cell $line
              }
            }
          }
        }
      }
      set_case_analysis {
        lassign $words value objects
        foreach name [names_of $objects] {
          dict set held $name "set_case_analysis $value [objects_text $objects]"
        }
      }
      set_driving_cell {
        lassign [split_words $words {-library -lib_cell -pin -from_pin -input_transition_rise -input_transition_fall}] options rest
        set key "-lib_cell [dict get $options -lib_cell] -pin [dict get $options -pin]"
        foreach option {-from_pin -input_transition_rise -input_transition_fall} {
          if {[dict exists $options $option] && [dict get $options $option] != 0} {
            append key " $option [number [dict get $options $option]]"
          }
        }
        foreach name [names_of [lindex $rest 0]] {
          dict lappend drives $key $name
        }
      }
      set_load {
        lassign [split_words $words {}] options rest
        lassign $rest value objects
        set key "[join [dict keys $options]] [number $value]"
        foreach name [names_of $objects] {
          dict lappend loads $key $name
        }
      }
      set_input_delay -
      set_output_delay {
        lassign [split_words $words {-clock -reference_pin}] options rest
        lassign $rest value objects
        dict unset options -add_delay
        set side both
        foreach option {-max -min} {
          if {[dict exists $options $option]} {
            set side $option
            dict unset options $option
          }
        }
        set key [list $command [names_of [dict get $options -clock]] \
          [expr {[dict exists $options -reference_pin] ? [names_of [dict get $options -reference_pin]] : ""}] \
          [dict keys [dict remove $options -clock -reference_pin]] $side [number $value]]
        foreach name [names_of $objects] {
          # Stop at a second delay on one side of a port, which would need -add_delay
          dict incr sides "$command $name $side"
          if {[dict get $sides "$command $name $side"] > 1} {
            error "$name has more than one $command $side, which the plain file does not carry"
          }
          dict lappend delays $key $name
        }
      }
      set_max_delay -
      set_min_delay -
      set_false_path -
      set_multicycle_path {
        lassign [split_words $words {-from -to -through -rise_from -rise_to -fall_from -fall_to}] options rest
        set ends {}
        foreach option {-from -to -through} {
          if {[dict exists $options $option]} {
            lappend ends {*}[names_of [dict get $options $option]]
          }
        }
        set key [list $command [lsort -unique $ends]]
        if {![dict exists $exception_reasons $key]} {
          error "no reason is given for $command on $ends"
        }
        lappend exceptions $key [command_text $command $words]
      }
      default {
        error "$command has no place in the plain constraints"
      }
    }
  }

  # Title, clock and variation
  set lines [list "# [dict get $titles $design] constraints, $mode mode" \
    "# Written by flow/handoff_sdc.tcl from the routed level's timing, with every" \
    "# port budget resolved. Times are in ps, loads in fF." \
    "" "set sdc_version 2.1" "set_units -time ps -capacitance fF" \
    "" "# Clock" {*}$clock_lines \
    "" "# Variation" {*}$derate_lines]

  # Instances with a derate of their own
  dict for {cell cell_lines} $cell_derates {
    if {![dict exists $cell_derate_reasons $cell]} {
      error "no reason is given for the derate of $cell"
    }
    lappend lines "" {*}[reason [dict get $cell_derate_reasons $cell]] {*}$cell_lines
  }

  # Ports held in this mode, or left free
  foreach {port text} $held_reasons {
    if {[dict exists $held $port]} {
      lappend lines "" {*}[reason $text] [dict get $held $port]
      dict unset held $port
    } elseif {$port in $design_ports} {
      lappend lines "" {*}[reason [dict get $free_reasons $port]]
    }
  }
  if {[dict size $held]} {
    error "no reason is given for the case analysis on [dict keys $held]"
  }

  # Drive and load of the ports
  lappend lines "" "# Ports as the level above drives and loads them"
  dict for {key names} $drives {
    lappend lines "set_driving_cell $key [port_list $names]"
  }
  dict for {key names} $loads {
    lappend lines "set_load $key [port_list $names]"
  }

  # Port budgets by interface
  set references [lsort -unique [lmap {key names} $delays { lindex $key 2 }]]
  lappend lines "" "# Port budgets" \
    "# They count from the clock pin of the register nearest the mean clock" \
    "# arrival of the routed tree: [join $references {, }]."
  set placed {}
  foreach {patterns text} $interfaces($design) {
    set group {}
    foreach key [lsort -index 0 [lsort -index 4 [dict keys $delays]]] {
      set names {}
      foreach name [dict get $delays $key] {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            lappend names $name
            break
          }
        }
      }
      if {![llength $names]} {
        continue
      }
      lassign $key command clock reference flags side value
      set line "$command -clock $clock"
      if {$reference ne ""} {
        append line " -reference_pin \[get_pins {$reference}\]"
      }
      foreach flag [list {*}$flags $side] {
        if {$flag ne "both"} {
          append line " $flag"
        }
      }
      lappend group "$line $value [port_list $names]"
      lappend placed {*}$names
    }
    if {[llength $group]} {
      lappend lines "" {*}[reason $text] {*}$group
    }
  }
  foreach {key names} $delays {
    foreach name $names {
      if {$name ni $placed} {
        error "$name has a port budget but no interface that gives its reason"
      }
    }
  }

  # Exceptions
  foreach {key text} $exceptions {
    lappend lines "" {*}[reason [dict get $exception_reasons $key]] $text
  }

  set file $handoff/${design}_$mode.sdc
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts "wrote $file, [llength $records] written commands from the $mode mode"
}
