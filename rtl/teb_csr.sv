module teb_csr
  import teb_pkg::*;
(
  input  logic                 cfg_clk,
  input  logic                 rst_cfg,
  input  logic                 clk_p,
  input  logic                 rst_p,

  input  logic                 csr_awvalid,
  output logic                 csr_awready,
  input  logic [11:0]          csr_awaddr,
  input  logic                 csr_wvalid,
  output logic                 csr_wready,
  input  logic [31:0]          csr_wdata,
  input  logic [3:0]           csr_wstrb,
  output logic                 csr_bvalid,
  input  logic                 csr_bready,
  output logic [1:0]           csr_bresp,
  input  logic                 csr_arvalid,
  output logic                 csr_arready,
  input  logic [11:0]          csr_araddr,
  output logic                 csr_rvalid,
  input  logic                 csr_rready,
  output logic [31:0]          csr_rdata,
  output logic [1:0]           csr_rresp,

  output config_t              cfg,
  output logic                 tbl_wr_en,
  output logic [PEER_W-1:0]    tbl_peer,
  output logic [2:0]           tbl_field,
  output logic [31:0]          tbl_wdata,
  input  logic [31:0]          tbl_rdata,
  input  logic [COUNTERS-1:0]  count_inc,
  input  logic [PEERS-1:0]     peer_down,
  input  logic [PEERS-1:0]     peer_restarting,
  input  logic [RESTART_W-1:0] restart_number
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5445_4201;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONFIG = 10'd1;
  localparam logic [9:0] WORD_LOCAL_MAC_LO = 10'd2;
  localparam logic [9:0] WORD_LOCAL_MAC_HI = 10'd3;
  localparam logic [9:0] WORD_ETHERTYPE = 10'd4;
  localparam logic [9:0] WORD_ACK_DELAY = 10'd5;
  localparam logic [9:0] WORD_RETX_TIMEOUT = 10'd6;
  localparam logic [9:0] WORD_DOWN_LIMIT = 10'd7;
  localparam logic [9:0] WORD_PAGE_CAP = 10'd8;
  localparam logic [9:0] WORD_PACE_TARGET = 10'd9;
  localparam logic [9:0] WORD_PACE_STEP = 10'd10;
  localparam logic [9:0] WORD_PACE_MIN = 10'd11;
  localparam logic [9:0] WORD_PACE_MAX = 10'd12;
  localparam logic [9:0] WORD_PACE_INIT = 10'd13;
  localparam logic [9:0] WORD_PEER_DOWN = 10'd16;
  localparam logic [9:0] WORD_PEER_RESTARTING = 10'd17;
  localparam logic [9:0] WORD_RESTART_NUMBER = 10'd18;
  localparam logic [9:0] WORD_COUNTER_FIRST = 10'd20;
  localparam logic [9:0] WORD_COUNTER_LAST = WORD_COUNTER_FIRST + 10'(COUNTERS - 1);

  // address channels
  logic aw_held_q;
  logic [9:0] aw_word_q;
  logic w_held_q;
  logic [31:0] w_data_q;
  logic w_whole_q;
  logic ar_held_q;
  logic [9:0] ar_word_q;

  assign csr_awready = ~rst_cfg & ~aw_held_q;
  assign csr_wready = ~rst_cfg & ~w_held_q;
  assign csr_arready = ~rst_cfg & ~ar_held_q;

  always_ff @(posedge cfg_clk) begin
    if (csr_awvalid && csr_awready) begin
      aw_word_q <= csr_awaddr[11:2];
    end
    if (csr_wvalid && csr_wready) begin
      w_data_q <= csr_wdata;
      w_whole_q <= &csr_wstrb;
    end
    if (csr_arvalid && csr_arready) begin
      ar_word_q <= csr_araddr[11:2];
    end
  end

  // one access at a time, the write first when both are waiting
  logic request_q;
  logic [1:0] access_stage_q;
  logic access_busy;
  logic write_go;
  logic read_go;
  logic repeat_request;

  assign access_busy = |access_stage_q;
  assign write_go = aw_held_q & w_held_q & ~csr_bvalid & ~access_busy & ~request_q;
  assign read_go = ar_held_q & ~csr_rvalid & ~access_busy & ~request_q & ~write_go;

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      if (csr_awvalid && csr_awready) begin
        aw_held_q <= 1'b1;
      end else if (write_go) begin
        aw_held_q <= 1'b0;
      end
      if (csr_wvalid && csr_wready) begin
        w_held_q <= 1'b1;
      end else if (write_go) begin
        w_held_q <= 1'b0;
      end
      if (csr_arvalid && csr_arready) begin
        ar_held_q <= 1'b1;
      end else if (read_go) begin
        ar_held_q <= 1'b0;
      end
    end
  end

  // write decode
  logic [31:0] local_mac_lo_q;
  logic [15:0] local_mac_hi_q;
  logic [15:0] ethertype_q;
  logic [15:0] ack_delay_q;
  logic [14:0] retx_timeout_q;
  logic [3:0] down_limit_q;
  logic [7:0] page_cap_q;
  logic [15:0] pace_target_q;
  logic [11:0] pace_step_q;
  logic [3:0] pace_shift_q;
  logic [11:0] pace_min_q;
  logic [11:0] pace_max_q;
  logic [11:0] pace_init_q;

  logic write_table;
  logic write_counter;
  logic write_global;
  logic write_ok;
  logic write_core;
  logic [5:0] aw_peer;

  assign aw_peer = {1'b0, aw_word_q[7:3]};
  assign write_table = aw_word_q[9:8] == 2'b01 && aw_peer < 6'(PEERS);
  assign write_counter = aw_word_q >= WORD_COUNTER_FIRST && aw_word_q <= WORD_COUNTER_LAST;
  assign write_global = aw_word_q >= WORD_LOCAL_MAC_LO && aw_word_q <= WORD_PACE_INIT;
  assign write_ok = w_whole_q & (write_table | write_counter | write_global);
  assign write_core = w_whole_q & (write_table | write_counter);

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      local_mac_lo_q <= '0;
      local_mac_hi_q <= '0;
      ethertype_q <= 16'h88B5;
      ack_delay_q <= 16'd1024;
      retx_timeout_q <= 15'd4096;
      down_limit_q <= 4'd8;
      page_cap_q <= 8'd64;
      pace_target_q <= 16'd1463;
      pace_step_q <= 12'd1;
      pace_shift_q <= 4'd3;
      pace_min_q <= 12'd22;
      pace_max_q <= 12'd4095;
      pace_init_q <= 12'd22;
    end else if (write_go && w_whole_q) begin
      case (aw_word_q)
        WORD_LOCAL_MAC_LO: local_mac_lo_q <= w_data_q;
        WORD_LOCAL_MAC_HI: local_mac_hi_q <= w_data_q[15:0];
        WORD_ETHERTYPE: ethertype_q <= w_data_q[15:0];
        WORD_ACK_DELAY: ack_delay_q <= w_data_q[15:0];
        WORD_RETX_TIMEOUT: retx_timeout_q <= w_data_q[14:0];
        WORD_DOWN_LIMIT: down_limit_q <= w_data_q[3:0];
        WORD_PAGE_CAP: page_cap_q <= w_data_q[7:0];
        WORD_PACE_TARGET: pace_target_q <= w_data_q[15:0];
        WORD_PACE_STEP: begin
          pace_step_q <= w_data_q[11:0];
          pace_shift_q <= w_data_q[19:16];
        end
        WORD_PACE_MIN: pace_min_q <= w_data_q[11:0];
        WORD_PACE_MAX: pace_max_q <= w_data_q[11:0];
        WORD_PACE_INIT: pace_init_q <= w_data_q[11:0];
        default: ;
      endcase
    end
  end

  assign cfg.local_mac = {local_mac_hi_q, local_mac_lo_q};
  assign cfg.ethertype = ethertype_q;
  assign cfg.ack_delay = ack_delay_q;
  assign cfg.retx_timeout = retx_timeout_q;
  assign cfg.down_limit = down_limit_q;
  assign cfg.page_cap = page_cap_q;
  assign cfg.pace_target = pace_target_q;
  assign cfg.pace_step = pace_step_q;
  assign cfg.pace_shift = pace_shift_q;
  assign cfg.pace_min_interval = pace_min_q;
  assign cfg.pace_max_interval = pace_max_q;
  assign cfg.pace_init_interval = pace_init_q;

  // write response, for table and counter writes once the core side has acted
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic answer_write;

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else if (write_go && !write_core) begin
      bvalid_q <= 1'b1;
      bresp_q <= write_ok ? RESP_OKAY : RESP_SLVERR;
    end else if (answer_write) begin
      bvalid_q <= 1'b1;
      bresp_q <= RESP_OKAY;
    end else if (csr_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  assign csr_bvalid = bvalid_q;
  assign csr_bresp = bresp_q;

  // read decode
  logic [5:0] ar_peer;
  logic read_table;
  logic read_counter;
  logic read_local;
  logic read_table_q;
  logic read_counter_q;
  logic read_mapped_q;
  logic [9:0] read_word_q;

  assign ar_peer = {1'b0, ar_word_q[7:3]};
  assign read_table = ar_word_q[9:8] == 2'b01 && ar_peer < 6'(PEERS);
  assign read_counter = ar_word_q >= WORD_COUNTER_FIRST && ar_word_q <= WORD_COUNTER_LAST;
  assign read_local = ar_word_q <= WORD_PACE_INIT || (ar_word_q >= WORD_PEER_DOWN && ar_word_q <= WORD_RESTART_NUMBER);

  always_ff @(posedge cfg_clk) begin
    if (read_go) begin
      read_word_q <= ar_word_q;
      read_table_q <= read_table;
      read_counter_q <= read_counter;
      read_mapped_q <= read_table | read_counter | read_local;
    end
  end

  // requests to the core domain: table accesses, counter reads and clears
  logic request_core_q;
  logic request_write_q;
  logic request_table_q;
  logic request_clear_q;
  logic [PEER_W-1:0] request_peer_q;
  logic [2:0] request_field_q;
  logic [3:0] request_counter_q;
  logic [31:0] request_wdata_q;

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      request_q <= 1'b0;
      request_core_q <= 1'b0;
      request_write_q <= 1'b0;
      request_table_q <= 1'b0;
      request_clear_q <= 1'b0;
    end else begin
      request_q <= (write_go && write_core) || (read_go && (read_table || read_counter)) || repeat_request;
      if (write_go || read_go) begin
        request_core_q <= write_go ? write_core : read_table | read_counter;
        request_write_q <= write_go && write_ok && write_table;
        request_table_q <= write_go ? write_table : read_table;
        request_clear_q <= write_go && write_ok && write_counter;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_go) begin
      request_peer_q <= aw_word_q[PEER_W+2:3];
      request_field_q <= aw_word_q[2:0];
      request_counter_q <= 4'(aw_word_q - WORD_COUNTER_FIRST);
      request_wdata_q <= w_data_q;
    end else if (read_go) begin
      request_peer_q <= ar_word_q[PEER_W+2:3];
      request_field_q <= ar_word_q[2:0];
      request_counter_q <= 4'(ar_word_q - WORD_COUNTER_FIRST);
    end
  end

  // core side of the requests
  // cfg_clk rises with every other core edge, so a request is high for two core
  // cycles and the core side acts on its first cycle alone. Requests are at least one
  // cfg cycle apart (request_q blocks the next access), so no edge is missed.
  // request_seen_q follows the request during a core reset, because cfg_clk stops
  // then and a request frozen high must not act after the reset. request_done_q
  // records that the core side has acted on a request since its last reset.
  logic request_seen_q;
  logic request_new;
  logic request_done_q;
  logic tbl_wr_en_q;
  logic [PEER_W-1:0] tbl_peer_q;
  logic [2:0] tbl_field_q;
  logic [31:0] tbl_wdata_q;
  logic [3:0] count_index_q;
  logic [15:0] count_selected;
  logic [15:0] count_rdata_q;
  logic [15:0] count_q [COUNTERS];

  assign request_new = request_q & ~request_seen_q;

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      request_seen_q <= request_q;
      request_done_q <= 1'b0;
      tbl_wr_en_q <= 1'b0;
      tbl_peer_q <= '0;
      tbl_field_q <= '0;
      count_index_q <= '0;
    end else begin
      request_seen_q <= request_q;
      if (request_new) begin
        request_done_q <= 1'b1;
      end
      tbl_wr_en_q <= request_new & request_write_q;
      if (request_new && request_table_q) begin
        tbl_peer_q <= request_peer_q;
        tbl_field_q <= request_field_q;
      end
      if (request_new && !request_table_q) begin
        count_index_q <= request_counter_q;
      end
    end
  end

  always_ff @(posedge clk_p) begin
    if (request_new && request_write_q) begin
      tbl_wdata_q <= request_wdata_q;
    end
  end

  assign tbl_wr_en = tbl_wr_en_q;
  assign tbl_peer = tbl_peer_q;
  assign tbl_field = tbl_field_q;
  assign tbl_wdata = tbl_wdata_q;

  // counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk_p) begin
      if (rst_p) begin
        count_q[i] <= '0;
      end else if (request_new && request_clear_q && request_counter_q == 4'(i)) begin
        count_q[i] <= '0;
      end else if (count_inc[i] && count_q[i] != 16'hFFFF) begin
        count_q[i] <= count_q[i] + 16'd1;
      end
    end
  end

  always_comb begin
    count_selected = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (count_index_q == 4'(i)) begin
        count_selected = count_q[i];
      end
    end
  end

  always_ff @(posedge clk_p) begin
    count_rdata_q <= count_selected;
  end

  // read data
  // The table answer is taken three core cycles after the core side has loaded the
  // table address, one more than the transmit side needs.
  logic [31:0] local_rdata;
  logic [31:0] local_rdata_q;
  logic [31:0] table_mask;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;

  always_comb begin
    case (read_word_q)
      WORD_ID: local_rdata = ID_VALUE;
      WORD_CONFIG: local_rdata = 32'(PEERS);
      WORD_LOCAL_MAC_LO: local_rdata = local_mac_lo_q;
      WORD_LOCAL_MAC_HI: local_rdata = 32'(local_mac_hi_q);
      WORD_ETHERTYPE: local_rdata = 32'(ethertype_q);
      WORD_ACK_DELAY: local_rdata = 32'(ack_delay_q);
      WORD_RETX_TIMEOUT: local_rdata = 32'(retx_timeout_q);
      WORD_DOWN_LIMIT: local_rdata = 32'(down_limit_q);
      WORD_PAGE_CAP: local_rdata = 32'(page_cap_q);
      WORD_PACE_TARGET: local_rdata = 32'(pace_target_q);
      WORD_PACE_STEP: local_rdata = {12'd0, pace_shift_q, 4'd0, pace_step_q};
      WORD_PACE_MIN: local_rdata = 32'(pace_min_q);
      WORD_PACE_MAX: local_rdata = 32'(pace_max_q);
      WORD_PACE_INIT: local_rdata = 32'(pace_init_q);
      WORD_PEER_DOWN: local_rdata = 32'(peer_down);
      WORD_PEER_RESTARTING: local_rdata = 32'(peer_restarting);
      WORD_RESTART_NUMBER: local_rdata = 32'(restart_number);
      default: local_rdata = '0;
    endcase
  end

  always_comb begin
    case (read_word_q[2:0])
      FIELD_CTRL: table_mask = 32'h0000_3F01;
      FIELD_MAC_HI: table_mask = 32'h0000_FFFF;
      FIELD_WIN_BASE_LO: table_mask = 32'hFFFF_F000;
      FIELD_WIN_LIMIT_LO: table_mask = 32'hFFFF_F000;
      FIELD_BUS_RANGE: table_mask = 32'h0001_FFFF;
      default: table_mask = 32'hFFFF_FFFF;
    endcase
  end

  // A core access is answered two cfg cycles after its request, once the table write has
  // landed or the read address has settled. A core reset in between stops cfg_clk and
  // clears request_done_q, and the access is then requested again.
  logic access_write;
  logic answer;
  logic answer_read;

  assign repeat_request = access_stage_q[1] & request_core_q & ~request_done_q;
  assign access_write = request_write_q | request_clear_q;
  assign answer = access_stage_q[1] & ~repeat_request;
  assign answer_write = answer & access_write;
  assign answer_read = answer & ~access_write;

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      access_stage_q <= '0;
    end else begin
      access_stage_q <= {access_stage_q[0], read_go | (write_go & write_core) | repeat_request};
    end
  end

  always_ff @(posedge cfg_clk) begin
    local_rdata_q <= local_rdata;
  end

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else if (answer_read) begin
      rvalid_q <= 1'b1;
      rresp_q <= read_mapped_q ? RESP_OKAY : RESP_SLVERR;
      if (read_table_q) begin
        rdata_q <= tbl_rdata & table_mask;
      end else if (read_counter_q) begin
        rdata_q <= 32'(count_rdata_q);
      end else begin
        rdata_q <= local_rdata_q;
      end
    end else if (csr_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  assign csr_rvalid = rvalid_q;
  assign csr_rresp = rresp_q;
  assign csr_rdata = rdata_q;

endmodule
