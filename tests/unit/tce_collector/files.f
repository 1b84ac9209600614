--timescale 1ns/1ps
../../../rtl/tce_collector.v
tb_tce_collector.sv
