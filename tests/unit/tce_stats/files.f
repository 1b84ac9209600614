+incdir+rtl
tests/models/icg_model.v
rtl/tce_clock_gate.v
rtl/tce_sequencer.v
rtl/tce_stats.v
tests/unit/tce_stats/tb_tce_stats.sv
