--timescale 1ns/1ps
rtl/pme_pkg.sv
rtl/pme_write_chain_stage.sv
tests/write_chain/write_chain_tb.sv
