--timescale 1ns/100ps
rtl/teb_pkg.sv
rtl/teb_rx_deframer.sv
rtl/teb_rx_order.sv
rtl/teb_rx_path.sv
tests/unit/rx_sram_2p_128x64_model.sv
tests/unit/rx_path_tb.sv
