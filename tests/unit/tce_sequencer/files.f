+incdir+rtl
rtl/tce_sequencer.v
tests/unit/tce_sequencer/tb_tce_sequencer.sv
