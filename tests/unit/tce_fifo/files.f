--timescale 1ns/1ps
../../../rtl/tce_fifo.v
tb_tce_fifo.sv
