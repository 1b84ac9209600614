# laypnr settings of the power recovery

# The level's own hooks, the SLVT cap and the kept outline at every stage's start
source $::env(FLOW_BASE_HOOKS)
source flow/slvt_cap.tcl
source flow/lanes2_lp.tcl

rename tool_hook level_hook
proc tool_hook {point} {
  if {$point eq "constraints"} {
    hold_slvt_cap $::env(SLVT_BAR_SHARE) $::env(SLVT_CAP_SHARE)
    hold_outline
  }
  level_hook $point
}

# Build the tile's tree for power, with no gate copied
rename tool_options level_options
proc tool_options {command} {
  set options [level_options $command]
  if {$command eq "clock_tree_synthesis" && $::design eq "tce_tile"} {
    lappend options {*}$::power_tree_options -no_gate_clones
  }
  return $options
}
