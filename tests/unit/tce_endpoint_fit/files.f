+incdir+rtl
rtl/tce_projection_lane.v
rtl/tce_refit_divider.v
rtl/tce_refit_solver.v
rtl/tce_fit_setup.v
rtl/tce_quantize_bc1.v
rtl/tce_quantize_mode6.v
rtl/tce_quantize_mode1.v
rtl/tce_mode_select.v
rtl/tce_pack.v
rtl/tce_endpoint_fit.v
rtl/tce_clock_gate.v
tests/models/icg_model.v
tests/unit/tce_endpoint_fit/tb_tce_endpoint_fit.sv
