module teb_sram_2p_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // the macro acts only on enabled edges, so its clocks stop in between
  teb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  teb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wdata_in  (write_data),
    .wmask_in  ('1),
    .rdata_out (read_data)
  );

  // the macro returns undefined data for a read of the word being written;
  // unknown enables before reset are left to the four-state tests
  read_write_collision: assert property (@(posedge clk) !(write_en === 1'b1 && read_en === 1'b1 && write_addr == read_addr));

endmodule
