+incdir+rtl
rtl/tce_quantize_mode1.v
tests/unit/tce_quantize_mode1/tb_tce_quantize_mode1.sv
