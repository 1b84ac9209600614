--timescale 1ns/1ps
-I../../../rtl
../../models/fakeram_256x128.v
../../../rtl/tce_sram_256x128.v
../../../rtl/tce_fifo.v
../../../rtl/tce_feeder.v
tb_tce_feeder.sv
