module teb_sram_2p_128x64 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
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
