--timescale 1ns/1ps
rtl/pme_pkg.sv
rtl/pme_axi_write.sv
tests/axi_write/axi_write_tb.sv
