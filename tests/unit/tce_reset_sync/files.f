--timescale 1ns/1ps
../../../rtl/tce_reset_sync.v
tb_tce_reset_sync.sv
