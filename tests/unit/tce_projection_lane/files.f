+incdir+rtl
rtl/tce_fit_setup.v
rtl/tce_projection_lane.v
rtl/tce_clock_gate.v
tests/models/icg_model.v
tests/unit/tce_projection_lane/tb_tce_projection_lane.sv
