# laypnr settings for the flow's hooks

# Sign-off aim, repair on extracted wires, GDS
proc tool_hook {point} {
  switch $point {
    constraints {
      # Aim timing, repairs and reports at sign-off's reading
      set_signoff_aim
    }
    routed {
      # Repair to zero slack, route the changes and extract again
      # The west inputs have no room for the margins of the earlier repairs.
      repair_routed_timing -setup_margin 0 -hold_margin 0 \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
    }
    gds {
      # Merge the cells' layouts into the routed level
      write_gds -tech $::env(LAYER_TECH) -cells $::env(CELL_GDS) $::build/final.gds
      puts "wrote $::build/final.gds"
    }
  }
}

proc tool_options {command} {
  switch $command {
    repair_design {
      # Buffer scan_en too, which case analysis holds in func
      return {-case_ports}
    }
    default {
      return {}
    }
  }
}
