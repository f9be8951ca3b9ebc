module teb_retx_store
  import teb_pkg::*;
#(
  parameter int TAG_W = 1
)
(
  input  logic                   clk_r,
  input  logic                   rst_r,
  input  logic                   scan_en,

  input  logic                   read_valid,
  input  logic [POOL_ADDR_W-1:0] read_addr,
  input  logic [TAG_W-1:0]       read_tag,

  input  logic                   write_valid,
  input  logic [POOL_ADDR_W-1:0] write_addr,
  input  logic [BEAT_W-1:0]      write_data,
  output logic                   write_ready,

  output logic                   beat_valid,
  output logic [BEAT_W-1:0]      beat_data,
  output logic [TAG_W-1:0]       beat_tag,

  output logic                   busy
);

  localparam int BANKS = 4;
  localparam int ROW_W = POOL_ADDR_W - 2;

  logic [1:0] read_bank;
  logic [1:0] write_bank;
  logic write_take;

  assign read_bank = read_addr[1:0];
  assign write_bank = write_addr[1:0];

  // the read always wins its bank, a write waits only when it meets the read's bank
  assign write_ready = !(read_valid && read_bank == write_bank);
  assign write_take = write_valid && write_ready;

  // macro input registers
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [ROW_W-1:0] bank_row [BANKS];
  logic [BEAT_W-1:0] bank_wdata;

  always_ff @(posedge clk_r) begin
    if (rst_r) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= (read_valid && read_bank == 2'(b)) || (write_take && write_bank == 2'(b));
        bank_write[b] <= write_take && write_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk_r) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_valid && read_bank == 2'(b)) begin
        bank_row[b] <= read_addr[POOL_ADDR_W-1:2];
      end else if (write_take && write_bank == 2'(b)) begin
        bank_row[b] <= write_addr[POOL_ADDR_W-1:2];
      end
    end
    if (write_take) begin
      bank_wdata <= write_data;
    end
  end

  // read tracking beside the macros
  logic issue_valid;
  logic [1:0] issue_bank;
  logic [TAG_W-1:0] issue_tag;
  logic macro_valid;
  logic [1:0] macro_bank;
  logic [TAG_W-1:0] macro_tag;

  always_ff @(posedge clk_r) begin
    if (rst_r) begin
      issue_valid <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      issue_valid <= read_valid;
      macro_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk_r) begin
    issue_bank <= read_bank;
    issue_tag <= read_tag;
    macro_bank <= issue_bank;
    macro_tag <= issue_tag;
  end

  // bank macros, low and high halves of each beat
  logic [63:0] rdata_lo [BANKS];
  logic [63:0] rdata_hi [BANKS];

  teb_sram_sp_256x64 u_bank0_lo (
    .clk     (clk_r),
    .scan_en (scan_en),
    .ce      (bank_enable[0]),
    .we      (bank_write[0]),
    .addr    (bank_row[0]),
    .wdata   (bank_wdata[63:0]),
    .rdata   (rdata_lo[0])
  );

  teb_sram_sp_256x64 u_bank0_hi (
    .clk     (clk_r),
    .scan_en (scan_en),
    .ce      (bank_enable[0]),
    .we      (bank_write[0]),
    .addr    (bank_row[0]),
    .wdata   (bank_wdata[127:64]),
    .rdata   (rdata_hi[0])
  );

  teb_sram_sp_256x64 u_bank1_lo (
    .clk     (clk_r),
    .scan_en (scan_en),
    .ce      (bank_enable[1]),
    .we      (bank_write[1]),
    .addr    (bank_row[1]),
    .wdata   (bank_wdata[63:0]),
    .rdata   (rdata_lo[1])
  );

  teb_sram_sp_256x64 u_bank1_hi (
    .clk     (clk_r),
    .scan_en (scan_en),
    .ce      (bank_enable[1]),
    .we      (bank_write[1]),
    .addr    (bank_row[1]),
    .wdata   (bank_wdata[127:64]),
    .rdata   (rdata_hi[1])
  );

  teb_sram_sp_256x64 u_bank2_lo (
    .clk     (clk_r),
    .scan_en (scan_en),
    .ce      (bank_enable[2]),
    .we      (bank_write[2]),
    .addr    (bank_row[2]),
    .wdata   (bank_wdata[63:0]),
    .rdata   (rdata_lo[2])
  );

  teb_sram_sp_256x64 u_bank2_hi (
    .clk     (clk_r),
    .scan_en (scan_en),
    .ce      (bank_enable[2]),
    .we      (bank_write[2]),
    .addr    (bank_row[2]),
    .wdata   (bank_wdata[127:64]),
    .rdata   (rdata_hi[2])
  );

  teb_sram_sp_256x64 u_bank3_lo (
    .clk     (clk_r),
    .scan_en (scan_en),
    .ce      (bank_enable[3]),
    .we      (bank_write[3]),
    .addr    (bank_row[3]),
    .wdata   (bank_wdata[63:0]),
    .rdata   (rdata_lo[3])
  );

  teb_sram_sp_256x64 u_bank3_hi (
    .clk     (clk_r),
    .scan_en (scan_en),
    .ce      (bank_enable[3]),
    .we      (bank_write[3]),
    .addr    (bank_row[3]),
    .wdata   (bank_wdata[127:64]),
    .rdata   (rdata_hi[3])
  );

  // bank mux and pool output register
  logic [BEAT_W-1:0] bank_beat;
  logic pool_valid;
  logic [BEAT_W-1:0] pool_data;
  logic [TAG_W-1:0] pool_tag;

  always_comb begin
    case (macro_bank)
      2'd0: bank_beat = {rdata_hi[0], rdata_lo[0]};
      2'd1: bank_beat = {rdata_hi[1], rdata_lo[1]};
      2'd2: bank_beat = {rdata_hi[2], rdata_lo[2]};
      default: bank_beat = {rdata_hi[3], rdata_lo[3]};
    endcase
  end

  always_ff @(posedge clk_r) begin
    if (rst_r) begin
      pool_valid <= 1'b0;
    end else begin
      pool_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk_r) begin
    if (macro_valid) begin
      pool_data <= bank_beat;
    end
    pool_tag <= macro_tag;
  end

  // transport register toward the crossing
  always_ff @(posedge clk_r) begin
    if (rst_r) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pool_valid;
    end
  end

  always_ff @(posedge clk_r) begin
    if (pool_valid) begin
      beat_data <= pool_data;
    end
    beat_tag <= pool_tag;
  end

  assign busy = bank_enable != '0 || issue_valid || macro_valid || pool_valid || beat_valid;

endmodule
