--timescale 1ns/1ps
../../models/fakeram_256x128.v
../../../rtl/tce_sram_256x128.v
../../../rtl/tce_fifo.v
../../../rtl/tce_stream_writer.v
tb_tce_stream_writer.sv
