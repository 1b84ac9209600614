+incdir+rtl
tests/models/icg_model.v
rtl/tce_clock_gate.v
rtl/tce_sequencer.v
rtl/tce_partition_score.v
tests/unit/tce_partition_score/tb_tce_partition_score.sv
