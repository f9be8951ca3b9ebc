module teb_rx_deframer
  import teb_pkg::*;
(
  input  logic                   clk_x,
  input  logic                   clk_x_free,
  input  logic                   rst_x,
  input  logic                   gate_open_x,
  input  logic [15:0]            ethertype,
  input  logic [TS_W-1:0]        now,

  input  logic                   rxq_valid,
  input  logic [BEAT_W-1:0]      rxq_data,
  input  logic                   rxq_last,
  input  logic                   rxq_user,

  input  logic [PEERS-1:0]       peer_enable,
  input  logic [PEERS*48-1:0]    peer_mac,
  input  logic [PEERS-1:0]       peer_restarting,

  output logic                   store_valid,
  output logic                   store_start,
  output tlp_class_e             store_class,
  output logic [4:0]             store_beats,
  output logic [PEER_W-1:0]      store_peer,
  output logic [BEAT_W-1:0]      store_data,
  input  logic                   store_room,
  output logic                   frame_end,
  output logic                   frame_commit,

  output logic                   restart_valid,
  output logic [PEER_W-1:0]      restart_peer,

  output logic                   event_valid,
  output rx_event_t              event_fields,
  output logic                   rtt_valid,
  output logic [PEER_W-1:0]      rtt_peer,
  output logic [TS_W-1:0]        rtt_echo,

  input  logic [PEER_W-1:0]      hdr_peer,
  output logic [SEQ_W-1:0]       hdr_ack,
  output logic                   hdr_echo_valid,
  output logic [TS_W-1:0]        hdr_echo,

  output logic [COUNTERS-1:0]    count_inc,
  output logic                   busy
);

  localparam int HELD_W = TS_W - 1;

  // byte 0 of an address is sent first and sits in bits 47:40 of the value
  function automatic logic [47:0] wire_address(input logic [47:0] bytes);
    for (int k = 0; k < 6; k++) begin
      wire_address[8 * (5 - k) +: 8] = bytes[8 * k +: 8];
    end
  endfunction

  function automatic tlp_class_e tlp_class(input logic [2:0] fmt, input logic [4:0] kind);
    casez ({fmt, kind})
      8'b01?_00000: tlp_class = CLASS_POSTED;
      8'b0?1_10010: tlp_class = CLASS_POSTED;
      8'b00?_0000?: tlp_class = CLASS_NONPOSTED;
      8'b0?0_00010: tlp_class = CLASS_NONPOSTED;
      8'b0?0_0010?: tlp_class = CLASS_NONPOSTED;
      8'b01?_011??: tlp_class = CLASS_NONPOSTED;
      8'b0?0_0101?: tlp_class = CLASS_COMPLETION;
      default: tlp_class = CLASS_NONE;
    endcase
  endfunction

  // input beat register
  // The beat registers load every cycle. Their valid bits say what they hold.
  logic [6:0] beat_count;
  logic a_valid;
  logic [BEAT_W-1:0] a_data;
  logic a_last;
  logic a_user;
  logic [6:0] a_index;

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      a_valid <= 1'b0;
      beat_count <= '0;
    end else begin
      a_valid <= rxq_valid;
      if (rxq_valid) begin
        beat_count <= rxq_last ? 7'd0 : beat_count + 7'(beat_count != 7'h7f);
      end
    end
  end

  always_ff @(posedge clk_x) begin
    a_data <= rxq_data;
    a_last <= rxq_last;
    a_user <= rxq_user;
    a_index <= beat_count;
  end

  // Ethernet header, beat 0
  eth_header_t eth;
  logic [PEER_W-1:0] eth_peer;
  logic eth_index_ok;
  logic eth_fields_ok;
  logic eth_source_ok;
  logic [PEER_W-1:0] h0_peer;
  logic h0_ok;
  logic [3:0] h0_flags;

  assign eth = eth_header_t'(a_data);
  assign eth_peer = eth.peer_index[PEER_W-1:0];
  assign eth_index_ok = eth.peer_index < 8'(PEERS) && peer_enable[eth_peer];
  assign eth_fields_ok = {eth.ethertype[7:0], eth.ethertype[15:8]} == ethertype
                      && eth.version == FRAME_VERSION;
  assign eth_source_ok = wire_address(eth.source) == peer_mac[48 * eth_peer +: 48];

  always_ff @(posedge clk_x) begin
    if (a_valid && a_index == 7'd0) begin
      h0_peer <= eth_peer;
      h0_ok <= eth_index_ok && eth_fields_ok && eth_source_ok;
      h0_flags <= eth.flags;
    end
  end

  // local copy of the timestamp
  // now advances by one every cycle, so the copy is now - 1.
  logic [TS_W-1:0] now_before;

  always_ff @(posedge clk_x_free) begin
    now_before <= now;
  end

  // link header, beat 1
  // The echo is kept as TS + 2 - arrival, which gives the next cycle's echo
  // when now - 1 is added. Its expiry is arrival - 1, the value of now one
  // cycle before the TS has been held for 2^15 cycles.
  link_header_t link;
  logic h1_loaded;
  logic [PEER_W-1:0] h1_peer;
  logic [3:0] h1_flags;
  logic h1_eth_ok;
  logic [SEQ_W-1:0] h1_seq;
  logic [SEQ_W-1:0] h1_ack;
  logic [SEQ_W-1:0] h1_np_limit;
  logic [TS_W-1:0] h1_offset;
  logic [HELD_W-1:0] h1_expiry;
  logic [TS_W-1:0] h1_echo;
  logic h1_echo_valid;
  logic [LENGTH_W-1:0] h1_length;
  logic [COUNT_W-1:0] h1_p_count;
  logic [COUNT_W-1:0] h1_np_count;
  logic [COUNT_W-1:0] h1_cpl_count;
  logic [RESTART_W-1:0] h1_restart_number;
  logic h1_data;

  assign link = link_header_t'(a_data);
  assign h1_data = h1_flags[FLAG_DATA];

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      h1_loaded <= 1'b0;
    end else begin
      h1_loaded <= a_valid && a_index == 7'd1;
    end
  end

  always_ff @(posedge clk_x) begin
    if (a_valid && a_index == 7'd1) begin
      h1_peer <= h0_peer;
      h1_flags <= h0_flags;
      h1_eth_ok <= h0_ok;
      h1_seq <= link.seq;
      h1_ack <= link.ack;
      h1_np_limit <= link.np_limit;
      h1_offset <= link.ts - now_before + TS_W'(1);
      h1_expiry <= now_before[HELD_W-1:0];
      h1_echo <= link.echo;
      h1_echo_valid <= link.echo_valid;
      h1_length <= link.length;
      h1_p_count <= link.p_count;
      h1_np_count <= link.np_count;
      h1_cpl_count <= link.cpl_count;
      h1_restart_number <= link.restart_number;
    end
  end

  // receive state per peer
  logic [SEQ_W-1:0] expected [PEERS];
  logic [PEERS-1:0] nak_sent;
  logic [PEERS-1:0] restart_seen;
  logic [RESTART_W-1:0] restart_record [PEERS];
  logic [PEERS-1:0] state_moved;
  logic [TS_W-1:0] echo_value [PEERS];
  logic [HELD_W-1:0] echo_expiry [PEERS];
  logic [PEERS-1:0] echo_live;

  // header checks and peer lookups, one cycle after beat 1
  // The lookups wait for beat 1 to leave the input register. A frame that ends
  // just before this one has then written its verdict into the peer state.
  logic h2_loaded;
  logic [SEQ_W-1:0] h2_expected;
  logic h2_nak_sent;
  logic h2_restarting;
  logic h2_restart_new;
  logic h2_ok;
  logic h2_credit_request;
  logic counts_zero;
  logic counts_ok;
  logic credit_request;
  logic length_ok;

  // a credit request is an ACK-only frame with NP_COUNT 1
  assign counts_zero = h1_p_count == '0 && h1_np_count == '0 && h1_cpl_count == '0;
  assign counts_ok = !counts_zero
                  && 7'(h1_p_count) + 7'(h1_np_count) + 7'(h1_cpl_count) <= h1_length - 7'd2;
  assign credit_request = h1_flags == 4'd0
                       && h1_p_count == '0
                       && h1_np_count == COUNT_W'(1)
                       && h1_cpl_count == '0;
  assign length_ok = h1_data ? (h1_length >= 7'd3 && h1_length <= 7'(FRAME_BEATS_MAX) && counts_ok)
                             : (h1_length == 7'd2 && (counts_zero || credit_request));

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      h2_loaded <= 1'b0;
    end else begin
      h2_loaded <= h1_loaded;
    end
  end

  always_ff @(posedge clk_x) begin
    if (h1_loaded) begin
      h2_expected <= expected[h1_peer];
      h2_nak_sent <= nak_sent[h1_peer];
      h2_restarting <= peer_restarting[h1_peer];
      h2_restart_new <= h1_flags[FLAG_RESTART]
                     && (!restart_seen[h1_peer] || restart_record[h1_peer] != h1_restart_number);
      h2_ok <= h1_eth_ok && length_ok;
      h2_credit_request <= credit_request;
    end
  end

  // sequence class, two cycles after beat 1
  logic [SEQ_W-1:0] sequence_distance;
  logic sequence_equal;
  logic f_accept;
  logic f_ahead;
  logic f_behind;

  assign sequence_distance = h1_seq - h2_expected;
  assign sequence_equal = h1_seq == h2_expected;

  always_ff @(posedge clk_x) begin
    if (h2_loaded) begin
      f_accept <= h1_data && !h2_restarting && !h2_restart_new && sequence_equal && h2_ok;
      f_ahead <= !sequence_distance[SEQ_W-1] && !sequence_equal;
      f_behind <= sequence_distance[SEQ_W-1];
    end
  end

  // second beat register and TLP parse
  logic b_valid;
  logic [BEAT_W-1:0] b_data;
  logic b_last;
  logic b_user;
  logic [6:0] b_index;

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk_x) begin
    b_data <= a_data;
    b_last <= a_last;
    b_user <= a_user;
    b_index <= a_index;
  end

  logic [2:0] tlp_fmt;
  logic [4:0] tlp_kind;
  logic [9:0] tlp_length;
  logic tlp_digest;
  tlp_class_e tlp_new_class;
  logic [6:0] tlp_dwords;
  logic [4:0] tlp_beats;
  logic tlp_length_ok;
  logic in_payload;
  logic tlp_begins;
  logic [4:0] tlp_left;
  logic [4:0] tlp_left_next;
  tlp_class_e tlp_current;
  tlp_class_e beat_class;
  logic [COUNT_W-1:0] posted_seen;
  logic [COUNT_W-1:0] np_seen;
  logic [COUNT_W-1:0] cpl_seen;
  logic [COUNT_W-1:0] posted_seen_next;
  logic [COUNT_W-1:0] np_seen_next;
  logic [COUNT_W-1:0] cpl_seen_next;
  logic parse_error;
  logic parse_error_next;
  logic tlp_bad;
  logic count_over;
  logic overrun;

  assign tlp_fmt = b_data[31:29];
  assign tlp_kind = b_data[28:24];
  assign tlp_length = b_data[9:0];
  assign tlp_digest = b_data[15];
  assign tlp_new_class = tlp_class(tlp_fmt, tlp_kind);
  assign tlp_length_ok = !tlp_fmt[1] || (tlp_length != '0 && tlp_length <= 10'd64);
  assign tlp_dwords = (tlp_fmt[0] ? 7'd4 : 7'd3) + (tlp_fmt[1] ? tlp_length[6:0] : 7'd0) + 7'(tlp_digest);
  assign tlp_beats = 5'((tlp_dwords + 7'd3) >> 2);

  assign in_payload = b_index >= 7'd2 && b_index < h1_length;
  assign tlp_begins = in_payload && tlp_left == '0;
  assign beat_class = tlp_begins ? tlp_new_class : tlp_current;

  assign tlp_bad = tlp_new_class == CLASS_NONE
                || !tlp_length_ok
                || tlp_beats > 5'(TLP_BEATS_MAX)
                || (tlp_new_class == CLASS_NONPOSTED && tlp_beats > 5'(NP_TLP_BEATS_MAX));

  always_comb begin
    posted_seen_next = posted_seen;
    np_seen_next = np_seen;
    cpl_seen_next = cpl_seen;
    count_over = 1'b0;
    if (tlp_begins) begin
      case (tlp_new_class)
        CLASS_POSTED: begin
          posted_seen_next = posted_seen + COUNT_W'(1);
          count_over = posted_seen == h1_p_count;
        end
        CLASS_NONPOSTED: begin
          np_seen_next = np_seen + COUNT_W'(1);
          count_over = np_seen == h1_np_count;
        end
        CLASS_COMPLETION: begin
          cpl_seen_next = cpl_seen + COUNT_W'(1);
          count_over = cpl_seen == h1_cpl_count;
        end
        default: count_over = 1'b0;
      endcase
    end
  end

  always_comb begin
    if (tlp_begins) begin
      tlp_left_next = tlp_beats - 5'd1;
    end else if (in_payload) begin
      tlp_left_next = tlp_left - 5'd1;
    end else begin
      tlp_left_next = tlp_left;
    end
  end

  // the last TLP must end exactly on the last beat that LENGTH covers
  assign overrun = in_payload && b_index == h1_length - 7'd1 && tlp_left_next != '0;
  assign parse_error_next = parse_error || (tlp_begins && (tlp_bad || count_over)) || overrun;

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      tlp_left <= '0;
      tlp_current <= CLASS_NONE;
      posted_seen <= '0;
      np_seen <= '0;
      cpl_seen <= '0;
      parse_error <= 1'b0;
    end else if (b_valid) begin
      if (b_index < 7'd2) begin
        tlp_left <= '0;
        tlp_current <= CLASS_NONE;
        posted_seen <= '0;
        np_seen <= '0;
        cpl_seen <= '0;
        parse_error <= 1'b0;
      end else begin
        tlp_left <= tlp_left_next;
        tlp_current <= beat_class;
        posted_seen <= posted_seen_next;
        np_seen <= np_seen_next;
        cpl_seen <= cpl_seen_next;
        parse_error <= parse_error_next;
      end
    end
  end

  // third beat register, store and verdict
  logic c_valid;
  logic [BEAT_W-1:0] c_data;
  logic c_last;
  logic c_user;
  logic c_header;
  logic c_beats_ok;
  logic c_parse_ok;
  logic c_store;
  logic c_start;
  tlp_class_e c_class;
  logic [4:0] c_beats;

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk_x) begin
    c_data <= b_data;
    c_last <= b_last;
    c_user <= b_user;
    c_header <= b_index >= 7'd1;
    c_beats_ok <= b_index + 7'd1 >= h1_length;
    c_parse_ok <= !parse_error_next
               && posted_seen_next == h1_p_count
               && np_seen_next == h1_np_count
               && cpl_seen_next == h1_cpl_count;
    c_store <= in_payload && !parse_error_next;
    c_start <= tlp_begins;
    c_class <= beat_class;
    c_beats <= tlp_beats;
  end

  // queue space, beat by beat as the TLPs are written
  // A TLP beat that finds no room refuses the frame. Its later beats are not
  // written, and the verdict discards what was written.
  logic store_wanted;
  logic store_short;
  logic refused;
  logic refused_now;

  assign store_wanted = c_valid && c_store && f_accept && !refused;
  assign store_valid = store_wanted && store_room;
  assign store_short = store_wanted && !store_room;
  assign store_start = c_start;
  assign store_class = c_class;
  assign store_beats = c_beats;
  assign store_peer = h1_peer;
  assign store_data = c_data;
  assign refused_now = refused || store_short;

  logic verdict;
  logic good;
  logic running;
  logic data_dropped;
  logic accept;
  logic refuse;
  logic duplicate;
  logic out_of_order;
  logic send_nak;
  logic restart_flags;
  logic restart_repeated;
  logic ack_wanted;
  logic emit;
  logic record_echo;
  logic [PEERS-1:0] verdict_peer;

  assign verdict = c_valid && c_last;
  assign good = !c_user && c_header && h2_ok && c_beats_ok && (!h1_data || c_parse_ok);
  assign running = !h2_restarting;
  assign data_dropped = h1_data && (h2_restarting || h2_restart_new);
  assign accept = good && f_accept && !refused_now;
  assign refuse = good && f_accept && refused_now;
  assign duplicate = good && h1_data && !data_dropped && f_behind;
  assign out_of_order = good && h1_data && !data_dropped && f_ahead;
  assign send_nak = refuse || (out_of_order && !h2_nak_sent);
  assign restart_flags = h1_flags[FLAG_RESTART] || h1_flags[FLAG_RESTART_ACK];
  assign restart_repeated = h1_flags[FLAG_RESTART] && !h2_restart_new;
  assign ack_wanted = duplicate || (good && running && h2_credit_request);
  assign emit = good && (running || restart_flags);
  assign record_echo = verdict && good && running && !h1_flags[FLAG_RESTART];
  assign verdict_peer = PEERS'(1) << h1_peer;

  assign frame_end = verdict;
  assign frame_commit = accept;
  assign restart_valid = verdict && good && h2_restart_new;
  assign restart_peer = h1_peer;

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      refused <= 1'b0;
    end else if (verdict) begin
      refused <= 1'b0;
    end else if (store_short) begin
      refused <= 1'b1;
    end
  end

  // per-peer state updates
  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      nak_sent <= '0;
      restart_seen <= '0;
      state_moved <= '0;
      for (int p = 0; p < PEERS; p++) begin
        expected[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        if (restart_valid && verdict_peer[p]) begin
          restart_seen[p] <= 1'b1;
        end
        if (peer_restarting[p] || (restart_valid && verdict_peer[p])) begin
          expected[p] <= '0;
          nak_sent[p] <= 1'b0;
          state_moved[p] <= 1'b0;
        end else if (verdict && verdict_peer[p]) begin
          if (accept) begin
            expected[p] <= h2_expected + SEQ_W'(1);
            nak_sent[p] <= 1'b0;
          end else if (send_nak) begin
            nak_sent[p] <= 1'b1;
          end
          if (accept || send_nak) begin
            state_moved[p] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_x) begin
    for (int p = 0; p < PEERS; p++) begin
      if (restart_valid && verdict_peer[p]) begin
        restart_record[p] <= h1_restart_number;
      end
      if (record_echo && verdict_peer[p]) begin
        echo_expiry[p] <= h1_expiry;
      end
    end
  end

  // echo values and lifetime
  // Each peer's echo advances with now, so that the header lookup is a plain
  // select. An echo dies when its TS has been held for 2^15 cycles. now
  // advances by one every cycle, so each peer's echo dies at the edge where now
  // equals its expiry, which lies 2^15 - 1 cycles after the arrival. Values and
  // flags run on the free clock because the region may be stopped meanwhile. A
  // frame whose own expiry passes before its verdict records a dead echo.
  logic [TS_W-1:0] echo_start;
  logic frame_aged;
  logic frame_expires;

  assign echo_start = h1_offset + now_before;
  assign frame_expires = now[HELD_W-1:0] == h1_expiry;

  always_ff @(posedge clk_x) begin
    if (rst_x || h1_loaded) begin
      frame_aged <= 1'b0;
    end else if (frame_expires) begin
      frame_aged <= 1'b1;
    end
  end

  always_ff @(posedge clk_x_free) begin
    for (int p = 0; p < PEERS; p++) begin
      if (gate_open_x && record_echo && verdict_peer[p]) begin
        echo_value[p] <= echo_start;
      end else begin
        echo_value[p] <= echo_value[p] + TS_W'(echo_live[p]);
      end
    end
  end

  always_ff @(posedge clk_x_free) begin
    if (rst_x) begin
      echo_live <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        if (peer_restarting[p] || (gate_open_x && restart_valid && verdict_peer[p])) begin
          echo_live[p] <= 1'b0;
        end else if (gate_open_x && record_echo && verdict_peer[p]) begin
          echo_live[p] <= !frame_aged && !frame_expires;
        end else if (now[HELD_W-1:0] == echo_expiry[p]) begin
          echo_live[p] <= 1'b0;
        end
      end
    end
  end

  // header lookup for the transmit side
  logic [PEERS-1:0] echo_usable;

  assign echo_usable = echo_live & ~peer_restarting;
  assign hdr_ack = peer_restarting[hdr_peer] ? '0 : expected[hdr_peer];
  assign hdr_echo = echo_value[hdr_peer];
  assign hdr_echo_valid = echo_usable[hdr_peer];

  // event, round trip sample and counters
  logic counted_accepted;
  logic counted_bad_fcs;
  logic counted_duplicate;
  logic counted_out_of_order;
  logic counted_refused;
  logic counted_bad_header;
  logic counted_dropped;

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      rtt_valid <= 1'b0;
      counted_accepted <= 1'b0;
      counted_bad_fcs <= 1'b0;
      counted_duplicate <= 1'b0;
      counted_out_of_order <= 1'b0;
      counted_refused <= 1'b0;
      counted_bad_header <= 1'b0;
      counted_dropped <= 1'b0;
    end else begin
      rtt_valid <= verdict && good && running && !restart_repeated && h1_echo_valid;
      counted_accepted <= verdict && accept;
      counted_bad_fcs <= verdict && c_user;
      counted_duplicate <= verdict && duplicate;
      counted_out_of_order <= verdict && out_of_order;
      counted_refused <= verdict && refuse;
      counted_bad_header <= verdict && !c_user && !good;
      counted_dropped <= verdict && good && data_dropped;
    end
  end

  always_comb begin
    count_inc = '0;
    count_inc[CNT_RX_ACCEPTED] = counted_accepted;
    count_inc[CNT_RX_BAD_FCS] = counted_bad_fcs;
    count_inc[CNT_RX_DUPLICATE] = counted_duplicate;
    count_inc[CNT_RX_OUT_OF_ORDER] = counted_out_of_order;
    count_inc[CNT_RX_REFUSED] = counted_refused;
    count_inc[CNT_RX_BAD_HEADER] = counted_bad_header;
    count_inc[CNT_INFLIGHT_DROPPED] = counted_dropped;
  end

  always_ff @(posedge clk_x) begin
    rtt_peer <= h1_peer;
    rtt_echo <= h1_echo;
  end

  // frame event, registered in the receive path together with egress requests
  // A repeated restart frame may carry an old ACK and NP_LIMIT, so it only asks
  // for another answer. duplicate asks the transmit side to make the ACK pending.
  assign event_valid = verdict && emit;
  assign event_fields.peer = h1_peer;
  assign event_fields.data_accepted = accept;
  assign event_fields.duplicate = ack_wanted;
  assign event_fields.send_nak = send_nak;
  assign event_fields.ack_valid = running && !restart_repeated;
  assign event_fields.nak = running && h1_flags[FLAG_NAK];
  assign event_fields.ack = h1_ack;
  assign event_fields.np_limit = h1_np_limit;
  assign event_fields.restart = h1_flags[FLAG_RESTART];
  assign event_fields.restart_new = h2_restart_new;
  assign event_fields.restart_ack = h1_flags[FLAG_RESTART_ACK];
  assign event_fields.restart_number = h1_restart_number;

  assign busy = a_valid
             || b_valid
             || c_valid
             || beat_count != '0
             || h1_loaded
             || h2_loaded
             || rtt_valid
             || count_inc != '0
             || |(peer_restarting & state_moved);

endmodule
