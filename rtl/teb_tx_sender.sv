module teb_tx_sender
  import teb_pkg::*;
(
  input  logic                   clk_t,
  input  logic                   clk_t_free,
  input  logic                   rst_t,
  input  logic                   rst_cfg,
  input  logic                   gate_open_t,
  input  config_t                cfg,
  input  logic [TS_W-1:0]        now,

  // pacer
  output logic [PEERS-1:0]       peer_ready,
  output logic [PEERS-1:0]       peer_unacked,
  input  logic [PEERS-1:0]       peer_due,
  output logic [PEERS-1:0]       close_ahead,
  input  logic                   grant_valid,
  input  logic [PEER_W-1:0]      grant_peer,
  output logic                   grant_ready,
  output logic                   sent_valid,
  output logic [PEER_W-1:0]      sent_peer,
  output logic [LENGTH_W-1:0]    sent_beats,
  output logic                   progress_valid,
  output logic [PEER_W-1:0]      progress_peer,
  input  logic                   expiry_valid,
  input  logic [PEER_W-1:0]      expiry_peer,
  output logic                   pace_reset_valid,
  output logic [PEER_W-1:0]      pace_reset_peer,

  // receive side
  input  logic                   rx_event_valid,
  input  rx_event_t              rx_event,
  output logic [PEER_W-1:0]      hdr_peer,
  input  logic [SEQ_W-1:0]       hdr_ack,
  input  logic [SEQ_W-1:0]       hdr_np_limit,
  input  logic                   hdr_echo_valid,
  input  logic [TS_W-1:0]        hdr_echo,

  // peer table
  input  logic [PEERS-1:0]       peer_enable,
  input  logic [PEERS*48-1:0]    peer_mac,
  input  logic [PEERS*6-1:0]     peer_remote_index,
  input  logic                   control_valid,
  input  logic [PEER_W-1:0]      control_peer,
  input  logic                   control_restart,
  input  logic                   control_disable,

  output logic [PEERS-1:0]       peer_restarting,
  output logic [PEERS-1:0]       peer_down,
  output logic [RESTART_W-1:0]   restart_number,

  // peer state events and results
  output logic                   state_rx_valid,
  output logic                   state_rx_nak,
  output logic [PEER_W-1:0]      state_rx_peer,
  output logic [SEQ_W-1:0]       state_rx_ack,
  output logic                   state_rx_fast,
  output logic                   state_send_valid,
  output logic                   state_send_expiry,
  output logic [PEER_W-1:0]      state_send_peer,
  output logic                   state_send_fast,
  output logic [3:0]             state_send_index,
  input  logic                   state_send_ready,
  input  logic                   result_valid,
  input  logic                   result_ack,
  input  logic                   result_nak,
  input  logic                   result_expiry,
  input  logic                   result_send,
  input  logic                   result_reset,
  input  logic [PEER_W-1:0]      result_peer,
  input  logic                   result_ok,
  input  logic [SEQ_W-1:0]       result_seq,
  input  logic                   result_moved,
  input  logic                   result_first,
  input  logic                   result_replay,
  input  logic                   result_fast,
  input  logic                   result_pending,
  input  logic [4:0]             result_dropped,
  input  logic [PEERS*4-1:0]     head,
  input  logic [PEERS*4-1:0]     closed,
  input  logic [PEERS*4-1:0]     sent,

  // framer
  input  logic [PEERS-1:0]       open_frame,
  input  logic [PEERS-1:0]       credit_blocked,
  output logic                   close_valid,
  output logic [PEER_W-1:0]      close_peer,
  input  logic                   close_done,
  input  logic                   close_made,
  output logic                   drop_valid,
  output logic [PEER_W-1:0]      drop_peer,
  input  logic                   drop_done,
  output logic                   limit_valid,
  output logic [PEER_W-1:0]      limit_peer,
  output logic [SEQ_W-1:0]       limit_value,
  output logic [PEERS-1:0]       peer_hold,
  output logic [PEERS-1:0]       peer_busy,
  output logic                   ring_read_valid,
  output logic [PEER_W-1:0]      ring_read_peer,
  output logic [3:0]             ring_read_index,
  input  logic [POOL_ADDR_W-1:0] ring_read_addr,
  input  logic [DESCRIPTOR_W-1:0] ring_read_descriptor,
  output logic                   link_read_valid,
  output logic [PAGE_W-1:0]      link_read_page,
  input  logic [PAGE_W-1:0]      link_read_next,

  // pool reads
  output logic                   pool_read_valid,
  output logic [POOL_ADDR_W-1:0] pool_read_addr,
  output logic [1:0]             pool_read_tag,
  input  logic                   pool_beat_valid,
  input  logic [BEAT_W-1:0]      pool_beat_data,
  input  logic [1:0]             pool_beat_tag,

  // TX crossing
  output logic                   txq_valid,
  input  logic                   txq_ready,
  output logic [BEAT_W-1:0]      txq_data,
  output logic [KEEP_W-1:0]      txq_keep,
  output logic                   txq_last,

  output logic                   count_sent,
  output logic                   count_replayed,
  output logic                   count_ack_ignored,
  output logic                   count_inflight_dropped,
  output logic                   busy
);

  localparam int DATA_DEPTH = 4;
  localparam int DATA_COUNT_W = 3;
  localparam int BUFFER_DEPTH = 8;
  localparam int BUFFER_PTR_W = 3;

  localparam logic [1:0] CONTROL_RESTART = 2'd0;
  localparam logic [1:0] CONTROL_ANSWER = 2'd1;
  localparam logic [1:0] CONTROL_NAK = 2'd2;
  localparam logic [1:0] CONTROL_ACK = 2'd3;

  function automatic logic [PEER_W-1:0] lowest_index(input logic [PEERS-1:0] bits);
    logic [PEER_W-1:0] index;
    index = '0;
    for (int p = PEERS - 1; p >= 0; p--) begin
      if (bits[p]) begin
        index = PEER_W'(p);
      end
    end
    return index;
  endfunction

  function automatic logic [47:0] byte_reverse(input logic [47:0] value);
    logic [47:0] reversed;
    for (int b = 0; b < 6; b++) begin
      reversed[b*8 +: 8] = value[(5-b)*8 +: 8];
    end
    return reversed;
  endfunction

  function automatic logic [DWEN_W-1:0] dwords_enable(input logic [LAST_DWORDS_W-1:0] dwords);
    case (dwords)
      2'd0: return 4'b0001;
      2'd1: return 4'b0011;
      2'd2: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [KEEP_W-1:0] dword_keep(input logic [DWEN_W-1:0] dwen);
    logic [KEEP_W-1:0] keep;
    for (int d = 0; d < 4; d++) begin
      keep[d*4 +: 4] = {4{dwen[d]}};
    end
    return keep;
  endfunction

  // a descriptor of a slot that a cancelled replay looked up is kept within a frame
  function automatic logic [6:0] descriptor_beats_of(input logic [6:0] beats);
    if (beats == '0) begin
      return 7'd1;
    end else if (beats > 7'(FRAME_TLP_BEATS_MAX)) begin
      return 7'(FRAME_TLP_BEATS_MAX);
    end
    return beats;
  endfunction

  // event capture on the free clock
  logic rx_capture_valid;
  rx_event_t rx_capture;
  logic rx_capture_match;
  logic expiry_capture_valid;
  logic [PEER_W-1:0] expiry_capture_peer;
  logic grant_capture_valid;
  logic [PEER_W-1:0] grant_capture_peer;

  always_ff @(posedge clk_t_free) begin
    if (rst_t) begin
      rx_capture_valid <= 1'b0;
      expiry_capture_valid <= 1'b0;
      grant_capture_valid <= 1'b0;
    end else begin
      rx_capture_valid <= rx_event_valid;
      expiry_capture_valid <= expiry_valid;
      grant_capture_valid <= grant_valid && grant_ready;
    end
  end

  always_ff @(posedge clk_t_free) begin
    if (rx_event_valid) begin
      rx_capture <= rx_event;
    end
    if (expiry_valid) begin
      expiry_capture_peer <= expiry_peer;
    end
    if (grant_valid && grant_ready) begin
      grant_capture_peer <= grant_peer;
    end
  end

  // Restart number: it survives a reset of either domain alone, as the peer table does, and a core reset
  // that meets a cfg reset clears it and leaves it at 0.
  logic reset_last;
  logic reset_end;
  logic reset_joint;
  logic software_restart;
  logic [RESTART_W-1:0] restart_next;

  always_ff @(posedge clk_t_free) begin
    reset_last <= rst_t;
    if (rst_t && rst_cfg) begin
      reset_joint <= 1'b1;
    end else if (!rst_t) begin
      reset_joint <= 1'b0;
    end
  end

  assign reset_end = reset_last && !rst_t;
  assign restart_next = restart_number + RESTART_W'(reset_end && !reset_joint) + RESTART_W'(software_restart && gate_open_t);

  always_ff @(posedge clk_t_free) begin
    if (rst_t && rst_cfg) begin
      restart_number <= '0;
    end else begin
      restart_number <= restart_next;
    end
  end

  // Each handshake keeps the number that it began with, because RESTART_NUMBER moves on at the restart of
  // any other peer. The answer is matched at capture, and a handshake that begins in that cycle matches
  // nothing, since its number has not been sent yet.
  logic [PEERS-1:0] handshake_start;
  logic [RESTART_W-1:0] handshake_number [PEERS];

  always_ff @(posedge clk_t) begin
    for (int p = 0; p < PEERS; p++) begin
      if (handshake_start[p]) begin
        handshake_number[p] <= restart_next;
      end
    end
  end

  always_ff @(posedge clk_t_free) begin
    rx_capture_match <= rx_event.restart_number == handshake_number[rx_event.peer] && !handshake_start[rx_event.peer];
  end

  // per-peer state
  logic [PEERS-1:0] restarting;
  logic [PEERS-1:0] down;
  logic [PEERS-1:0] block;
  logic [PEERS-1:0] drop_request;
  logic [PEERS-1:0] answer_pending;
  logic [PEERS-1:0] ack_pending;
  logic [PEERS-1:0] nak_pending;
  logic [PEERS-1:0] replay_pending;
  logic [PEERS-1:0] expiry_pending;
  logic [PEERS-1:0] timer_due;
  logic [PEERS-1:0] zero_report;
  logic [RESTART_W-1:0] answer_number [PEERS];
  logic [TS_W-1:0] deadline [PEERS];
  logic [3:0] expiry_count [PEERS];

  assign peer_restarting = restarting;
  assign peer_down = down;
  assign peer_hold = drop_request | block;

  // receive event
  rx_event_t rx;
  logic [PEER_W-1:0] rx_peer;
  logic rx_usable;
  logic rx_running;
  logic rx_restart_match;

  assign rx = rx_capture;
  assign rx_peer = rx.peer;
  assign rx_usable = rx_capture_valid && peer_enable[rx_peer] && !down[rx_peer];
  assign rx_running = rx_usable && rx.ack_valid && !rx.restart_new && !restarting[rx_peer]
                   && !block[rx_peer] && !drop_request[rx_peer];
  assign rx_restart_match = rx_capture_match;

  // an event that makes the ACK pending need not carry a header of its own
  logic ack_request_now;

  assign ack_request_now = rx_usable && (rx.data_accepted || rx.duplicate) && !rx.restart_new && !restarting[rx_peer]
                        && !block[rx_peer] && !drop_request[rx_peer];

  // a restarting side takes ACK and NP_LIMIT only from the matching restart answer
  logic rx_answer;

  assign rx_answer = rx_usable && rx.restart_ack && restarting[rx_peer] && rx_restart_match
                  && !block[rx_peer] && !drop_request[rx_peer];

  // expiry event
  logic [PEER_W-1:0] expiry_peer_now;
  logic expiry_usable;
  logic [3:0] expiry_count_next;
  logic expiry_down;

  assign expiry_peer_now = expiry_capture_peer;
  assign expiry_usable = expiry_capture_valid && peer_enable[expiry_peer_now] && !down[expiry_peer_now]
                      && !restarting[expiry_peer_now] && !block[expiry_peer_now] && !drop_request[expiry_peer_now];
  assign expiry_count_next = expiry_count[expiry_peer_now] + 1'b1;
  assign expiry_down = expiry_usable && cfg.down_limit != '0 && expiry_count_next >= cfg.down_limit;

  // the fast replay needs an idle issuer and no next data frame
  logic issue_active;
  logic [PEER_W-1:0] issue_peer;
  logic next_valid;
  logic fast_room;

  assign fast_room = !issue_active && !next_valid;

  // port A carries the acknowledgement of every running receive event
  logic rx_fast;

  assign rx_fast = rx_running && rx.nak && fast_room;
  assign state_rx_valid = rx_running || rx_answer;
  assign state_rx_nak = rx.nak && rx_running;
  assign state_rx_peer = rx_peer;
  assign state_rx_ack = rx.ack;
  assign state_rx_fast = rx_fast;

  // port B: expiries, then replays still pending, then grants
  logic expiry_now;
  logic expiry_fast;
  logic expiry_pick_valid;
  logic [PEER_W-1:0] expiry_pick_peer;
  logic replay_pick_valid;
  logic [PEER_W-1:0] replay_pick_peer;
  logic expiry_pick_now;
  logic replay_pick_now;
  logic grant_send_now;
  logic [2:0] send_flight_valid;
  logic [PEER_W-1:0] send_flight_peer [3];
  logic [DATA_COUNT_W-1:0] data_count;
  logic data_any;
  logic grant_room;
  logic replay_room;
  logic [PEER_W-1:0] grant_active_peer;
  logic grant_send_wanted;
  logic grant_replay_wait;

  assign expiry_now = expiry_usable && !expiry_down;
  assign expiry_fast = expiry_now && !rx_fast && fast_room && !rx_running && !(rx_capture_valid && rx.nak);

  // A send takes a data queue place from its issue on. The last place is kept for the first frame of a
  // replay, so that it can always enter ahead of the grants.
  assign replay_room = 32'(data_count) + 32'(send_flight_valid[0]) + 32'(send_flight_valid[1]) < DATA_DEPTH;
  assign grant_room = 32'(data_count) + 32'(send_flight_valid[0]) + 32'(send_flight_valid[1]) < DATA_DEPTH - 1;

  always_comb begin
    expiry_pick_now = 1'b0;
    replay_pick_now = 1'b0;
    grant_send_now = 1'b0;
    state_send_valid = 1'b0;
    state_send_expiry = 1'b0;
    state_send_peer = expiry_peer_now;
    state_send_fast = 1'b0;
    state_send_index = head[expiry_peer_now*4 +: 4];
    if (expiry_now) begin
      state_send_valid = 1'b1;
      state_send_expiry = 1'b1;
      state_send_fast = expiry_fast;
    end else if (expiry_pick_valid && expiry_pending[expiry_pick_peer]) begin
      expiry_pick_now = 1'b1;
      state_send_valid = 1'b1;
      state_send_expiry = 1'b1;
      state_send_peer = expiry_pick_peer;
    end else if (replay_pick_valid && replay_pending[replay_pick_peer] && replay_room) begin
      replay_pick_now = 1'b1;
      state_send_valid = 1'b1;
      state_send_peer = replay_pick_peer;
    end else if (grant_send_wanted && grant_room && !grant_replay_wait) begin
      grant_send_now = 1'b1;
      state_send_valid = 1'b1;
      state_send_peer = grant_active_peer;
    end
  end

  logic send_taken;
  logic expiry_taken;

  assign send_taken = state_send_valid && state_send_ready && !state_send_expiry;
  assign expiry_taken = expiry_now && state_send_ready;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      expiry_pick_valid <= 1'b0;
      replay_pick_valid <= 1'b0;
    end else begin
      expiry_pick_valid <= expiry_pending != '0;
      replay_pick_valid <= replay_pending != '0;
    end
  end

  always_ff @(posedge clk_t) begin
    expiry_pick_peer <= lowest_index(expiry_pending);
    replay_pick_peer <= lowest_index(replay_pending);
  end

  // sends in flight through the peer-state pipeline, with the grant flag of each; the result comes after
  // two cycles and the copies after three
  logic [1:0] send_flight_grant;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      send_flight_valid <= '0;
      send_flight_grant <= '0;
    end else begin
      send_flight_valid <= {send_flight_valid[1:0], send_taken};
      send_flight_grant <= {send_flight_grant[0], send_taken && grant_send_now};
    end
  end

  always_ff @(posedge clk_t) begin
    send_flight_peer[0] <= state_send_peer;
    send_flight_peer[1] <= send_flight_peer[0];
    send_flight_peer[2] <= send_flight_peer[1];
  end

  // NAKs and expiries on their way to a result
  logic [1:0] rewind_flight_valid;
  logic [PEER_W-1:0] rewind_flight_peer [2];

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      rewind_flight_valid <= '0;
    end else begin
      rewind_flight_valid <= {rewind_flight_valid[0],
                              (state_rx_valid && state_rx_nak) || (state_send_valid && state_send_expiry && state_send_ready)};
    end
  end

  always_ff @(posedge clk_t) begin
    rewind_flight_peer[0] <= state_rx_valid ? state_rx_peer : state_send_peer;
    rewind_flight_peer[1] <= rewind_flight_peer[0];
  end

  // grant handling
  typedef enum logic [1:0] {
    GRANT_IDLE,
    GRANT_DECIDE,
    GRANT_CLOSE,
    GRANT_SEND
  } grant_state_e;

  grant_state_e grant_state;
  logic [PEER_W-1:0] grant_p;
  logic grant_usable;
  logic grant_unsent;
  logic grant_flight;
  logic grant_closable;
  logic grant_drop;
  logic grant_retried;
  logic [2:0] grant_settle;

  assign grant_p = grant_active_peer;
  assign grant_usable = peer_enable[grant_p] && !restarting[grant_p] && !down[grant_p] && !peer_hold[grant_p];
  assign grant_unsent = closed[grant_p*4 +: 4] != sent[grant_p*4 +: 4];
  assign grant_flight = (send_flight_valid[0] && send_flight_peer[0] == grant_p)
                     || (send_flight_valid[1] && send_flight_peer[1] == grant_p)
                     || (send_flight_valid[2] && send_flight_peer[2] == grant_p);
  assign grant_closable = open_frame[grant_p] && closed[grant_p*4 +: 4] != 4'd15;
  assign grant_send_wanted = grant_state == GRANT_SEND
                          || (grant_state == GRANT_DECIDE && grant_usable && !grant_flight && grant_unsent)
                          || (grant_state == GRANT_CLOSE && close_done && close_made);
  // A send that the peer state takes after a NAK or an expiry gets the replay's first sequence number. A
  // grant of that peer therefore waits until the replay's own send is taken, or its frame would leave
  // behind the replay's second one.
  assign grant_replay_wait = replay_pending[grant_p]
                          || (rewind_flight_valid[0] && rewind_flight_peer[0] == grant_p)
                          || (rewind_flight_valid[1] && rewind_flight_peer[1] == grant_p);
  assign grant_drop = (grant_state == GRANT_DECIDE && !grant_flight && grant_settle == '0
                       && (!grant_usable || (!grant_unsent && !grant_closable)))
                   || (grant_state == GRANT_CLOSE && close_done && !close_made && grant_retried);

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      grant_state <= GRANT_IDLE;
      close_valid <= 1'b0;
      grant_retried <= 1'b0;
      grant_settle <= '0;
    end else begin
      case (grant_state)
        GRANT_IDLE: begin
          grant_retried <= 1'b0;
          grant_settle <= 3'd4;
          if (grant_capture_valid) begin
            grant_state <= GRANT_DECIDE;
          end
        end
        GRANT_DECIDE: begin
          if (grant_settle != '0) begin
            grant_settle <= grant_settle - 1'b1;
          end
          if (grant_send_now && state_send_ready) begin
            grant_state <= GRANT_IDLE;
          end else if (grant_drop) begin
            grant_state <= GRANT_IDLE;
          end else if (grant_usable && !grant_flight && !grant_unsent && grant_closable) begin
            grant_state <= GRANT_CLOSE;
            close_valid <= 1'b1;
          end
        end
        // A grant that finds no frame may have met the framer's own close of a due peer's frame, which the
        // copies show up to four cycles later, so it is dropped only after those cycles, and a close that
        // finds no frame is decided once more.
        GRANT_CLOSE: begin
          if (close_done) begin
            close_valid <= 1'b0;
            if (close_made) begin
              grant_state <= !(grant_send_now && state_send_ready) ? GRANT_SEND : GRANT_IDLE;
            end else if (!grant_retried) begin
              grant_state <= GRANT_DECIDE;
              grant_retried <= 1'b1;
              grant_settle <= 3'd4;
            end else begin
              grant_state <= GRANT_IDLE;
            end
          end
        end
        default: begin
          if (grant_send_now && state_send_ready) begin
            grant_state <= GRANT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_t) begin
    if (grant_capture_valid && grant_state == GRANT_IDLE) begin
      grant_active_peer <= grant_capture_peer;
    end
  end

  assign close_peer = grant_active_peer;

  // a grant is offered only while its send has a data queue place
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      grant_ready <= 1'b0;
    end else begin
      grant_ready <= !(grant_valid && grant_ready)
                  && !grant_capture_valid
                  && (grant_state == GRANT_IDLE || (grant_state == GRANT_DECIDE && grant_drop))
                  && grant_room;
    end
  end

  // Data jobs from sends. The first frame of a replay enters behind the replays already queued and ahead of
  // every grant. The head stays queued while it is the next frame, until its first header beat leaves.
  // A NAK or an expiry that moves a peer's send pointer back withdraws the peer's queued jobs, which then
  // leave as discarded heads, because their frames are sent again by the replay in sequence. A restart, a
  // disable or a peer going down withdraws them too, so that the peer's drop never waits for them.
  logic [PEER_W-1:0] data_peer [DATA_DEPTH];
  logic [SEQ_W-1:0] data_seq [DATA_DEPTH];
  logic [DATA_DEPTH-1:0] data_replay;
  logic [DATA_DEPTH-1:0] data_granted;
  logic [DATA_DEPTH-1:0] data_withdrawn;
  logic rewind_result;
  logic data_push;
  logic data_pop;
  logic data_head_keep;
  logic result_granted;
  logic [DATA_COUNT_W-1:0] kept_count;
  logic [PEER_W-1:0] kept_peer [DATA_DEPTH];
  logic [SEQ_W-1:0] kept_seq [DATA_DEPTH];
  logic [DATA_DEPTH-1:0] kept_replay;
  logic [DATA_DEPTH-1:0] kept_granted;
  logic [DATA_DEPTH-1:0] kept_withdrawn;
  logic [DATA_COUNT_W-1:0] insert_place;

  assign result_granted = send_flight_grant[1];
  assign data_push = result_valid && result_send && result_ok
                  && peer_enable[result_peer] && !peer_hold[result_peer];
  assign rewind_result = result_valid && (result_nak || result_expiry) && result_ok;

  // the ring port's owner is chosen from registers, so the queue keeps its own flag of not being empty
  logic [DATA_COUNT_W-1:0] data_count_next;

  assign data_count_next = data_count + DATA_COUNT_W'(data_push) - DATA_COUNT_W'(data_pop);

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      data_count <= '0;
      data_any <= 1'b0;
    end else begin
      data_count <= data_count_next;
      data_any <= data_count_next != '0;
    end
  end

  // entries after the pop, and the place of the new one
  always_comb begin
    for (int d = 0; d < DATA_DEPTH; d++) begin
      if (data_pop && d < DATA_DEPTH - 1) begin
        kept_peer[d] = data_peer[d+1];
        kept_seq[d] = data_seq[d+1];
        kept_replay[d] = data_replay[d+1];
        kept_granted[d] = data_granted[d+1];
        kept_withdrawn[d] = data_withdrawn[d+1];
      end else begin
        kept_peer[d] = data_peer[d];
        kept_seq[d] = data_seq[d];
        kept_replay[d] = data_replay[d];
        kept_granted[d] = data_granted[d];
        kept_withdrawn[d] = data_withdrawn[d];
      end
      if (rewind_result && kept_peer[d] == result_peer) begin
        kept_withdrawn[d] = 1'b1;
      end
      // the pacer's reset arms a dropped peer again, so a dropped entry no longer reports its grant
      if (peer_hold[kept_peer[d]]) begin
        kept_withdrawn[d] = 1'b1;
        kept_granted[d] = 1'b0;
      end
    end
    kept_count = data_count - DATA_COUNT_W'(data_pop);
    insert_place = kept_count;
    if (!result_granted) begin
      for (int d = DATA_DEPTH - 1; d >= 0; d--) begin
        if (DATA_COUNT_W'(d) < kept_count && kept_granted[d]) begin
          insert_place = DATA_COUNT_W'(d);
        end
      end
    end
  end

  always_ff @(posedge clk_t) begin
    for (int d = 0; d < DATA_DEPTH; d++) begin
      if (data_push && insert_place == DATA_COUNT_W'(d)) begin
        data_peer[d] <= result_peer;
        data_seq[d] <= result_seq;
        data_replay[d] <= result_replay;
        data_granted[d] <= result_granted;
        data_withdrawn[d] <= 1'b0;
      end else if (data_push && insert_place < DATA_COUNT_W'(d)) begin
        data_peer[d] <= kept_peer[d > 0 ? d - 1 : 0];
        data_seq[d] <= kept_seq[d > 0 ? d - 1 : 0];
        data_replay[d] <= kept_replay[d > 0 ? d - 1 : 0];
        data_granted[d] <= kept_granted[d > 0 ? d - 1 : 0];
        data_withdrawn[d] <= kept_withdrawn[d > 0 ? d - 1 : 0];
      end else begin
        data_peer[d] <= kept_peer[d];
        data_seq[d] <= kept_seq[d];
        data_replay[d] <= kept_replay[d];
        data_granted[d] <= kept_granted[d];
        data_withdrawn[d] <= kept_withdrawn[d];
      end
    end
  end

  assign data_head_keep = peer_enable[data_peer[0]] && !peer_hold[data_peer[0]] && !data_withdrawn[0];

  // Credit requests: a peer whose oldest parked TLP waits for credit counts quarter-RETX_TIMEOUT ticks, and
  // asks after five of them, so the first request goes out between 1 and 1.25 RETX_TIMEOUT and the next
  // ones every RETX_TIMEOUT.
  logic [14:0] tick_count;
  logic tick;
  logic [2:0] credit_age [PEERS];
  logic [PEERS-1:0] credit_pending;

  assign tick = tick_count >= 15'(cfg.retx_timeout[14:2]);

  always_ff @(posedge clk_t) begin
    if (rst_t || tick) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  always_ff @(posedge clk_t) begin
    for (int p = 0; p < PEERS; p++) begin
      if (rst_t || !credit_blocked[p] || restarting[p] || down[p]) begin
        credit_age[p] <= '0;
      end else if (tick && credit_age[p] == 3'd4) begin
        credit_age[p] <= 3'd1;
      end else if (tick) begin
        credit_age[p] <= credit_age[p] + 1'b1;
      end
    end
  end

  // control frame candidate, chosen again every cycle until its first header beat leaves
  logic [PEERS-1:0] restart_request;
  logic [PEERS-1:0] answer_request;
  logic [PEERS-1:0] nak_request;
  logic [PEERS-1:0] ack_request;
  logic [PEERS-1:0] ack_passed;
  logic [PEERS-1:0] ack_urgent;
  logic candidate_valid;
  logic [1:0] candidate_kind;
  logic candidate_urgent;
  logic [PEER_W-1:0] candidate_peer;
  logic candidate_taken;
  logic data_header;

  always_comb begin
    restart_request = restarting & timer_due & peer_enable;
    answer_request = answer_pending & peer_enable;
    nak_request = nak_pending & peer_enable & ~restarting & ~down;
    ack_request = ((ack_pending & timer_due) | credit_pending) & peer_enable & ~restarting & ~down;
    ack_urgent = ack_request & ack_passed;
  end

  // A due ACK-only frame or credit request that a data frame has passed goes ahead of the next data frame,
  // so that a line full of grants delays it by one data frame at most.
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      ack_passed <= '0;
    end else begin
      ack_passed <= ack_request & (ack_passed | {PEERS{data_header}});
    end
  end

  always_ff @(posedge clk_t) begin
    if (rst_t || candidate_taken) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= (restart_request | answer_request | nak_request | ack_request) != '0;
    end
  end

  always_ff @(posedge clk_t) begin
    if ((restart_request | answer_request) != '0) begin
      candidate_peer <= lowest_index(restart_request | answer_request);
      candidate_kind <= answer_request[lowest_index(restart_request | answer_request)] ? CONTROL_ANSWER : CONTROL_RESTART;
    end else if (nak_request != '0) begin
      candidate_peer <= lowest_index(nak_request);
      candidate_kind <= CONTROL_NAK;
    end else if (ack_urgent != '0) begin
      candidate_peer <= lowest_index(ack_urgent);
      candidate_kind <= CONTROL_ACK;
    end else begin
      candidate_peer <= lowest_index(ack_request);
      candidate_kind <= CONTROL_ACK;
    end
    candidate_urgent <= (restart_request | answer_request | nak_request) == '0 && ack_urgent != '0;
  end

  // next data frame, the queue head or a fast replay, with the descriptor and tag of its pool reads
  logic [PEER_W-1:0] next_peer;
  logic [SEQ_W-1:0] next_seq;
  logic next_first;
  logic next_replay;
  logic next_queued;
  logic next_spec;
  logic [DESCRIPTOR_W-1:0] next_descriptor;
  logic [1:0] next_tag;
  logic [3:0] next_beats;
  logic next_yield;
  logic next_yield_now;
  logic next_sent;
  logic next_cancel;
  logic head_issued;

  // start of the next data frame's reads
  logic start_fast;
  logic start_data;
  logic discard_data;
  logic [PEER_W-1:0] start_peer;
  logic [3:0] start_index;
  logic start_issue;

  assign start_fast = rx_fast || (expiry_fast && expiry_taken);
  assign head_issued = next_valid && next_queued;
  assign discard_data = data_any && !head_issued && !data_head_keep;

  // The ring lookup address is chosen from registers only: a captured NAK or expiry claims it, and a data
  // job waits that cycle even when the replay does not start.
  logic ring_claim_rx;
  logic ring_claim_expiry;

  assign ring_claim_rx = rx_capture_valid && rx.nak;
  assign ring_claim_expiry = expiry_capture_valid;
  // A head does not start in the cycle of a replay's send result, which may put that replay ahead of it, nor
  // in that of a NAK or expiry result, which may withdraw it.
  logic replay_result;

  assign replay_result = (result_valid && result_send && !result_granted) || rewind_result;
  assign start_data = data_any && data_head_keep && !next_valid && !issue_active && !replay_result
                   && !ring_claim_rx && !ring_claim_expiry;
  assign data_pop = (next_sent && next_queued) || discard_data;
  assign start_issue = start_fast || start_data;

  always_comb begin
    if (ring_claim_rx) begin
      start_peer = rx_peer;
      start_index = rx.ack[3:0];
    end else if (ring_claim_expiry) begin
      start_peer = expiry_peer_now;
      start_index = head[expiry_peer_now*4 +: 4];
    end else begin
      start_peer = data_peer[0];
      start_index = data_seq[0][3:0];
    end
  end

  // the page walker may use the ring port whenever the sender cannot start a job from it
  assign ring_read_valid = ring_claim_rx || ring_claim_expiry || (data_any && !next_valid && !issue_active);
  assign ring_read_peer = start_peer;
  assign ring_read_index = start_index;

  // the fast replay's own result comes back two cycles after its event
  logic [1:0] spec_flight;
  logic spec_result;
  logic spec_cancel;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      spec_flight <= '0;
    end else begin
      spec_flight <= {spec_flight[0], start_fast};
    end
  end

  assign spec_result = result_valid && spec_flight[1];
  assign spec_cancel = spec_result && !result_fast;

  // A grant's frame that is next but has not started yields to the first frame of a replay that enters the
  // queue ahead of it. Its reads stop and its beats are taken back, and it is read again when its turn comes.
  // A next frame of a peer whose NAK or expiry result comes in, or whose peer is held for a drop, yields too,
  // unless it is the fast replay still waiting for its own result. It is withdrawn, or dropped if it was not
  // queued.
  logic next_withdraw;

  assign next_withdraw = next_valid && !next_spec && ((rewind_result && next_peer == result_peer) || peer_hold[next_peer]);
  assign next_yield_now = ((data_push && !result_granted && head_issued && !next_first) || next_withdraw)
                       && !next_sent && !next_yield;
  assign next_cancel = spec_cancel || next_yield;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      next_valid <= 1'b0;
      next_yield <= 1'b0;
    end else begin
      next_yield <= next_yield_now;
      if (start_issue) begin
        next_valid <= 1'b1;
      end else if (next_sent || next_cancel) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_t) begin
    if (start_issue) begin
      next_peer <= start_peer;
      next_seq <= data_seq[0];
      next_first <= start_fast || !data_granted[0];
      next_replay <= start_data && data_replay[0];
      next_queued <= start_data;
      next_spec <= start_fast;
      next_descriptor <= ring_read_descriptor;
      next_tag <= issue_tag + 1'b1;
    end else if (spec_result) begin
      next_spec <= 1'b0;
      next_seq <= result_seq;
      next_replay <= result_replay;
    end
  end

  // pool read issue, following the chain one beat a cycle
  logic [1:0] issue_tag;
  logic issue_first_pending;
  logic [6:0] issue_count;
  logic [6:0] issue_total;
  logic issue_stop;
  logic [3:0] credits;
  logic credit_return;
  logic [1:0] credit_returns;
  logic issue_now;
  logic issue_cancel;
  logic [6:0] descriptor_beats;

  // the link port is held for the issuer while its address sits on the last beat of a page
  assign link_read_valid = issue_active && pool_read_addr[2:0] == 3'd7;
  assign link_read_page = pool_read_addr[POOL_ADDR_W-1:3];
  assign issue_stop = issue_count >= issue_total;
  assign issue_cancel = next_cancel && issue_active;
  assign issue_now = issue_active && !issue_stop && !issue_cancel && credits != '0 && !start_issue;

  // TLP beats of the frame, kept within a frame
  assign descriptor_beats = descriptor_beats_of(ring_read_descriptor[6:0]);

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      issue_active <= 1'b0;
      issue_tag <= '0;
      pool_read_valid <= 1'b0;
      issue_first_pending <= 1'b0;
    end else begin
      if (start_issue) begin
        issue_active <= 1'b1;
        issue_tag <= issue_tag + 1'b1;
        pool_read_valid <= credits != '0;
        issue_first_pending <= credits == '0;
      end else if (issue_active && (issue_stop || issue_cancel)) begin
        issue_active <= 1'b0;
        pool_read_valid <= 1'b0;
      end else if (issue_now) begin
        pool_read_valid <= 1'b1;
        issue_first_pending <= 1'b0;
      end else begin
        pool_read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_t) begin
    if (start_issue) begin
      issue_peer <= start_peer;
      pool_read_addr <= ring_read_addr;
      pool_read_tag <= issue_tag + 1'b1;
      issue_count <= 7'(credits != '0);
      issue_total <= descriptor_beats;
    end else if (issue_now) begin
      if (!issue_first_pending) begin
        pool_read_addr <= pool_read_addr[2:0] == 3'd7 ? {link_read_next, 3'd0} : pool_read_addr + 1'b1;
      end
      issue_count <= issue_count + 1'b1;
    end
  end

  // A pool read reaches the buffer 4 cycles after its register. Reads of a cancelled next frame are marked
  // on their way, since a short frame may have issued all of them before the cancel.
  logic [3:0] read_age_valid;
  logic [1:0] read_age_tag [4];
  logic [3:0] read_age_drop;
  logic beat_due;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      read_age_valid <= '0;
      read_age_drop <= '0;
    end else begin
      read_age_valid <= {read_age_valid[2:0], pool_read_valid};
      read_age_drop[0] <= pool_read_valid && next_cancel && pool_read_tag == next_tag;
      for (int a = 1; a < 4; a++) begin
        read_age_drop[a] <= read_age_valid[a-1] && (read_age_drop[a-1] || (next_cancel && read_age_tag[a-1] == next_tag));
      end
    end
  end

  always_ff @(posedge clk_t) begin
    read_age_tag[0] <= pool_read_tag;
    for (int a = 1; a < 4; a++) begin
      read_age_tag[a] <= read_age_tag[a-1];
    end
  end

  beat_in_step: assert property (@(posedge clk_t) disable iff (rst_t) pool_beat_valid == read_age_valid[3]);

  // the header's two beats may leave while the frame's first read is 2 cycles old
  assign beat_due = read_age_valid[1] && read_age_tag[1] == next_tag;

  logic beat_keep;
  logic beat_drop;

  assign beat_drop = pool_beat_valid && (read_age_drop[3] || (next_cancel && pool_beat_tag == next_tag));
  assign beat_keep = pool_beat_valid && !beat_drop;

  // beat buffer between the pool and the output, with credits for every read in flight
  logic [BEAT_W-1:0] buffer_data [BUFFER_DEPTH];
  logic [BUFFER_PTR_W-1:0] buffer_write_ptr;
  logic [BUFFER_PTR_W-1:0] buffer_read_ptr;
  logic [BUFFER_PTR_W:0] buffer_count;
  logic buffer_pop;
  logic buffer_head_valid;
  logic [BEAT_W-1:0] buffer_head;
  logic issued;

  logic buffer_empty;
  logic buffer_bypass;
  logic buffer_write;
  logic [3:0] taken_back;

  // an empty buffer passes the arriving beat straight to the output
  assign issued = (start_issue && credits != '0) || issue_now;
  assign buffer_head_valid = !buffer_empty || beat_keep;
  assign buffer_head = buffer_empty ? pool_beat_data : buffer_data[buffer_read_ptr];
  assign buffer_bypass = buffer_empty && buffer_pop;
  assign buffer_write = beat_keep && !buffer_bypass;
  assign credit_return = buffer_pop;
  assign credit_returns = 2'(credit_return) + 2'(beat_drop);

  // the beats of a cancelled next frame are the last ones written
  assign taken_back = next_cancel ? next_beats : 4'd0;

  always_ff @(posedge clk_t) begin
    if (start_issue || next_cancel) begin
      next_beats <= '0;
    end else if (buffer_write && pool_beat_tag == next_tag) begin
      next_beats <= next_beats + 1'b1;
    end
  end

  // the empty flag selects 128 bits of the bypass, so it is a register of its own
  logic [BUFFER_PTR_W:0] buffer_count_next;

  assign buffer_count_next = buffer_count + (BUFFER_PTR_W + 1)'(buffer_write) - (BUFFER_PTR_W + 1)'(buffer_pop && !buffer_bypass)
                           - (BUFFER_PTR_W + 1)'(taken_back);

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr <= '0;
      buffer_count <= '0;
      buffer_empty <= 1'b1;
      credits <= 4'(BUFFER_DEPTH);
    end else begin
      buffer_empty <= buffer_count_next == '0;
      buffer_write_ptr <= buffer_write_ptr + BUFFER_PTR_W'(buffer_write) - BUFFER_PTR_W'(taken_back);
      if (buffer_pop && !buffer_bypass) begin
        buffer_read_ptr <= buffer_read_ptr + 1'b1;
      end
      buffer_count <= buffer_count_next;
      credits <= credits - 4'(issued) + 4'(credit_returns) + taken_back;
    end
  end

  always_ff @(posedge clk_t) begin
    if (buffer_write) begin
      buffer_data[buffer_write_ptr] <= pool_beat_data;
    end
  end

  // Next frame: the first frame of a replay, then restart, answer and NAK frames and the ACK-only frames that a
  // data frame has passed, then data frames, then other ACK-only frames. The choice is registered for the
  // header, and the lookup follows the unregistered one.
  logic data_waiting;
  logic data_first_waiting;
  logic control_first;
  logic select_data_now;
  logic select_data;

  assign data_waiting = next_valid || data_any;
  assign data_first_waiting = next_valid ? next_first : !data_granted[0] && !data_withdrawn[0];
  assign control_first = candidate_valid && (candidate_kind != CONTROL_ACK || candidate_urgent);
  assign select_data_now = data_waiting && (data_first_waiting || !control_first);

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      select_data <= 1'b0;
    end else begin
      select_data <= select_data_now;
    end
  end

  // header lookups, two cycles ahead of the header
  logic [PEER_W-1:0] lookup_target;
  logic lookup_loaded;
  logic [PEER_W-1:0] lookup_peer;
  logic [47:0] lookup_mac;
  logic [5:0] lookup_index;
  logic [SEQ_W-1:0] lookup_ack;
  logic [SEQ_W-1:0] lookup_np_limit;
  logic lookup_echo_valid;
  logic [TS_W-1:0] lookup_echo;

  typedef enum logic [1:0] {
    PHASE_HEADER0,
    PHASE_HEADER1,
    PHASE_BODY,
    PHASE_PAD
  } phase_e;

  phase_e phase;
  logic [PEER_W-1:0] frame_peer;

  // the lookup stays on the frame until its second header beat has left, whatever the crossing stalls
  always_comb begin
    if (phase == PHASE_HEADER1) begin
      lookup_target = frame_peer;
    end else if (!select_data_now) begin
      lookup_target = candidate_peer;
    end else if (next_valid) begin
      lookup_target = next_peer;
    end else begin
      lookup_target = data_peer[0];
    end
  end

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      lookup_loaded <= 1'b0;
    end else begin
      lookup_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk_t) begin
    hdr_peer <= lookup_target;
    lookup_peer <= hdr_peer;
    lookup_mac <= peer_mac[hdr_peer*48 +: 48];
    lookup_index <= peer_remote_index[hdr_peer*6 +: 6];
    lookup_ack <= hdr_ack;
    lookup_np_limit <= hdr_np_limit;
    lookup_echo_valid <= hdr_echo_valid;
    lookup_echo <= hdr_echo;
  end

  // output stage
  logic [6:0] frame_beats;
  logic [COUNT_W-1:0] frame_posted;
  logic [COUNT_W-1:0] frame_nonposted;
  logic [COUNT_W-1:0] frame_completion;
  logic [DWEN_W-1:0] frame_last_dwen;
  logic frame_data;
  logic frame_replay;
  logic frame_credit;
  logic [SEQ_W-1:0] frame_seq;
  logic [RESTART_W-1:0] frame_number;
  logic [6:0] body_count;
  logic out_free;
  logic [PEER_W-1:0] head_peer;
  logic head_ready;
  logic head_go;
  logic [3:0] head_flags;
  logic beat_ok;
  logic emit;
  logic [BEAT_W-1:0] emit_data;
  logic [KEEP_W-1:0] emit_keep;
  logic emit_last;
  logic job_done;
  logic header0;
  logic header1;
  eth_header_t header0_fields;
  link_header_t header1_fields;

  // a restart frame whose wait has ended is not sent
  assign out_free = !txq_valid || txq_ready;
  assign head_peer = select_data ? next_peer : candidate_peer;
  assign head_ready = lookup_loaded && lookup_peer == head_peer && hdr_peer == head_peer;
  assign beat_ok = buffer_head_valid;
  assign head_go = select_data ? next_valid && !next_spec && !next_yield && (beat_ok || beat_due)
                               : candidate_valid && (candidate_kind != CONTROL_RESTART || restarting[candidate_peer]);

  always_comb begin
    if (select_data) begin
      head_flags = 4'b1000;
    end else begin
      case (candidate_kind)
        CONTROL_RESTART: head_flags = 4'b0010;
        CONTROL_ANSWER: head_flags = 4'b0100;
        CONTROL_NAK: head_flags = 4'b0001;
        default: head_flags = 4'b0000;
      endcase
    end
  end

  always_comb begin
    header0_fields.peer_index = {2'b00, lookup_index};
    header0_fields.version = FRAME_VERSION;
    header0_fields.flags = head_flags;
    header0_fields.ethertype = {cfg.ethertype[7:0], cfg.ethertype[15:8]};
    header0_fields.source = byte_reverse(cfg.local_mac);
    header0_fields.destination = byte_reverse(lookup_mac);

    header1_fields.zero = '0;
    header1_fields.restart_number = frame_number;
    header1_fields.cpl_count = frame_data ? frame_completion : '0;
    header1_fields.np_count = frame_data ? frame_nonposted : COUNT_W'(frame_credit);
    header1_fields.p_count = frame_data ? frame_posted : '0;
    header1_fields.length = frame_data ? frame_beats + 7'd2 : 7'd2;
    header1_fields.echo_valid = lookup_echo_valid;
    header1_fields.echo = lookup_echo;
    header1_fields.ts = now;
    header1_fields.np_limit = lookup_np_limit;
    header1_fields.ack = lookup_ack;
    header1_fields.seq = frame_data ? frame_seq : '0;
  end

  always_comb begin
    emit = 1'b0;
    emit_data = '0;
    emit_keep = '1;
    emit_last = 1'b0;
    job_done = 1'b0;
    header0 = 1'b0;
    header1 = 1'b0;
    buffer_pop = 1'b0;
    if (out_free) begin
      case (phase)
        PHASE_HEADER0: begin
          if (head_ready && head_go) begin
            emit = 1'b1;
            emit_data = header0_fields;
            header0 = 1'b1;
          end
        end
        PHASE_HEADER1: begin
          if (lookup_peer == frame_peer) begin
            emit = 1'b1;
            emit_data = header1_fields;
            header1 = 1'b1;
          end
        end
        PHASE_BODY: begin
          if (beat_ok) begin
            emit = 1'b1;
            emit_data = buffer_head;
            buffer_pop = 1'b1;
            if (body_count + 1'b1 == frame_beats && frame_beats != 7'd1) begin
              emit_last = 1'b1;
              job_done = 1'b1;
              emit_keep = dword_keep(frame_last_dwen);
              if (frame_beats == 7'd2) begin
                emit_keep = emit_keep | 16'h0fff;
              end
            end
          end
        end
        default: begin
          emit = 1'b1;
          emit_last = body_count != '0 || frame_data;
          emit_keep = emit_last ? 16'h0fff : 16'hffff;
          job_done = emit_last;
        end
      endcase
    end
  end

  assign next_sent = header0 && select_data;

  next_is_head: assert property (@(posedge clk_t) disable iff (rst_t)
                                 next_sent && next_queued |-> data_peer[0] == next_peer && data_seq[0] == next_seq);
  next_not_withdrawn: assert property (@(posedge clk_t) disable iff (rst_t)
                                       next_sent && next_queued |-> !data_withdrawn[0]);
  assign candidate_taken = header0 && !select_data;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      phase <= PHASE_HEADER0;
      txq_valid <= 1'b0;
    end else begin
      if (out_free) begin
        txq_valid <= emit;
      end
      if (emit) begin
        case (phase)
          PHASE_HEADER0: phase <= PHASE_HEADER1;
          PHASE_HEADER1: phase <= (frame_data && frame_beats != '0) ? PHASE_BODY : PHASE_PAD;
          PHASE_BODY: begin
            if (job_done) begin
              phase <= PHASE_HEADER0;
            end else if (body_count + 1'b1 == frame_beats) begin
              phase <= PHASE_PAD;
            end
          end
          default: begin
            if (job_done) begin
              phase <= PHASE_HEADER0;
            end
          end
        endcase
      end
    end
  end

  // the frame's fields follow the head until its first header beat leaves
  always_ff @(posedge clk_t) begin
    if (phase == PHASE_HEADER0) begin
      frame_data <= select_data;
      frame_peer <= head_peer;
      frame_replay <= next_replay;
      frame_seq <= next_seq;
      frame_credit <= !select_data && candidate_kind == CONTROL_ACK && credit_pending[candidate_peer];
      if (select_data) begin
        frame_number <= restart_number;
      end else begin
        case (candidate_kind)
          CONTROL_RESTART: frame_number <= handshake_number[candidate_peer];
          CONTROL_ANSWER: frame_number <= answer_number[candidate_peer];
          default: frame_number <= restart_number;
        endcase
      end
      frame_beats <= descriptor_beats_of(next_descriptor[6:0]);
      frame_posted <= next_descriptor[11:7];
      frame_nonposted <= next_descriptor[16:12];
      frame_completion <= next_descriptor[21:17];
      frame_last_dwen <= dwords_enable(next_descriptor[23:22]);
    end
  end

  always_ff @(posedge clk_t) begin
    if (out_free && emit) begin
      txq_data <= emit_data;
      txq_keep <= emit_keep;
      txq_last <= emit_last;
    end
    if (emit && phase == PHASE_HEADER1) begin
      body_count <= '0;
    end else if (emit && (phase == PHASE_BODY || phase == PHASE_PAD)) begin
      body_count <= body_count + 1'b1;
    end
  end


  // reports to the pacer
  logic [PEER_W-1:0] zero_peer;

  assign data_header = header1 && frame_data;
  assign zero_peer = lowest_index(zero_report);

  // A withdrawn frame has moved the peer state's highest sent sequence without leaving, so a replay is also
  // judged against the sequence after the highest one that left. Both lie within a window of 16 frames,
  // so 5 bits tell behind from ahead.
  logic [4:0] line_high [PEERS];
  logic [4:0] line_ahead;
  logic line_behind;

  assign line_ahead = 5'(frame_seq) - line_high[frame_peer];
  assign line_behind = line_ahead[4];

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      for (int p = 0; p < PEERS; p++) begin
        line_high[p] <= '0;
      end
    end else begin
      if (data_header && !line_behind) begin
        line_high[frame_peer] <= 5'(frame_seq) + 5'd1;
      end
      if (result_valid && result_reset) begin
        line_high[result_peer] <= '0;
      end
    end
  end

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      sent_valid <= 1'b0;
      count_sent <= 1'b0;
      count_replayed <= 1'b0;
    end else begin
      sent_valid <= data_header || zero_report != '0;
      count_sent <= data_header;
      count_replayed <= data_header && frame_replay && line_behind;
    end
  end

  always_ff @(posedge clk_t) begin
    if (data_header) begin
      sent_peer <= frame_peer;
      sent_beats <= frame_beats + 7'd2 < 7'(FRAME_BEATS_MIN) ? 7'(FRAME_BEATS_MIN) : frame_beats + 7'd2;
    end else begin
      sent_peer <= zero_peer;
      sent_beats <= '0;
    end
  end

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      progress_valid <= 1'b0;
      pace_reset_valid <= 1'b0;
      count_ack_ignored <= 1'b0;
    end else begin
      progress_valid <= result_valid && (result_moved || result_first) && (result_ok || result_expiry);
      pace_reset_valid <= result_valid && result_reset;
      count_ack_ignored <= result_valid && (result_ack || result_nak) && !result_ok;
    end
  end

  always_ff @(posedge clk_t) begin
    progress_peer <= result_peer;
    pace_reset_peer <= result_peer;
  end

  // frames dropped by a restart, a disable or a peer going down, one count a cycle
  logic [5:0] dropped_pending;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      dropped_pending <= '0;
      count_inflight_dropped <= 1'b0;
    end else begin
      dropped_pending <= dropped_pending
                       + ((result_valid && result_reset) ? 6'(result_dropped) : 6'd0)
                       - 6'(dropped_pending != '0);
      count_inflight_dropped <= dropped_pending != '0;
    end
  end

  // peer drops, one at a time
  typedef enum logic [1:0] {
    DROP_IDLE,
    DROP_WAIT,
    DROP_FRAMER,
    DROP_RESET
  } drop_state_e;

  drop_state_e drop_state;
  logic [PEER_W-1:0] drop_current;
  logic drop_jobs_clear;
  logic drop_start;

  // withdrawn jobs never leave, so the drop waits only for the others and for the next frame's yield
  always_comb begin
    drop_jobs_clear = !(issue_active && issue_peer == drop_current) && !(next_valid && next_peer == drop_current);
    for (int d = 0; d < DATA_DEPTH; d++) begin
      if (32'(data_count) > d && data_peer[d] == drop_current && !data_withdrawn[d]) begin
        drop_jobs_clear = 1'b0;
      end
    end
  end

  assign drop_start = drop_state == DROP_IDLE && drop_request != '0;
  assign drop_valid = drop_state == DROP_FRAMER;
  assign drop_peer = drop_current;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      drop_state <= DROP_IDLE;
    end else begin
      case (drop_state)
        DROP_IDLE: begin
          if (drop_start) begin
            drop_state <= DROP_WAIT;
          end
        end
        DROP_WAIT: begin
          if (drop_jobs_clear) begin
            drop_state <= DROP_FRAMER;
          end
        end
        DROP_FRAMER: begin
          if (drop_done) begin
            drop_state <= DROP_RESET;
          end
        end
        default: begin
          if (result_valid && result_reset && result_peer == drop_current) begin
            drop_state <= DROP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_t) begin
    if (drop_start) begin
      drop_current <= lowest_index(drop_request);
    end
  end

  // pages still read for these peers
  always_comb begin
    peer_busy = '0;
    if (issue_active) begin
      peer_busy[issue_peer] = 1'b1;
    end
    for (int d = 0; d < DATA_DEPTH; d++) begin
      if (32'(data_count) > d && !data_withdrawn[d]) begin
        peer_busy[data_peer[d]] = 1'b1;
      end
    end
  end

  // software restart
  logic control_start;

  assign control_start = control_valid && control_restart;
  assign software_restart = control_start;

  // the first cycle after a core reset starts the handshake with every enabled peer
  logic reset_seen;
  logic reset_restart;

  always_ff @(posedge clk_t) begin
    reset_seen <= rst_t;
  end

  assign reset_restart = reset_seen && !rst_t;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      handshake_start[p] = (reset_restart && peer_enable[p]) || (control_start && control_peer == PEER_W'(p));
    end
  end

  // per-peer updates
  logic [PEERS-1:0] timer_reached;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      timer_reached[p] = now == deadline[p];
    end
  end

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      restarting <= '0;
      down <= '0;
      block <= '0;
      drop_request <= '0;
      answer_pending <= '0;
      ack_pending <= '0;
      nak_pending <= '0;
      replay_pending <= '0;
      expiry_pending <= '0;
      timer_due <= '0;
      zero_report <= '0;
      credit_pending <= '0;
      for (int p = 0; p < PEERS; p++) begin
        expiry_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        // timers
        if ((ack_pending[p] || restarting[p]) && timer_reached[p]) begin
          timer_due[p] <= 1'b1;
        end

        // receive events
        if (rx_capture_valid && rx_peer == PEER_W'(p) && peer_enable[p]) begin
          if (rx.restart_ack && restarting[p] && rx_restart_match) begin
            restarting[p] <= 1'b0;
            timer_due[p] <= 1'b0;
          end
          if (rx.restart && !down[p]) begin
            answer_pending[p] <= 1'b1;
          end
          // a side waiting for its own answer is fresh already and drops nothing
          if (rx.restart_new && !down[p] && !restarting[p]) begin
            drop_request[p] <= 1'b1;
            ack_pending[p] <= 1'b0;
            nak_pending[p] <= 1'b0;
            replay_pending[p] <= 1'b0;
            expiry_pending[p] <= 1'b0;
            expiry_count[p] <= '0;
          end
        end
        if (ack_request_now && rx_peer == PEER_W'(p) && !ack_pending[p]) begin
          ack_pending[p] <= 1'b1;
          timer_due[p] <= cfg.ack_delay == '0;
        end
        if (rx_running && rx_peer == PEER_W'(p) && rx.send_nak) begin
          nak_pending[p] <= 1'b1;
        end

        // expiries
        if (expiry_usable && expiry_peer_now == PEER_W'(p)) begin
          if (expiry_down) begin
            down[p] <= 1'b1;
            drop_request[p] <= 1'b1;
            ack_pending[p] <= 1'b0;
            nak_pending[p] <= 1'b0;
            replay_pending[p] <= 1'b0;
            expiry_pending[p] <= 1'b0;
            timer_due[p] <= 1'b0;
          end else begin
            expiry_count[p] <= expiry_count_next;
            if (!expiry_taken) begin
              expiry_pending[p] <= 1'b1;
            end
          end
        end
        if (expiry_pick_now && state_send_ready && expiry_pick_peer == PEER_W'(p)) begin
          expiry_pending[p] <= 1'b0;
        end
        if (replay_pick_now && state_send_ready && replay_pick_peer == PEER_W'(p)) begin
          replay_pending[p] <= 1'b0;
        end

        // peer-state results
        if (result_valid && result_peer == PEER_W'(p)) begin
          if ((result_ack || result_nak) && result_moved) begin
            expiry_count[p] <= '0;
          end
          if ((result_nak || result_expiry) && result_pending && !peer_hold[p]) begin
            replay_pending[p] <= 1'b1;
          end
          if (result_send && result_granted && !data_push) begin
            zero_report[p] <= 1'b1;
          end
          if (result_reset && drop_state == DROP_RESET && drop_current == PEER_W'(p)) begin
            block[p] <= 1'b0;
          end
        end

        // control frames taken
        if (candidate_taken && candidate_peer == PEER_W'(p)) begin
          case (candidate_kind)
            CONTROL_ANSWER: answer_pending[p] <= 1'b0;
            CONTROL_NAK: nak_pending[p] <= 1'b0;
            CONTROL_RESTART: timer_due[p] <= cfg.ack_delay == '0;
            default: begin
              ack_pending[p] <= 1'b0;
              timer_due[p] <= 1'b0;
              credit_pending[p] <= 1'b0;
            end
          endcase
        end

        if (credit_blocked[p] && !restarting[p] && !down[p] && tick && credit_age[p] == 3'd4) begin
          credit_pending[p] <= 1'b1;
        end
        if (!credit_blocked[p] || restarting[p] || down[p]) begin
          credit_pending[p] <= 1'b0;
        end

        // a data frame carries the acknowledgement
        if (data_header && frame_peer == PEER_W'(p) && !restarting[p]) begin
          ack_pending[p] <= 1'b0;
          timer_due[p] <= 1'b0;
        end

        // grants that send nothing still report, so the pacer arms the peer again
        if (grant_drop && grant_active_peer == PEER_W'(p)) begin
          zero_report[p] <= 1'b1;
        end
        if (discard_data && data_granted[0] && data_peer[0] == PEER_W'(p)) begin
          zero_report[p] <= 1'b1;
        end
        if (!data_header && zero_report != '0 && zero_peer == PEER_W'(p)) begin
          zero_report[p] <= 1'b0;
        end

        // drops
        if (drop_start && lowest_index(drop_request) == PEER_W'(p)) begin
          block[p] <= 1'b1;
          drop_request[p] <= 1'b0;
        end

        if (reset_restart && peer_enable[p]) begin
          restarting[p] <= 1'b1;
          timer_due[p] <= 1'b1;
        end

        // software control
        if (control_valid && control_peer == PEER_W'(p)) begin
          if (control_restart) begin
            restarting[p] <= 1'b1;
            down[p] <= 1'b0;
            drop_request[p] <= 1'b1;
            timer_due[p] <= 1'b1;
            ack_pending[p] <= 1'b0;
            nak_pending[p] <= 1'b0;
            replay_pending[p] <= 1'b0;
            expiry_pending[p] <= 1'b0;
            expiry_count[p] <= '0;
          end
          if (control_disable) begin
            restarting[p] <= 1'b0;
            drop_request[p] <= 1'b1;
            answer_pending[p] <= 1'b0;
            ack_pending[p] <= 1'b0;
            nak_pending[p] <= 1'b0;
            replay_pending[p] <= 1'b0;
            expiry_pending[p] <= 1'b0;
            timer_due[p] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_t) begin
    for (int p = 0; p < PEERS; p++) begin
      if (rx_capture_valid && rx_peer == PEER_W'(p) && rx.restart) begin
        answer_number[p] <= rx.restart_number;
      end
      // A handshake's first restart frame is due at once, so its deadline is never compared before it is
      // loaded here, and an unwritten deadline does not reach the timers.
      if (handshake_start[p]) begin
        deadline[p] <= now + cfg.ack_delay;
      end
      if (ack_request_now && rx_peer == PEER_W'(p) && !ack_pending[p]) begin
        deadline[p] <= now + cfg.ack_delay;
      end
      if (candidate_taken && candidate_peer == PEER_W'(p) && candidate_kind == CONTROL_RESTART) begin
        deadline[p] <= now + cfg.ack_delay;
      end
    end
  end

  // credit limit toward the framer
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      limit_valid <= 1'b0;
    end else begin
      limit_valid <= rx_running || rx_answer;
    end
  end

  always_ff @(posedge clk_t) begin
    limit_peer <= rx_peer;
    limit_value <= rx.np_limit;
  end

  // pacer view
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      peer_ready <= '0;
      peer_unacked <= '0;
      close_ahead <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        peer_ready[p] <= peer_enable[p] && !restarting[p] && !down[p] && !peer_hold[p]
                      && (closed[p*4 +: 4] != sent[p*4 +: 4] || (open_frame[p] && closed[p*4 +: 4] != 4'd15));
        peer_unacked[p] <= sent[p*4 +: 4] != '0;
        close_ahead[p] <= peer_due[p] && peer_enable[p] && !restarting[p] && !down[p] && !peer_hold[p]
                       && open_frame[p] && closed[p*4 +: 4] == sent[p*4 +: 4];
      end
    end
  end

  assign busy = rx_capture_valid
             || expiry_capture_valid
             || grant_capture_valid
             || restarting != '0
             || block != '0
             || drop_request != '0
             || answer_pending != '0
             || ack_pending != '0
             || nak_pending != '0
             || replay_pending != '0
             || expiry_pending != '0
             || zero_report != '0
             || grant_state != GRANT_IDLE
             || send_flight_valid != '0
             || data_count != '0
             || next_valid
             || next_yield
             || phase != PHASE_HEADER0
             || issue_active
             || pool_read_valid
             || credits != 4'(BUFFER_DEPTH)
             || txq_valid
             || sent_valid
             || progress_valid
             || pace_reset_valid
             || limit_valid
             || dropped_pending != '0
             || count_sent
             || count_replayed
             || count_ack_ignored
             || count_inflight_dropped
             || drop_state != DROP_IDLE;

endmodule
