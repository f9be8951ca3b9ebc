module teb_tx_peer_state
  import teb_pkg::*;
(
  input  logic                  clk_t,
  input  logic                  rst_t,
  input  logic                  scan_en,

  // receive events, never stalled
  input  logic                  rx_valid,
  input  logic                  rx_nak,
  input  logic [PEER_W-1:0]     rx_peer,
  input  logic [SEQ_W-1:0]      rx_ack,
  input  logic                  rx_fast,

  // sender events
  input  logic                  send_valid,
  input  logic                  send_expiry,
  input  logic [PEER_W-1:0]     send_peer,
  input  logic                  send_fast,
  input  logic [3:0]            send_index,
  output logic                  send_ready,

  // framer events
  input  logic                  frame_valid,
  input  logic                  frame_reset,
  input  logic [PEER_W-1:0]     frame_peer,
  input  logic                  frame_open,
  output logic                  frame_ready,

  // results, registered with the update
  output logic                  result_valid,
  output logic                  result_ack,
  output logic                  result_nak,
  output logic                  result_expiry,
  output logic                  result_send,
  output logic                  result_reset,
  output logic [PEER_W-1:0]     result_peer,
  output logic                  result_ok,
  output logic [SEQ_W-1:0]      result_seq,
  output logic                  result_moved,
  output logic                  result_first,
  output logic                  result_replay,
  output logic                  result_fast,
  output logic                  result_pending,
  output logic [4:0]            result_dropped,

  // copies modulo 16 for the per-cycle decisions
  output logic [PEERS*4-1:0]    head,
  output logic [PEERS*4-1:0]    closed,
  output logic [PEERS*4-1:0]    sent,

  output logic                  busy
);

  localparam int STATE_W = 4 * SEQ_W;
  localparam int RAM_ADDR_W = 6;
  localparam int RAM_DATA_W = 64;

  // event selection, receive events first
  logic take_rx;
  logic take_send;
  logic take_frame;
  logic take_any;
  logic [PEER_W-1:0] take_peer;

  assign take_rx = rx_valid;
  assign take_send = send_valid && !rx_valid;
  assign take_frame = frame_valid && !rx_valid && !send_valid;
  assign take_any = take_rx || take_send || take_frame;
  assign send_ready = !rx_valid;
  assign frame_ready = !rx_valid && !send_valid;

  always_comb begin
    if (take_rx) begin
      take_peer = rx_peer;
    end else if (take_send) begin
      take_peer = send_peer;
    end else begin
      take_peer = frame_peer;
    end
  end

  // read stage
  logic read_valid;
  logic read_ack;
  logic read_nak;
  logic read_expiry;
  logic read_send;
  logic read_close;
  logic read_reset;
  logic [PEER_W-1:0] read_peer;
  logic [SEQ_W-1:0] read_seq;
  logic read_fast;
  logic [3:0] read_index;
  logic read_open;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= take_any;
    end
  end

  always_ff @(posedge clk_t) begin
    read_ack <= take_rx && !rx_nak;
    read_nak <= take_rx && rx_nak;
    read_expiry <= take_send && send_expiry;
    read_send <= take_send && !send_expiry;
    read_close <= take_frame && !frame_reset;
    read_reset <= take_frame && frame_reset;
    read_peer <= take_peer;
    read_seq <= rx_ack;
    read_fast <= take_rx ? rx_fast : send_fast;
    read_index <= take_rx ? rx_ack[3:0] : send_index;
    read_open <= frame_open;
  end

  // macro ports
  logic ram_read_en;
  logic [RAM_ADDR_W-1:0] ram_read_addr;
  logic [RAM_DATA_W-1:0] ram_read_data;
  logic ram_write_en;
  logic [RAM_ADDR_W-1:0] ram_write_addr;
  logic [RAM_DATA_W-1:0] ram_write_data;

  logic update_valid;
  logic [PEER_W-1:0] update_peer;
  logic [STATE_W-1:0] update_state;
  logic older_valid;
  logic [PEER_W-1:0] older_peer;
  logic [STATE_W-1:0] older_state;

  // a read of the word written at the same edge is skipped and forwarded instead
  assign ram_read_addr = RAM_ADDR_W'(take_peer);
  assign ram_read_en = take_any && !(ram_write_en && ram_write_addr == ram_read_addr);
  assign ram_write_en = update_valid;
  assign ram_write_addr = RAM_ADDR_W'(update_peer);
  assign ram_write_data = RAM_DATA_W'(update_state);

  teb_sram_2p_64x64 u_state_ram (
    .clk        (clk_t),
    .scan_en    (scan_en),
    .write_en   (ram_write_en),
    .write_addr (ram_write_addr),
    .write_data (ram_write_data),
    .read_en    (ram_read_en),
    .read_addr  (ram_read_addr),
    .read_data  (ram_read_data)
  );

  // entries not written since the core reset read as zero
  logic [PEERS-1:0] written;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      written <= '0;
    end else if (update_valid) begin
      written[update_peer] <= 1'b1;
    end
  end

  // forwarding from the two updates still ahead of the macro
  logic [STATE_W-1:0] current;

  always_comb begin
    if (update_valid && update_peer == read_peer) begin
      current = update_state;
    end else if (older_valid && older_peer == read_peer) begin
      current = older_state;
    end else if (written[read_peer]) begin
      current = ram_read_data[STATE_W-1:0];
    end else begin
      current = '0;
    end
  end

  // update
  logic [SEQ_W-1:0] base;
  logic [SEQ_W-1:0] next;
  logic [SEQ_W-1:0] send;
  logic [SEQ_W-1:0] high;
  logic [3:0] span;
  logic [3:0] sent_offset;
  logic [3:0] high_offset;
  logic [SEQ_W-1:0] ack_distance;
  logic ack_inside;
  logic [3:0] ack_frames;
  logic [SEQ_W-1:0] acked_send;
  logic [SEQ_W-1:0] acked_high;
  logic [SEQ_W-1:0] replay_from;
  logic [SEQ_W-1:0] replay_high;
  logic replay_any;
  logic replay_fast;

  logic [SEQ_W-1:0] base_new;
  logic [SEQ_W-1:0] next_new;
  logic [SEQ_W-1:0] send_new;
  logic [SEQ_W-1:0] high_new;
  logic ok;
  logic moved;
  logic first;
  logic replay;
  logic fast;
  logic pending;
  logic [SEQ_W-1:0] seq;

  assign base = current[SEQ_W-1:0];
  assign next = current[2*SEQ_W-1:SEQ_W];
  assign send = current[3*SEQ_W-1:2*SEQ_W];
  assign high = current[4*SEQ_W-1:3*SEQ_W];
  assign span = next[3:0] - base[3:0];
  assign sent_offset = send[3:0] - base[3:0];
  assign high_offset = high[3:0] - base[3:0];

  // the window never spans more than 15 frames
  assign ack_distance = read_seq - base;
  assign ack_inside = ack_distance[SEQ_W-1:4] == '0 && ack_distance[3:0] <= span;
  assign ack_frames = ack_distance[3:0];
  assign acked_send = sent_offset < ack_frames ? read_seq : send;
  assign acked_high = high_offset < ack_frames ? read_seq : high;

  // replay start, after the acknowledgement of a NAK
  assign replay_from = read_nak ? read_seq : base;
  assign replay_high = read_nak ? acked_high : high;
  assign replay_any = replay_from != next;
  assign replay_fast = read_fast && replay_from[3:0] == read_index;

  always_comb begin
    base_new = base;
    next_new = next;
    send_new = send;
    high_new = high;
    ok = 1'b0;
    moved = 1'b0;
    first = 1'b0;
    replay = 1'b0;
    fast = 1'b0;
    pending = 1'b0;
    seq = send;

    if (read_ack) begin
      ok = ack_inside;
      if (ack_inside) begin
        base_new = read_seq;
        send_new = acked_send;
        high_new = acked_high;
        moved = ack_frames != '0;
      end
    end

    if (read_nak || read_expiry) begin
      ok = read_expiry || ack_inside;
      seq = replay_from;
      if (read_expiry || ack_inside) begin
        base_new = replay_from;
        high_new = replay_high;
        send_new = replay_from;
        moved = read_nak && ack_frames != '0;
        replay = replay_high != replay_from;
        if (replay_any && replay_fast) begin
          send_new = replay_from + 1'b1;
          fast = 1'b1;
          first = 1'b1;
          if (replay_high == replay_from) begin
            high_new = replay_from + 1'b1;
          end
        end else if (replay_any) begin
          pending = 1'b1;
        end
      end
    end

    if (read_send) begin
      ok = send != next;
      seq = send;
      replay = high != send;
      first = send == base;
      if (send != next) begin
        send_new = send + 1'b1;
        if (high == send) begin
          high_new = send + 1'b1;
        end
      end
    end

    if (read_close && span != 4'd15) begin
      next_new = next + 1'b1;
      ok = 1'b1;
    end

    if (read_reset) begin
      base_new = '0;
      next_new = '0;
      send_new = '0;
      high_new = '0;
      ok = 1'b1;
    end
  end

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      update_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
      older_valid <= update_valid;
    end
  end

  always_ff @(posedge clk_t) begin
    update_peer <= read_peer;
    update_state <= {high_new, send_new, next_new, base_new};
    older_peer <= update_peer;
    older_state <= update_state;
  end

  // copies modulo 16, from the registered update, so they follow the macro three cycles after an event
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      head <= '0;
      closed <= '0;
      sent <= '0;
    end else if (update_valid) begin
      for (int p = 0; p < PEERS; p++) begin
        if (update_peer == PEER_W'(p)) begin
          head[p*4 +: 4] <= update_state[3:0];
          closed[p*4 +: 4] <= update_state[SEQ_W+3:SEQ_W] - update_state[3:0];
          sent[p*4 +: 4] <= update_state[2*SEQ_W+3:2*SEQ_W] - update_state[3:0];
        end
      end
    end
  end

  // results
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_t) begin
    result_ack <= read_ack;
    result_nak <= read_nak;
    result_expiry <= read_expiry;
    result_send <= read_send;
    result_reset <= read_reset;
    result_peer <= read_peer;
    result_ok <= ok;
    result_seq <= seq;
    result_moved <= moved;
    result_first <= first;
    result_replay <= replay;
    result_fast <= fast;
    result_pending <= pending;
    result_dropped <= 5'(span) + 5'(read_open);
  end

  assign busy = read_valid || update_valid || result_valid;

endmodule
