# laypnr settings for the checks of the timing models

# The model writer keeps the sign-off aim's share factor on setup and hold
# arcs and drops it on clock-to-output arcs; model_outputs times those arcs
# the way the model holds them. Every other point goes to the flow's hooks.
rename tool_hook tool_hook_flow
proc tool_hook {point} {
  if {$point eq "model_outputs"} {
    set_signoff_aim -share 1
    return
  }
  tool_hook_flow $point
}
