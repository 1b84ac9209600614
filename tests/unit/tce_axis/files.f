+incdir+rtl
tests/models/icg_model.v
rtl/tce_clock_gate.v
rtl/tce_sequencer.v
rtl/tce_axis.v
tests/unit/tce_axis/tb_tce_axis.sv
