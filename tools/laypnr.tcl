# laypnr settings for the flow's hooks

# Aim timing, repairs and reports at sign-off's reading
proc tool_hook {point} {
  if {$point eq "constraints"} {
    set_signoff_aim
  }
}

proc tool_options {command} {
  switch $command {
    repair_design {
      # Buffer scan_en too, which case analysis holds in every flow mode
      return {-case_ports}
    }
    default {
      return {}
    }
  }
}
