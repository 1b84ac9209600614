--timescale 1ns/1ps
-I../../../rtl
-I.
../../models/fakeram_256x128.v
../../../rtl/tce_reset_sync.v
../../../rtl/tce_reset_stage.v
../../../rtl/tce_row_hop.v
../../../rtl/tce_sram_256x128.v
../../../rtl/tce_fifo.v
../../../rtl/tce_stream_writer.v
../../../rtl/tce_feeder.v
../../../rtl/tce_collector.v
../../../rtl/tce_stream_reader.v
../../../rtl/tce_top.v
standin_tile.v
tb_tce_top.sv
