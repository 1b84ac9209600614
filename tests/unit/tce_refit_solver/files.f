+incdir+rtl
rtl/tce_refit_divider.v
rtl/tce_refit_solver.v
rtl/tce_clock_gate.v
tests/models/icg_model.v
tests/unit/tce_refit_solver/tb_tce_refit_solver.sv
