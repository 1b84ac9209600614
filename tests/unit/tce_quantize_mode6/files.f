+incdir+rtl
rtl/tce_quantize_mode6.v
tests/unit/tce_quantize_mode6/tb_tce_quantize_mode6.sv
