module teb_sram_2p_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic [63:0] memory [128];

  // a read of the address written in the same cycle, or a cycle without a
  // read, leaves the output unknown as the macro does
  always_ff @(posedge clk) begin
    if (write_en) begin
      memory[write_addr] <= write_data;
    end
    if (read_en && !(write_en && write_addr == read_addr)) begin
      read_data <= memory[read_addr];
    end else begin
      read_data <= 'x;
    end
  end

endmodule
