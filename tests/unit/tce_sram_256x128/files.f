--timescale 1ns/1ps
../../models/fakeram_256x128.v
../../../rtl/tce_sram_256x128.v
tb_tce_sram_256x128.sv
