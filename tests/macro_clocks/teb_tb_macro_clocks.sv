// Bound into each macro model when tests/macro_clocks/run.sh builds the top-level testbench.
//
// Each memory wrapper clocks its macro through a clock gate on its region's core clock, so a macro clock
// may rise only while core_clk is high: an edge on core_clk's falling half would let the macro write or
// read half a cycle early, which no read of the word being written shows (the wrappers forbid that read)
// but which the layout's timing does not allow. The bench holds scan_mode low, so core_clk is the only
// source of the core clock.
module teb_tb_macro_clocks (
  input logic first_clk,
  input logic second_clk
);

  always @(posedge first_clk) begin
    if (teb_bridge_tb.core_clk !== 1'b1) begin
      $error("macro clock %m.first_clk rose while core_clk was low");
    end
  end

  always @(posedge second_clk) begin
    if (teb_bridge_tb.core_clk !== 1'b1) begin
      $error("macro clock %m.second_clk rose while core_clk was low");
    end
  end

endmodule

bind fakeram_256x64 teb_tb_macro_clocks u_macro_clocks (.first_clk(clk), .second_clk(clk));
bind fakeregfile_128x64 teb_tb_macro_clocks u_macro_clocks (.first_clk(wclk), .second_clk(rclk));
bind fakeregfile_64x64 teb_tb_macro_clocks u_macro_clocks (.first_clk(wclk), .second_clk(rclk));
