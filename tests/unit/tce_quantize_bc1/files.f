+incdir+rtl
rtl/tce_quantize_bc1.v
tests/unit/tce_quantize_bc1/tb_tce_quantize_bc1.sv
