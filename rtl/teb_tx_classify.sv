module teb_tx_classify
  import teb_pkg::*;
(
  input  logic                  clk_t,
  input  logic                  clk_t_free,
  input  logic                  rst_t,
  input  logic                  rst_cfg,

  // switch port, already qualified by ready
  input  logic                  tlp_in_take,
  input  logic [BEAT_W-1:0]     tlp_in_data,
  input  logic                  tlp_in_sop,
  input  logic                  tlp_in_eop,
  input  logic [DWEN_W-1:0]     tlp_in_dwen,

  // peer table port
  input  logic                  tbl_wr_en,
  input  logic [PEER_W-1:0]     tbl_peer,
  input  logic [2:0]            tbl_field,
  input  logic [31:0]           tbl_wdata,
  output logic [31:0]           tbl_rdata,

  output logic [PEERS-1:0]      peer_enable,
  output logic [PEERS*48-1:0]   peer_mac,
  output logic [PEERS*6-1:0]    peer_remote_index,

  // control writes that start or stop a peer
  output logic                  control_valid,
  output logic [PEER_W-1:0]     control_peer,
  output logic                  control_restart,
  output logic                  control_disable,

  // classified beats
  output logic                  beat_valid,
  output logic [BEAT_W-1:0]     beat_data,
  output logic                  beat_sop,
  output logic                  beat_eop,
  output logic [DWEN_W-1:0]     beat_dwen,
  output logic [PEER_W-1:0]     beat_peer,
  output tlp_class_e            beat_class,
  output logic                  beat_unmatched,
  output logic                  beat_oversize,
  output logic [4:0]            beat_beats,
  output logic                  beat_last_full,
  output logic                  beat_malformed,

  output logic [2:0]            occupancy,
  output logic                  busy
);

  localparam int ADDR_W = 52;

  // port input register
  logic in_valid;
  logic [BEAT_W-1:0] in_data;
  logic in_sop;
  logic in_eop;
  logic [DWEN_W-1:0] in_dwen;

  always_ff @(posedge clk_t_free) begin
    if (rst_t) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tlp_in_take;
    end
  end

  always_ff @(posedge clk_t_free) begin
    if (tlp_in_take) begin
      in_data <= tlp_in_data;
      in_sop <= tlp_in_sop;
      in_eop <= tlp_in_eop;
      in_dwen <= tlp_in_dwen;
    end
  end

  // table write capture
  logic write_valid;
  logic [PEER_W-1:0] write_peer;
  logic [2:0] write_field;
  logic [31:0] write_data;

  always_ff @(posedge clk_t_free) begin
    if (rst_t) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= tbl_wr_en;
    end
  end

  always_ff @(posedge clk_t_free) begin
    if (tbl_wr_en) begin
      write_peer <= tbl_peer;
      write_field <= tbl_field;
      write_data <= tbl_wdata;
    end
  end

  // peer table
  logic [5:0] remote_index [PEERS];
  logic [31:0] mac_low [PEERS];
  logic [15:0] mac_high [PEERS];
  logic [ADDR_W-1:0] window_base [PEERS];
  logic [ADDR_W-1:0] window_limit [PEERS];
  logic [7:0] bus_low [PEERS];
  logic [7:0] bus_high [PEERS];
  logic [PEERS-1:0] bus_enable;

  // the table survives a core reset alone and a cfg reset alone, and clears when both come together
  always_ff @(posedge clk_t) begin
    if (rst_t && rst_cfg) begin
      peer_enable <= '0;
      bus_enable <= '0;
      for (int p = 0; p < PEERS; p++) begin
        remote_index[p] <= '0;
        mac_low[p] <= '0;
        mac_high[p] <= '0;
        window_base[p] <= '0;
        window_limit[p] <= '0;
        bus_low[p] <= '0;
        bus_high[p] <= '0;
      end
    end else if (write_valid && !rst_t) begin
      case (write_field)
        FIELD_CTRL: begin
          peer_enable[write_peer] <= write_data[0];
          remote_index[write_peer] <= write_data[13:8];
        end
        FIELD_MAC_LO: mac_low[write_peer] <= write_data;
        FIELD_MAC_HI: mac_high[write_peer] <= write_data[15:0];
        FIELD_WIN_BASE_LO: window_base[write_peer][19:0] <= write_data[31:12];
        FIELD_WIN_BASE_HI: window_base[write_peer][51:20] <= write_data;
        FIELD_WIN_LIMIT_LO: window_limit[write_peer][19:0] <= write_data[31:12];
        FIELD_WIN_LIMIT_HI: window_limit[write_peer][51:20] <= write_data;
        default: begin
          bus_low[write_peer] <= write_data[7:0];
          bus_high[write_peer] <= write_data[15:8];
          bus_enable[write_peer] <= write_data[16];
        end
      endcase
    end
  end

  // restart on ENABLE 0 to 1 or RESTART, stop on ENABLE 1 to 0
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      control_valid <= 1'b0;
    end else begin
      control_valid <= write_valid && write_field == FIELD_CTRL;
    end
  end

  always_ff @(posedge clk_t) begin
    control_peer <= write_peer;
    control_restart <= write_data[0] && (!peer_enable[write_peer] || write_data[16]);
    control_disable <= !write_data[0] && peer_enable[write_peer];
  end

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      peer_mac[p*48 +: 48] = {mac_high[p], mac_low[p]};
      peer_remote_index[p*6 +: 6] = remote_index[p];
    end
  end

  // read back
  always_comb begin
    case (tbl_field)
      FIELD_CTRL: tbl_rdata = {18'd0, remote_index[tbl_peer], 7'd0, peer_enable[tbl_peer]};
      FIELD_MAC_LO: tbl_rdata = mac_low[tbl_peer];
      FIELD_MAC_HI: tbl_rdata = {16'd0, mac_high[tbl_peer]};
      FIELD_WIN_BASE_LO: tbl_rdata = {window_base[tbl_peer][19:0], 12'd0};
      FIELD_WIN_BASE_HI: tbl_rdata = window_base[tbl_peer][51:20];
      FIELD_WIN_LIMIT_LO: tbl_rdata = {window_limit[tbl_peer][19:0], 12'd0};
      FIELD_WIN_LIMIT_HI: tbl_rdata = window_limit[tbl_peer][51:20];
      default: tbl_rdata = {15'd0, bus_enable[tbl_peer], bus_high[tbl_peer], bus_low[tbl_peer]};
    endcase
  end

  // header decode
  logic [2:0] format;
  logic [4:0] kind;
  logic [9:0] length_field;
  logic digest;
  logic four_dword;
  logic with_data;
  logic [ADDR_W-1:0] address;
  logic [7:0] bus;
  tlp_class_e decode_class;
  logic route_address;
  logic [10:0] payload_dwords;
  logic [11:0] total_dwords;
  logic [9:0] total_beats;
  logic [DWEN_W-1:0] last_dwen;
  logic data_too_long;

  assign format = in_data[31:29];
  assign kind = in_data[28:24];
  assign length_field = in_data[9:0];
  assign digest = in_data[15];
  assign four_dword = format[0];
  assign with_data = format[1];
  assign bus = in_data[95:88];

  // a 3DW header carries address bits 31 to 2 in dword 2
  assign address = four_dword ? {in_data[95:64], in_data[127:108]} : {32'd0, in_data[95:76]};

  always_comb begin
    decode_class = CLASS_NONE;
    route_address = 1'b1;
    if (format[2]) begin
      decode_class = CLASS_NONE;
    end else if (format[1] && kind == 5'b00000) begin
      decode_class = CLASS_POSTED;
    end else if (format[0] && kind == 5'b10010) begin
      decode_class = CLASS_POSTED;
      route_address = 1'b0;
    end else if (!format[1] && kind[4:1] == 4'b0000) begin
      decode_class = CLASS_NONPOSTED;
    end else if (!format[0] && kind == 5'b00010) begin
      decode_class = CLASS_NONPOSTED;
    end else if (!format[0] && kind[4:1] == 4'b0010) begin
      decode_class = CLASS_NONPOSTED;
      route_address = 1'b0;
    end else if (format[1] && kind[4:2] == 3'b011) begin
      decode_class = CLASS_NONPOSTED;
    end else if (!format[0] && kind[4:1] == 4'b0101) begin
      decode_class = CLASS_COMPLETION;
      route_address = 1'b0;
    end
  end

  // expected size from the header
  assign payload_dwords = with_data ? (length_field == '0 ? 11'd1024 : 11'(length_field)) : 11'd0;
  assign total_dwords = 12'(payload_dwords) + (four_dword ? 12'd4 : 12'd3) + 12'(digest);
  assign total_beats = total_dwords[11:2] + 10'(total_dwords[1:0] != 2'd0);

  // more than 64 dwords of data, Length 0 meaning 1024
  assign data_too_long = with_data && (length_field == '0 || length_field > 10'd64);

  always_comb begin
    case (total_dwords[1:0])
      2'd1: last_dwen = 4'b0001;
      2'd2: last_dwen = 4'b0011;
      2'd3: last_dwen = 4'b0111;
      default: last_dwen = 4'b1111;
    endcase
  end

  // window and bus range compares
  logic [PEERS-1:0] window_hit;
  logic [PEERS-1:0] bus_hit;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      window_hit[p] = peer_enable[p] && address >= window_base[p] && address <= window_limit[p];
      bus_hit[p] = peer_enable[p] && bus_enable[p] && bus >= bus_low[p] && bus <= bus_high[p];
    end
  end

  // first stage
  logic decode_valid;
  logic [BEAT_W-1:0] decode_data;
  logic decode_sop;
  logic decode_eop;
  logic [DWEN_W-1:0] decode_dwen;
  tlp_class_e decode_class_q;
  logic [PEERS-1:0] decode_hits;
  logic decode_oversize;
  logic decode_too_long;
  logic [4:0] decode_beats;
  logic [DWEN_W-1:0] decode_last_dwen;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_t) begin
    if (in_valid) begin
      decode_data <= in_data;
      decode_sop <= in_sop;
      decode_eop <= in_eop;
      decode_dwen <= in_dwen;
      decode_class_q <= decode_class;
      decode_hits <= route_address ? window_hit : bus_hit;
      decode_oversize <= total_beats > 10'(TLP_BEATS_MAX)
                      || (decode_class == CLASS_NONPOSTED && total_beats > 10'(NP_TLP_BEATS_MAX));
      decode_too_long <= data_too_long;
      decode_beats <= total_beats > 10'(TLP_BEATS_MAX) ? 5'(TLP_BEATS_MAX) : 5'(total_beats);
      decode_last_dwen <= last_dwen;
    end
  end

  // second stage: lowest matching peer, beat count and dword enables
  logic [PEER_W-1:0] lowest_peer;
  logic lowest_found;

  always_comb begin
    lowest_peer = '0;
    lowest_found = 1'b0;
    for (int p = PEERS - 1; p >= 0; p--) begin
      if (decode_hits[p]) begin
        lowest_peer = PEER_W'(p);
        lowest_found = 1'b1;
      end
    end
  end

  // TLP tracking across beats
  logic within_tlp;
  logic [4:0] beat_count;
  logic [4:0] expected_beats;
  logic [DWEN_W-1:0] expected_dwen;
  logic tlp_bad;
  logic start;
  logic continuing;
  logic [4:0] count_now;
  logic [4:0] beats_now;
  logic [DWEN_W-1:0] dwen_now;
  logic oversize;
  logic bad_before;
  logic bad_now;

  // a beat without sop outside a TLP is discarded, and sop within_tlp a TLP is treated as a data beat
  assign start = decode_valid && decode_sop && !within_tlp;
  assign continuing = decode_valid && within_tlp;
  assign count_now = start ? 5'd1 : (beat_count == 5'd31 ? beat_count : beat_count + 5'd1);
  assign beats_now = start ? decode_beats : expected_beats;
  assign dwen_now = start ? decode_last_dwen : expected_dwen;
  assign oversize = decode_oversize || decode_too_long;
  assign bad_before = start ? oversize : tlp_bad;
  assign bad_now = bad_before
                || (!decode_eop && decode_dwen != 4'b1111)
                || count_now > beats_now
                || (decode_eop && count_now != beats_now)
                || (decode_eop && decode_dwen != dwen_now);

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      within_tlp <= 1'b0;
    end else if (start || continuing) begin
      within_tlp <= !decode_eop;
    end
  end

  always_ff @(posedge clk_t) begin
    if (start) begin
      expected_beats <= decode_beats;
      expected_dwen <= decode_last_dwen;
    end
    if (start || continuing) begin
      beat_count <= count_now;
      tlp_bad <= bad_now;
    end
  end

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= start || continuing;
    end
  end

  always_ff @(posedge clk_t) begin
    if (start || continuing) begin
      beat_data <= decode_data;
      beat_sop <= start;
      beat_eop <= decode_eop;
      beat_dwen <= decode_dwen;
      beat_malformed <= bad_now;
    end
    if (start) begin
      beat_peer <= lowest_peer;
      beat_class <= decode_class_q;
      beat_unmatched <= decode_class_q == CLASS_NONE || !lowest_found;
      beat_oversize <= oversize;
      beat_beats <= decode_beats;
      beat_last_full <= decode_last_dwen == 4'b1111;
    end
  end

  assign occupancy = 3'(in_valid) + 3'(decode_valid) + 3'(beat_valid);
  assign busy = in_valid || write_valid || decode_valid || beat_valid || control_valid || within_tlp;

endmodule
