# laypnr settings for a level with hardened blocks

source tools/laypnr.tcl

# Merge the blocks' layouts into the GDS beside the cells'
# Macros that match GDS_ALLOW_EMPTY have no layout in the kit, so write_gds
# is told to leave them as empty cells rather than stop.
# The routed repair pads only the ends that miss hold too. Without
# -hold_missed_only it put 903 buffers on a top where four ends missed by
# under 3 ps.
rename tool_hook cell_hook
proc tool_hook {point} {
  switch $point {
    gds {
      set cells [concat $::env(CELL_GDS) $::env(MACRO_GDS)]
      write_gds -tech $::env(LAYER_TECH) -cells $cells -allow_empty $::env(GDS_ALLOW_EMPTY) $::build/final.gds
      puts "wrote $::build/final.gds with [join $::env(MACRO_GDS) {, }]"
    }
    routed {
      repair_routed_timing -setup_margin 0 -hold_margin 0 -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
    }
    default {
      return [cell_hook $point]
    }
  }
}

# Pad only the ends that miss hold
# Without -hold_missed_only, hold repair at the top went on padding ends
# that already met hold: 1,606 buffers on global routes where 150 closed
# every end.
rename tool_options cell_options
proc tool_options {command} {
  set options [cell_options $command]
  if {$command eq "repair_timing"} {
    lappend options -hold_missed_only
  }
  return $options
}
