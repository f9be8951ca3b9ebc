module tx_path_tb;
  import teb_pkg::*;

  localparam int TEST_PEERS = PEERS;
  localparam logic [47:0] LOCAL_MAC = 48'h02_aa_bb_cc_dd_ee;

  typedef struct {
    logic [BEAT_W-1:0] data;
    logic sop;
    logic eop;
    logic [DWEN_W-1:0] dwen;
  } input_beat_t;

  typedef struct {
    int due;
    rx_event_t event_fields;
  } scheduled_event_t;

  logic clk = 1'b0;
  int cycle = 0;
  string test_name;
  int seed;
  int errors = 0;
  int active_peers = 4;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design under test
  logic rst_t = 1'b1;
  logic rst_cfg = 1'b1;
  config_t cfg;
  logic [TS_W-1:0] now = '0;
  logic tlp_in_valid = 1'b0;
  logic tlp_in_ready;
  logic [BEAT_W-1:0] tlp_in_data = '0;
  logic tlp_in_sop = 1'b0;
  logic tlp_in_eop = 1'b0;
  logic [DWEN_W-1:0] tlp_in_dwen = '0;
  logic tlp_in_np_credit;
  logic tbl_wr_en = 1'b0;
  logic [PEER_W-1:0] tbl_peer = '0;
  logic [2:0] tbl_field = '0;
  logic [31:0] tbl_wdata = '0;
  logic [31:0] tbl_rdata;
  logic [PEERS-1:0] peer_ready;
  logic [PEERS-1:0] peer_unacked;
  logic [PEERS-1:0] pacer_due;
  logic grant_valid;
  logic [PEER_W-1:0] grant_peer;
  logic model_grant_valid = 1'b0;
  logic [PEER_W-1:0] model_grant_peer = '0;
  logic grant_ready;
  logic sent_valid;
  logic [PEER_W-1:0] sent_peer;
  logic [LENGTH_W-1:0] sent_beats;
  logic progress_valid;
  logic [PEER_W-1:0] progress_peer;
  logic expiry_valid = 1'b0;
  logic [PEER_W-1:0] expiry_peer = '0;
  logic pace_reset_valid;
  logic [PEER_W-1:0] pace_reset_peer;
  logic rx_event_valid = 1'b0;
  rx_event_t rx_event;
  logic [PEER_W-1:0] hdr_peer;
  logic [SEQ_W-1:0] hdr_ack;
  logic [SEQ_W-1:0] hdr_np_limit;
  logic hdr_echo_valid;
  logic [TS_W-1:0] hdr_echo;
  logic [PEERS-1:0] peer_enable;
  logic [PEERS*48-1:0] peer_mac;
  logic [PEERS-1:0] peer_restarting;
  logic [PEERS-1:0] peer_down;
  logic [RESTART_W-1:0] restart_number;
  logic txq_valid;
  logic txq_ready;
  logic [BEAT_W-1:0] txq_data;
  logic [KEEP_W-1:0] txq_keep;
  logic txq_last;
  logic [COUNTERS-1:0] count_inc;
  logic busy_t;
  logic busy_r;

  // regional clock gates: the enable follows the work a cycle ahead and is held 8 cycles after it
  logic gating = 1'b0;
  logic work_t;
  logic work_r;
  logic enable_t = 1'b1;
  logic enable_r = 1'b1;
  int hold_t = 0;
  int hold_r = 0;
  logic latch_t = 1'b1;
  logic latch_r = 1'b1;
  logic clk_t;
  logic clk_r;
  int stopped_cycles = 0;

  assign work_t = busy_t || tlp_in_valid || tbl_wr_en || grant_valid || expiry_valid || rx_event_valid;
  assign work_r = busy_r || work_t;

  always @(posedge clk) begin
    enable_t <= !gating || rst_t || work_t || hold_t != 0;
    enable_r <= !gating || rst_t || work_r || hold_r != 0;
    hold_t <= work_t ? 8 : (hold_t != 0 ? hold_t - 1 : 0);
    hold_r <= work_r ? 8 : (hold_r != 0 ? hold_r - 1 : 0);
    stopped_cycles <= enable_t ? 0 : stopped_cycles + 1;
  end

  always @(negedge clk) begin
    latch_t <= enable_t;
    latch_r <= enable_r;
  end

  assign clk_t = clk && latch_t;
  assign clk_r = clk && latch_r;

  teb_tx_path dut (
    .clk_t            (clk_t),
    .clk_t_free       (clk),
    .clk_r            (clk_r),
    .clk_r_free       (clk),
    .rst_t            (rst_t),
    .rst_r            (rst_t),
    .rst_cfg          (rst_cfg),
    .gate_open_t      (enable_t),
    .gate_open_r      (enable_r),
    .scan_en          (1'b0),
    .cfg              (cfg),
    .now              (now),
    .tlp_in_valid     (tlp_in_valid),
    .tlp_in_ready     (tlp_in_ready),
    .tlp_in_data      (tlp_in_data),
    .tlp_in_sop       (tlp_in_sop),
    .tlp_in_eop       (tlp_in_eop),
    .tlp_in_dwen      (tlp_in_dwen),
    .tlp_in_np_credit (tlp_in_np_credit),
    .tbl_wr_en        (tbl_wr_en),
    .tbl_peer         (tbl_peer),
    .tbl_field        (tbl_field),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata),
    .peer_ready       (peer_ready),
    .peer_unacked     (peer_unacked),
    .peer_due         (use_pacer ? pacer_due : '0),
    .grant_valid      (grant_valid),
    .grant_peer       (grant_peer),
    .grant_ready      (grant_ready),
    .sent_valid       (sent_valid),
    .sent_peer        (sent_peer),
    .sent_beats       (sent_beats),
    .progress_valid   (progress_valid),
    .progress_peer    (progress_peer),
    .expiry_valid     (expiry_valid),
    .expiry_peer      (expiry_peer),
    .pace_reset_valid (pace_reset_valid),
    .pace_reset_peer  (pace_reset_peer),
    .rx_event_valid   (rx_event_valid),
    .rx_event         (rx_event),
    .hdr_peer         (hdr_peer),
    .hdr_ack          (hdr_ack),
    .hdr_np_limit     (hdr_np_limit),
    .hdr_echo_valid   (hdr_echo_valid),
    .hdr_echo         (hdr_echo),
    .peer_enable      (peer_enable),
    .peer_mac         (peer_mac),
    .peer_restarting  (peer_restarting),
    .peer_down        (peer_down),
    .restart_number   (restart_number),
    .txq_valid        (txq_valid),
    .txq_ready        (txq_ready),
    .txq_data         (txq_data),
    .txq_keep         (txq_keep),
    .txq_last         (txq_last),
    .count_inc        (count_inc),
    .busy_t           (busy_t),
    .busy_r           (busy_r)
  );

  always @(posedge clk) begin
    now <= now + 1'b1;
  end

  // crossing ready, always, at random, or as an 8-deep FIFO drained at the mac clock's rate
  int ready_percent = 100;
  logic mac_rate = 1'b0;
  int crossing_count = 0;
  int mac_credit = 0;
  int mac_step = 80566;
  int mac_slots = 0;
  int mac_busy = 0;
  logic mac_window = 1'b0;

  always @(posedge clk) begin
    automatic int count = crossing_count;
    if (mac_rate) begin
      if (txq_valid && txq_ready) begin
        count++;
      end
      mac_credit = mac_credit + mac_step;
      if (mac_credit >= 112500) begin
        mac_credit = mac_credit - 112500;
        if (mac_window) begin
          mac_slots++;
          if (count > 0) begin
            mac_busy++;
          end
        end
        if (count > 0) begin
          count--;
        end
      end
      crossing_count = count;
      txq_ready <= count < 7;
    end else begin
      txq_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  function automatic logic [47:0] peer_address(input int peer);
    return 48'h02_00_00_00_10_00 + 48'(peer);
  endfunction

  // receive model: expected sequence and acknowledgement per peer
  logic [SEQ_W-1:0] rx_expected [PEERS];
  logic [PEERS-1:0] ack_hold = '0;
  int ack_latency = 40;
  logic [SEQ_W-1:0] np_grant [PEERS];

  // the lookup answers a value unique to the peer, so a header built with another peer's lookup shows
  assign hdr_ack = rx_expected[hdr_peer] + 12'd100 * 12'(hdr_peer);
  assign hdr_np_limit = 12'd7;
  assign hdr_echo_valid = 1'b0;
  assign hdr_echo = '0;

  scheduled_event_t event_queue [$];
  int events_sent = 0;

  task automatic schedule_event(input int delay, input rx_event_t fields);
    scheduled_event_t entry;
    entry.due = cycle + delay;
    entry.event_fields = fields;
    event_queue.push_back(entry);
  endtask

  function automatic rx_event_t ack_event(input int peer, input logic [SEQ_W-1:0] ack);
    rx_event_t fields;
    fields = '0;
    fields.peer = PEER_W'(peer);
    fields.ack_valid = 1'b1;
    fields.ack = ack;
    fields.np_limit = np_grant[peer];
    return fields;
  endfunction

  always @(posedge clk) begin
    rx_event_valid <= 1'b0;
    if (event_queue.size() > 0 && event_queue[0].due <= cycle) begin
      rx_event_valid <= 1'b1;
      rx_event <= event_queue[0].event_fields;
      event_queue.delete(0);
      events_sent++;
    end
  end

  // the project's pacer instead of the grant model below
  logic use_pacer = 1'b0;
  logic pacer_grant_valid;
  logic [PEER_W-1:0] pacer_grant_peer;
  logic pacer_expiry_valid;
  logic [PEER_W-1:0] pacer_expiry_peer;
  logic [TS_W-1:0] pacer_now;
  logic [COUNTERS-1:0] pacer_count_inc;

  teb_pacer u_pacer (
    .clk_p            (clk),
    .rst_p            (rst_t),
    .scan_en          (1'b0),
    .cfg              (cfg),
    .now              (pacer_now),
    .peer_ready       (use_pacer ? peer_ready : '0),
    .peer_unacked     (use_pacer ? peer_unacked : '0),
    .peer_due         (pacer_due),
    .grant_valid      (pacer_grant_valid),
    .grant_peer       (pacer_grant_peer),
    .grant_ready      (use_pacer && grant_ready),
    .sent_valid       (use_pacer && sent_valid),
    .sent_peer        (sent_peer),
    .sent_beats       (sent_beats),
    .progress_valid   (use_pacer && progress_valid),
    .progress_peer    (progress_peer),
    .expiry_valid     (pacer_expiry_valid),
    .expiry_peer      (pacer_expiry_peer),
    .pace_reset_valid (use_pacer && pace_reset_valid),
    .pace_reset_peer  (pace_reset_peer),
    .rtt_valid        (1'b0),
    .rtt_peer         ('0),
    .rtt_echo         ('0),
    .count_inc        (pacer_count_inc)
  );

  // grant model: one grant at a time, a granted peer waits for its sent report
  logic [PEERS-1:0] armed = '1;
  int grant_pointer = 0;
  int grants_taken = 0;
  int zero_reports = 0;
  logic grants_enabled = 1'b1;

  always @(posedge clk) begin
    automatic logic [PEERS-1:0] armed_next = armed;
    if (sent_valid) begin
      armed_next[sent_peer] = 1'b1;
      if (sent_beats == '0) begin
        zero_reports++;
      end
    end
    if (pace_reset_valid) begin
      armed_next[pace_reset_peer] = 1'b1;
    end
    if (rst_t) begin
      armed_next = '1;
      model_grant_valid <= 1'b0;
    end else if (grant_valid && grant_ready) begin
      armed_next[grant_peer] = 1'b0;
      model_grant_valid <= 1'b0;
      grants_taken++;
    end else if (!model_grant_valid && grants_enabled && !use_pacer) begin
      for (int step = 0; step < PEERS; step++) begin
        automatic int p = (grant_pointer + step) % PEERS;
        if (peer_ready[p] && armed[p] && !model_grant_valid) begin
          model_grant_valid <= 1'b1;
          model_grant_peer <= PEER_W'(p);
          grant_pointer = (p + 1) % PEERS;
          break;
        end
      end
    end
    armed <= armed_next;
  end

  assign grant_valid = use_pacer ? pacer_grant_valid : model_grant_valid;
  assign grant_peer = use_pacer ? pacer_grant_peer : model_grant_peer;

  // switch port driver
  input_beat_t send_queue [$];
  logic input_paused = 1'b0;
  int credits_returned = 0;

  always @(posedge clk) begin
    if (tlp_in_valid && tlp_in_ready) begin
      send_queue.delete(0);
    end
    if (send_queue.size() > 0 && !input_paused) begin
      tlp_in_valid <= 1'b1;
      tlp_in_data <= send_queue[0].data;
      tlp_in_sop <= send_queue[0].sop;
      tlp_in_eop <= send_queue[0].eop;
      tlp_in_dwen <= send_queue[0].dwen;
    end else begin
      tlp_in_valid <= 1'b0;
    end
    if (tlp_in_np_credit) begin
      credits_returned++;
    end
  end

  // TLPs expected in frames, per peer and ordering class
  logic [BEAT_W-1:0] expected_beats [TEST_PEERS][2][$];
  int tlps_queued = 0;
  int tag_counter = 0;

  function automatic logic [BEAT_W-1:0] mask_beat(input logic [BEAT_W-1:0] data, input logic [DWEN_W-1:0] dwen);
    logic [BEAT_W-1:0] masked;
    for (int d = 0; d < 4; d++) begin
      masked[d*32 +: 32] = dwen[d] ? data[d*32 +: 32] : 32'd0;
    end
    return masked;
  endfunction

  // a TLP of the given type, with payload_dwords of data, toward the peer's window
  task automatic queue_tlp(input int peer, input int payload_dwords, input logic nonposted,
                           input logic expect_framed, input int bad_length);
    queue_tlp_at(peer, 32'h0800_0000 * (peer + 1) + 32'(tag_counter * 64), payload_dwords, nonposted,
                 expect_framed, bad_length);
  endtask

  task automatic queue_tlp_at(input int peer, input logic [31:0] address, input int payload_dwords,
                              input logic nonposted, input logic expect_framed, input int bad_length);
    logic [31:0] dwords [$];
    logic [31:0] header0;
    int total;
    int beats;
    if (nonposted) begin
      header0 = {3'b000, 5'b00000, 14'd0, 10'(payload_dwords)};
    end else begin
      header0 = {3'b010, 5'b00000, 14'd0, 10'(payload_dwords)};
    end
    dwords.push_back(header0);
    dwords.push_back({16'h0100, 8'(tag_counter), 8'hff});
    dwords.push_back({address[31:2], 2'b00});
    tag_counter++;
    if (!nonposted) begin
      for (int d = 0; d < payload_dwords + bad_length; d++) begin
        dwords.push_back($urandom);
      end
    end
    total = dwords.size();
    beats = (total + 3) / 4;
    for (int b = 0; b < beats; b++) begin
      input_beat_t beat;
      beat.data = '0;
      beat.dwen = '0;
      for (int d = 0; d < 4; d++) begin
        if (b * 4 + d < total) begin
          beat.data[d*32 +: 32] = dwords[b*4 + d];
          beat.dwen[d] = 1'b1;
        end else begin
          beat.data[d*32 +: 32] = $urandom;
        end
      end
      beat.sop = b == 0;
      beat.eop = b == beats - 1;
      send_queue.push_back(beat);
      if (expect_framed) begin
        expected_beats[peer][nonposted].push_back(mask_beat(beat.data, beat.dwen));
      end
    end
    if (expect_framed) begin
      tlps_queued++;
    end
  endtask

  // closes and store lookups inside the path, and the events that race them
  int slot_close_cycle [PEERS][RING_DEPTH];
  logic [DESCRIPTOR_W-1:0] slot_written [PEERS][RING_DEPTH];
  int writer_closes [PEERS];
  int engine_closes [PEERS];
  int data_lookup_gap = 1 << 30;
  int expiry_seen = -1;
  int nak_seen = -1;
  int ack_seen_cycle = -1;
  logic race_log = 1'b0;

  always @(posedge clk) begin
    automatic int peer;
    automatic int index;
    if (dut.u_framer.close_taken || dut.u_framer.engine_taken) begin
      peer = int'(dut.descriptor_peer);
      index = int'(dut.descriptor_slot);
      slot_close_cycle[peer][index] = cycle;
      slot_written[peer][index] = dut.descriptor_data;
      if (dut.u_framer.close_taken) begin
        writer_closes[peer]++;
      end else begin
        engine_closes[peer]++;
      end
      if (race_log) begin
        $display("%0d: %s close peer %0d slot %0d beats %0d", cycle, dut.u_framer.close_taken ? "writer" : "engine",
                 peer, index, dut.descriptor_data[6:0]);
      end
    end
    if (dut.u_sender.start_issue) begin
      peer = int'(dut.u_sender.start_peer);
      index = int'(dut.u_sender.start_index);
      if (!dut.u_sender.start_fast && cycle - slot_close_cycle[peer][index] < data_lookup_gap) begin
        data_lookup_gap = cycle - slot_close_cycle[peer][index];
      end
      if (race_log) begin
        $display("%0d: %s lookup peer %0d slot %0d reads beats %0d", cycle, dut.u_sender.start_fast ? "replay" : "data",
                 peer, index, dut.ring_read_descriptor[6:0]);
      end
    end
    if (expiry_valid) begin
      expiry_seen = cycle;
    end
    if (rx_event_valid && rx_event.nak) begin
      nak_seen = cycle;
    end else if (rx_event_valid && rx_event.ack_valid) begin
      ack_seen_cycle = cycle;
    end
  end

  // descriptors that each slot carried on the line, to count the sends that found another in their slot
  logic [KEEP_W+3*COUNT_W+LENGTH_W-1:0] slot_sent [PEERS][RING_DEPTH];
  logic [PEERS*RING_DEPTH-1:0] slot_sent_valid = '0;
  int slot_changes [PEERS];
  logic [PEERS*RING_DEPTH-1:0] slot_renewed = '0;
  int renewed_changes [PEERS];

  task automatic note_descriptor(input int peer, input int seq, input logic [KEEP_W+3*COUNT_W+LENGTH_W-1:0] value);
    automatic int index = seq % RING_DEPTH;
    if (slot_sent_valid[peer * RING_DEPTH + index] && slot_sent[peer][index] != value) begin
      slot_changes[peer]++;
      if (!slot_renewed[peer * RING_DEPTH + index]) begin
        renewed_changes[peer]++;
      end
    end
    slot_renewed[peer * RING_DEPTH + index] = 1'b1;
    slot_sent[peer][index] = value;
    slot_sent_valid[peer * RING_DEPTH + index] = 1'b1;
  endtask

  // frames leaving on the TX crossing
  logic [BEAT_W-1:0] frame_beats [$];
  logic [KEEP_W-1:0] frame_keeps [$];
  logic [BEAT_W-1:0] history [$];
  int history_start [int];
  int history_length [int];
  int data_frames = 0;
  int replayed_frames = 0;
  int restart_frames = 0;
  int ack_frames = 0;
  int nak_frames = 0;
  int answer_frames = 0;
  int credit_requests = 0;
  logic [RESTART_W-1:0] last_restart_number;
  logic [RESTART_W-1:0] last_answer_number;
  logic answer_restarts = 1'b1;
  logic [PEERS-1:0] answer_held = '0;
  int np_seen = 0;
  int max_length = 0;

  // a restart starts the peer's sequence space again
  logic [PEERS-1:0] ack_seen = '0;
  logic [SEQ_W-1:0] last_ack [PEERS];

  task automatic forget_peer(input int peer);
    ack_seen[peer] = 1'b0;
    for (int q = 0; q < 4096; q++) begin
      if (history_start.exists(peer * 4096 + q)) begin
        history_start.delete(peer * 4096 + q);
        history_length.delete(peer * 4096 + q);
      end
    end
    rx_expected[peer] = '0;
  endtask

  // data frames, grants, sent reports and TLP ends, in order
  typedef struct {
    int first;
    int peer;
    int seq;
    int beats;
    int tlps;
  } frame_record_t;

  frame_record_t frame_log [$];
  int grant_log [$];
  int report_log [$];
  int report_cycle_log [$];
  int tlp_end_log [$];

  // data frames to one watched peer, and whether they carry a TLP queued before the mark
  typedef struct {
    int first;
    int seq;
    logic stale;
  } watched_frame_t;

  int watch_peer = -1;
  int watch_mark = 0;
  watched_frame_t watched [$];
  int credit_log [PEERS][$];

  always @(posedge clk) begin
    if (use_pacer && sent_valid) begin
      report_log.push_back(int'(sent_beats));
      report_cycle_log.push_back(cycle);
    end
    if (tlp_in_valid && tlp_in_ready && tlp_in_eop) begin
      tlp_end_log.push_back(cycle);
    end
    if (use_pacer && grant_valid && grant_ready) begin
      grant_log.push_back(cycle);
      if (race_log) begin
        $display("%0d: grant peer %0d", cycle, grant_peer);
      end
    end
    if (race_log && sent_valid) begin
      $display("%0d: sent report peer %0d beats %0d", cycle, sent_peer, sent_beats);
    end
  end

  int tlps_seen = 0;
  int beats_out = 0;
  int first_beat_cycle = -1;
  int last_frame_seq = -1;
  int last_frame_peer = -1;
  logic order_log = 1'b0;
  int order_peer [$];
  int order_seq [$];
  logic [3:0] order_flags [$];
  logic check_replay_content = 1'b1;

  logic frames_checked = 1'b1;

  always @(posedge clk) begin
    if (rst_t) begin
      frame_beats.delete();
      frame_keeps.delete();
    end else if (txq_valid && txq_ready && !frames_checked) begin
      beats_out++;
      if (txq_last) begin
        frame_beats.delete();
        frame_keeps.delete();
      end
    end else if (txq_valid && txq_ready) begin
      beats_out++;
      if (frame_beats.size() == 0) begin
        first_beat_cycle = cycle;
      end
      frame_beats.push_back(txq_data);
      frame_keeps.push_back(txq_keep);
      if (txq_last) begin
        check_frame();
        frame_beats.delete();
        frame_keeps.delete();
      end
    end
  end

  task automatic fail(input string message);
    $display("%0d: error: %s", cycle, message);
    errors++;
  endtask

  // A TLP's tag is the low byte of its number in the bench's order, so the mark tells the 128 TLPs before it.
  function automatic logic frame_stale(input int length);
    int b;
    int total;
    logic [31:0] header0;
    logic [7:0] tag;
    b = 2;
    while (b < length) begin
      header0 = frame_beats[b][31:0];
      tag = frame_beats[b][47:40];
      total = (header0[29] ? 4 : 3) + (header0[30] ? (header0[9:0] == 0 ? 1024 : int'(header0[9:0])) : 0);
      if (8'(tag - 8'(watch_mark)) >= 8'd128) begin
        return 1'b1;
      end
      b = b + (total + 3) / 4;
    end
    return 1'b0;
  endfunction

  task automatic check_frame();
    logic [BEAT_W-1:0] header0;
    logic [BEAT_W-1:0] header1;
    logic [3:0] flags;
    int peer;
    int length;
    int seq;
    int beats;
    logic [47:0] destination;
    header0 = frame_beats[0];
    header1 = frame_beats[1];
    beats = frame_beats.size();
    flags = header0[115:112];
    peer = int'(header0[127:120]);
    length = int'(header1[75:69]);
    seq = int'(header1[11:0]);
    for (int b = 0; b < 6; b++) begin
      destination[(5-b)*8 +: 8] = header0[b*8 +: 8];
    end
    if (peer >= TEST_PEERS) begin
      fail($sformatf("frame to unknown peer index %0d", peer));
      return;
    end
    if (destination != peer_address(peer)) begin
      fail($sformatf("destination %h for peer %0d", destination, peer));
    end
    if (header0[111:96] != 16'hb588 || header0[119:116] != 4'd1) begin
      fail("ethertype or version");
    end
    if (beats < 4) begin
      fail($sformatf("frame of %0d beats", beats));
    end
    for (int b = 0; b < beats - 1; b++) begin
      if (frame_keeps[b] != '1) begin
        fail("keep beats_before the last beat");
      end
    end
    last_frame_peer = peer;
    if (order_log) begin
      order_peer.push_back(peer);
      order_seq.push_back(seq);
      order_flags.push_back(flags);
    end
    if (!flags[FLAG_DATA]) begin
      if (length != 2 || beats != 4 || frame_keeps[3] != 16'h0fff) begin
        fail($sformatf("control frame length %0d beats %0d keep %h", length, beats, frame_keeps[3]));
      end
      if (flags[FLAG_RESTART]) begin
        rx_event_t fields;
        restart_frames++;
        last_restart_number = header1[98:91];
        fields = '0;
        fields.peer = PEER_W'(peer);
        fields.restart_ack = 1'b1;
        fields.restart_number = header1[98:91];
        forget_peer(peer);
        if (answer_restarts && !answer_held[peer]) begin
          schedule_event(20, fields);
        end
      end else if (flags[FLAG_RESTART_ACK]) begin
        answer_frames++;
        last_answer_number = header1[98:91];
        forget_peer(peer);
      end else if (flags[FLAG_NAK]) begin
        nak_frames++;
      end else if (flags == 4'd0 && header1[85:81] == 5'd1) begin
        credit_requests++;
        credit_log[peer].push_back(first_beat_cycle);
        schedule_event(20, ack_event(peer, rx_expected[peer]));
      end else if (flags == 4'd0) begin
        ack_frames++;
      end
      return;
    end

    // every header carries the acknowledgement of the peer's direction as it stood when it was built
    // the lookup precedes the header by two cycles, so the value checked a frame earlier may still show
    begin
      logic [SEQ_W-1:0] ack_now;
      ack_now = rx_expected[peer] + 12'd100 * 12'(peer);
      if (header1[23:12] != ack_now && header1[23:12] != ack_now - 1'b1) begin
        fail($sformatf("frame to peer %0d carries ACK %0d, expected %0d", peer, header1[23:12], ack_now));
      end
      if (ack_seen[peer] && header1[23:12] - last_ack[peer] > 12'd2048) begin
        fail($sformatf("ACK to peer %0d went back from %0d to %0d", peer, last_ack[peer], header1[23:12]));
      end
      ack_seen[peer] = 1'b1;
      last_ack[peer] = header1[23:12];
    end

    // data frame
    data_frames++;
    if (peer == watch_peer) begin
      watched.push_back('{first_beat_cycle, seq, frame_stale(length)});
    end
    last_frame_seq = seq;
    if (race_log) begin
      $write("%0d: frame peer %0d seq %0d LENGTH %0d P %0d NP %0d CPL %0d keep %h, ", cycle, peer, seq, length,
             header1[80:76], header1[85:81], header1[90:86], frame_keeps[beats - 1]);
      $display("framer wrote beats %0d P %0d NP %0d dwords %0d at %0d",
               slot_written[peer][seq % RING_DEPTH][6:0], slot_written[peer][seq % RING_DEPTH][11:7],
               slot_written[peer][seq % RING_DEPTH][16:12], int'(slot_written[peer][seq % RING_DEPTH][23:22]) + 1,
               slot_close_cycle[peer][seq % RING_DEPTH]);
    end
    if (length - 2 != beats - 2 && !(length < 4 && beats == 4)) begin
      fail($sformatf("data frame length %0d with %0d beats", length, beats));
    end
    if (history_start.exists(peer * 4096 + seq)) begin
      int start;
      replayed_frames++;
      start = history_start[peer * 4096 + seq];
      if (check_replay_content) begin
        if (history_length[peer * 4096 + seq] != length) begin
          fail($sformatf("replay of peer %0d seq %0d changed length", peer, seq));
        end else begin
          for (int b = 2; b < length; b++) begin
            if (history[start + b - 2] != frame_beats[b]) begin
              fail($sformatf("replay of peer %0d seq %0d differs at beat %0d", peer, seq, b));
            end
          end
        end
      end
    end else begin
      if (seq != int'(rx_expected[peer])) begin
        fail($sformatf("peer %0d new frame seq %0d, expected %0d", peer, seq, rx_expected[peer]));
      end
      history_start[peer * 4096 + seq] = history.size();
      history_length[peer * 4096 + seq] = length;
      for (int b = 2; b < length; b++) begin
        history.push_back(frame_beats[b]);
      end
      begin
        automatic int tlps_before = tlps_seen;
        check_tlps(peer, length, header1);
        frame_log.push_back('{first_beat_cycle, peer, seq, beats, tlps_seen - tlps_before});
      end
      note_descriptor(peer, seq, {frame_keeps[beats - 1], header1[90:76], 7'(length)});
      np_seen += int'(header1[85:81]);
      np_grant[peer] = np_grant[peer] + 12'(header1[85:81]);
      if (length > max_length) begin
        max_length = length;
      end
    end
    if (seq == int'(rx_expected[peer])) begin
      rx_expected[peer] = rx_expected[peer] + 1'b1;
      if (!ack_hold[peer]) begin
        schedule_event(ack_latency, ack_event(peer, rx_expected[peer]));
      end
    end
  endtask

  // TLPs of a new frame against the queues, class by class
  task automatic check_tlps(input int peer, input int length, input logic [BEAT_W-1:0] header1);
    int b;
    int posted;
    int nonposted;
    int completion;
    logic [DWEN_W-1:0] last_dwen;
    b = 2;
    posted = 0;
    nonposted = 0;
    completion = 0;
    last_dwen = '1;
    while (b < length) begin
      logic [31:0] header0;
      int total;
      int tlp_beats;
      int cls;
      header0 = frame_beats[b][31:0];
      total = (header0[29] ? 4 : 3) + (header0[30] ? (header0[9:0] == 0 ? 1024 : int'(header0[9:0])) : 0);
      tlp_beats = (total + 3) / 4;
      cls = header0[30] ? 0 : 1;
      if (cls == 0) begin
        posted++;
      end else begin
        nonposted++;
      end
      last_dwen = (total % 4 == 0) ? 4'hf : 4'((1 << (total % 4)) - 1);
      for (int t = 0; t < tlp_beats; t++) begin
        if (expected_beats[peer][cls].size() == 0) begin
          fail($sformatf("peer %0d frame carries an unexpected TLP", peer));
          return;
        end
        if (b + t >= length || expected_beats[peer][cls][0] != frame_beats[b + t]) begin
          fail($sformatf("peer %0d TLP beat %0d differs", peer, t));
        end
        void'(expected_beats[peer][cls].pop_front());
      end
      tlps_seen++;
      b = b + tlp_beats;
    end
    if (int'(header1[80:76]) != posted || int'(header1[85:81]) != nonposted || int'(header1[90:86]) != completion) begin
      fail($sformatf("class counts %0d %0d %0d, found %0d %0d %0d", header1[80:76], header1[85:81], header1[90:86],
                     posted, nonposted, completion));
    end
    begin
      logic [KEEP_W-1:0] want;
      for (int d = 0; d < 4; d++) begin
        want[d*4 +: 4] = {4{last_dwen[d]}};
      end
      if (length == 3) begin
        want = '1;
      end else if (length == 4) begin
        want = want | 16'h0fff;
      end
      if (frame_keeps[length - 1] != want) begin
        fail($sformatf("last keep %h, expected %h", frame_keeps[length - 1], want));
      end
    end
  endtask

  // optional trace of the pool and the crossing
  logic trace = 1'b0;

  always @(posedge clk) begin
    if (trace) begin
      if (dut.pool_write_valid && dut.pool_write_ready) begin
        $display("%0d: pool write %0d = %h", cycle, dut.pool_write_addr, dut.pool_write_data);
      end
      if (dut.pool_read_valid) begin
        $display("%0d: pool read %0d tag %0d", cycle, dut.pool_read_addr, dut.pool_read_tag);
      end
      if (dut.pool_beat_valid) begin
        $display("%0d: pool beat %h tag %0d", cycle, dut.pool_beat_data, dut.pool_beat_tag);
      end
      if (txq_valid && txq_ready) begin
        $display("%0d: txq %h keep %h last %0d", cycle, txq_data, txq_keep, txq_last);
      end
      if (tlp_in_valid && tlp_in_ready) begin
        $display("%0d: tlp in %h sop %0d eop %0d dwen %h", cycle, tlp_in_data, tlp_in_sop, tlp_in_eop, tlp_in_dwen);
      end
      $display("%0d: writer %s op %s peer %0d close %0d/%0d(%0d) event %0d/%0d grant %s engine %s %0d", cycle,
               dut.u_framer.state.name(), dut.u_framer.operation.name(), dut.u_framer.current_peer,
               dut.u_framer.close_valid, dut.u_framer.close_done, dut.u_framer.close_peer, dut.u_framer.event_valid,
               dut.u_framer.event_ready, dut.u_sender.grant_state.name(), dut.u_framer.engine_state.name(),
               dut.u_framer.engine_peer);
    end
  end

  // counter pulses
  int counts [COUNTERS];

  always @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (count_inc[c]) begin
        counts[c]++;
      end
    end
  end

  // frames in the order that their first beat leaves, and the grants taken for each peer
  typedef struct {
    int cycle;
    int peer;
    logic [3:0] flags;
    int seq;
  } sent_frame_t;

  sent_frame_t sent_order [$];
  sent_frame_t sent_next;
  int sent_beat = 0;
  int grants_to [PEERS];
  logic [PEERS-1:0] restarting_before = '0;
  int late_restarts = 0;

  always @(posedge clk) begin
    if (rst_t) begin
      sent_beat = 0;
    end else if (txq_valid && txq_ready) begin
      if (sent_beat == 0) begin
        sent_next.cycle = cycle;
        sent_next.peer = int'(txq_data[127:120]);
        sent_next.flags = txq_data[115:112];
        if (sent_next.flags[FLAG_RESTART] && sent_next.peer < PEERS && !peer_restarting[sent_next.peer]
            && !restarting_before[sent_next.peer]) begin
          $display("%0d: restart frame to peer %0d after its wait ended", cycle, sent_next.peer);
          late_restarts++;
        end
      end
      if (sent_beat == 1) begin
        sent_next.seq = int'(txq_data[11:0]);
        sent_order.push_back(sent_next);
      end
      sent_beat = txq_last ? 0 : sent_beat + 1;
    end
    if (grant_valid && grant_ready) begin
      grants_to[grant_peer]++;
    end
    restarting_before <= peer_restarting;
  end

  function automatic string frame_name(input sent_frame_t frame);
    if (frame.flags[FLAG_DATA]) begin
      return $sformatf("data %0d:%0d", frame.peer, frame.seq);
    end else if (frame.flags[FLAG_RESTART]) begin
      return $sformatf("restart %0d", frame.peer);
    end else if (frame.flags[FLAG_RESTART_ACK]) begin
      return $sformatf("answer %0d", frame.peer);
    end else if (frame.flags[FLAG_NAK]) begin
      return $sformatf("NAK %0d", frame.peer);
    end
    return $sformatf("ACK %0d", frame.peer);
  endfunction

  function automatic string order_from(input int mark);
    string text;
    text = "";
    for (int f = mark; f < sent_order.size() && f < mark + 12; f++) begin
      text = {text, f == mark ? "" : ", ", frame_name(sent_order[f])};
    end
    return text;
  endfunction

  task automatic table_write(input int peer, input logic [2:0] field, input logic [31:0] data);
    @(posedge clk);
    tbl_wr_en <= 1'b1;
    tbl_peer <= PEER_W'(peer);
    tbl_field <= field;
    tbl_wdata <= data;
    @(posedge clk);
    tbl_wr_en <= 1'b0;
  endtask

  task automatic setup_peer(input int peer);
    logic [47:0] address;
    logic [31:0] base;
    address = peer_address(peer);
    base = 32'h0800_0000 * (peer + 1);
    table_write(peer, FIELD_MAC_LO, address[31:0]);
    table_write(peer, FIELD_MAC_HI, {16'd0, address[47:32]});
    table_write(peer, FIELD_WIN_BASE_LO, base);
    table_write(peer, FIELD_WIN_BASE_HI, 32'd0);
    table_write(peer, FIELD_WIN_LIMIT_LO, base + 32'h07ff_f000);
    table_write(peer, FIELD_WIN_LIMIT_HI, 32'd0);
    table_write(peer, FIELD_CTRL, {18'd0, 6'(peer), 7'd0, 1'b1});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int c = 0; c < limit && quiet < 40; c++) begin
      @(posedge clk);
      if (send_queue.size() == 0 && event_queue.size() == 0 && !txq_valid && !dut.u_sender.issue_active
          && !dut.u_sender.next_valid && int'(dut.u_sender.phase) == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // first replayed beat after a NAK or an expiry presented at the boundary, both cycles counted
  // the watch runs only inside measure_replay, where the line is idle, because a replay waits for a frame being sent
  int presented_edge = -1;
  int written_edge = -1;
  int watch_beats = -1;
  logic watch_replay = 1'b0;

  always @(posedge clk) begin
    if (watch_replay && ((rx_event_valid && rx_event.nak) || expiry_valid)) begin
      presented_edge <= cycle;
      watch_beats <= beats_out;
    end
    if (txq_valid && txq_ready && watch_beats == beats_out && presented_edge >= 0 && written_edge < 0) begin
      written_edge <= cycle;
      if (txq_data[115:112] != 4'b1000) begin
        fail("first replayed beat is not a data header");
      end
    end
  end

  task automatic measure_replay(input logic use_expiry, input int peer, input logic [SEQ_W-1:0] from, output int latency);
    rx_event_t fields;
    presented_edge = -1;
    written_edge = -1;
    watch_replay = 1'b1;
    if (use_expiry) begin
      @(posedge clk);
      expiry_valid <= 1'b1;
      expiry_peer <= PEER_W'(peer);
      @(posedge clk);
      expiry_valid <= 1'b0;
    end else begin
      fields = '0;
      fields.peer = PEER_W'(peer);
      fields.ack_valid = 1'b1;
      fields.nak = 1'b1;
      fields.ack = from;
      fields.np_limit = np_grant[peer];
      schedule_event(0, fields);
    end
    wait_cycles(40);
    watch_replay = 1'b0;
    latency = (written_edge < 0 || presented_edge < 0) ? -1 : written_edge - presented_edge + 1;
  endtask

  // An open frame is closed by a grant while a NAK for it, or a leftover expiry that follows the last ACK by
  // ack_lead cycles, arrives at cycle 14 of the round. The grant's delay moves the close across that cycle.
  int race_hits [int];

  task automatic race_round(input int peer, input logic use_nak, input int grant_delay, input int ack_lead);
    logic [SEQ_W-1:0] newest;
    int relation;
    int errors_before;
    errors_before = errors;
    grants_enabled <= 1'b0;
    wait_cycles(2);
    for (int t = 0; t <= grant_delay % 2; t++) begin
      queue_tlp(peer, $urandom_range(1, 60), 1'b0, 1'b1, 0);
    end
    wait_cycles(80);
    newest = rx_expected[peer];
    for (int t = 0; t < 30; t++) begin
      @(posedge clk);
      if (t == grant_delay) begin
        grants_enabled <= 1'b1;
      end
      if (use_nak && t == 11) begin
        rx_event_t fields;
        fields = ack_event(peer, newest);
        fields.nak = 1'b1;
        schedule_event(1, fields);
      end
      if (!use_nak && t == 11 - ack_lead) begin
        schedule_event(1, ack_event(peer, newest));
      end
      expiry_valid <= !use_nak && t == 13;
      expiry_peer <= PEER_W'(peer);
    end
    expiry_valid <= 1'b0;
    wait_idle(3000);
    relation = (use_nak ? nak_seen : expiry_seen) - slot_close_cycle[peer][newest % RING_DEPTH];
    race_hits[relation]++;
    $display("%0d: round grant %0d lead %0d: %s at %0d, close of seq %0d at %0d, relation %0d", cycle, grant_delay,
             use_nak ? 0 : expiry_seen - ack_seen_cycle, use_nak ? "NAK" : "expiry", use_nak ? nak_seen : expiry_seen,
             newest, slot_close_cycle[peer][newest % RING_DEPTH], relation);
    if (errors != errors_before) begin
      $display("%0d: failing round: grant %0d lead %0d relation %0d seq %0d", cycle, grant_delay, ack_lead, relation, newest);
    end
  endtask

  // A close cannot be taken in the cycle after the event, whose capture then holds the peer-state port.
  task automatic check_race_sweep(input int peer);
    for (int r = -3; r <= 3; r++) begin
      if (r != -1 && !race_hits.exists(r)) begin
        fail($sformatf("the sweep never put the event %0d cycles after the close", r));
      end
    end
    if (slot_changes[peer] < 16) begin
      fail($sformatf("only %0d sends found another descriptor in their slot", slot_changes[peer]));
    end
  endtask

  // replay jobs written into the data queue's last place, and the deepest the queue got
  int last_place_writes = 0;
  int queue_peak = 0;

  always @(posedge clk) begin
    if (dut.u_sender.data_push && int'(dut.u_sender.insert_place) == 3) begin
      last_place_writes++;
    end
    if (int'(dut.u_sender.data_count) > queue_peak) begin
      queue_peak = int'(dut.u_sender.data_count);
    end
  end

  // ends of peer drops, receive events that make an ACK pending, and non-posted TLPs taken at the port
  int pace_reset_at [PEERS];
  int receive_log [PEERS][$];
  int np_accept_log [$];
  logic np_in_tlp = 1'b0;

  always @(posedge clk) begin
    automatic logic nonposted = tlp_in_sop ? !tlp_in_data[30] : np_in_tlp;
    if (pace_reset_valid) begin
      pace_reset_at[pace_reset_peer] = cycle;
    end
    if (rx_event_valid && rx_event.data_accepted) begin
      receive_log[rx_event.peer].push_back(cycle);
    end
    if (tlp_in_valid && tlp_in_ready) begin
      np_in_tlp = nonposted;
      if (tlp_in_eop && nonposted) begin
        np_accept_log.push_back(cycle);
      end
    end
  end

  int expected_counts [COUNTERS];
  int only_lead;
  int latency_nak;
  int latency_expiry;
  int stream_beats;
  int stream_cycles;
  real stream_rate;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    gating = $test$plusargs("gated");
    for (int p = 0; p < PEERS; p++) begin
      rx_expected[p] = '0;
      np_grant[p] = 12'd4;
      pace_reset_at[p] = -1;
    end

    cfg = '0;
    cfg.local_mac = LOCAL_MAC;
    cfg.ethertype = 16'h88b5;
    cfg.ack_delay = 16'd64;
    cfg.retx_timeout = 15'd4096;
    cfg.down_limit = 4'd8;
    cfg.page_cap = 8'd64;

    wait_cycles(4);
    rst_cfg <= 1'b0;
    wait_cycles(2);
    rst_t <= 1'b0;
    wait_cycles(4);

    if (test_name == "peers" || test_name == "workload") begin
      active_peers = PEERS - 1;
    end
    if (test_name == "workload") begin
      use_pacer = 1'b1;
      mac_rate = 1'b1;
      cfg.pace_min_interval = 12'd22;
      cfg.pace_max_interval = 12'd4095;
      cfg.pace_init_interval = 12'd22;
      cfg.pace_target = 16'd1463;
      cfg.pace_step = 12'd3;
      cfg.pace_shift = 4'd1;
      cfg.retx_timeout = 15'd4096;
    end
    if (test_name == "closeahead" || test_name == "notdue") begin
      use_pacer = 1'b1;
      cfg.pace_min_interval = test_name == "closeahead" ? 12'd22 : 12'd1000;
      cfg.pace_max_interval = cfg.pace_min_interval;
      cfg.pace_init_interval = cfg.pace_min_interval;
    end
    if (test_name == "replayfill") begin
      active_peers = 6;
    end
    if (test_name == "dropnext") begin
      active_peers = 8;
    end
    if (test_name == "ackbound") begin
      mac_rate = 1'b1;
      mac_step = 56250;
      cfg.retx_timeout = 15'd600;
    end
    if (test_name == "pagecap") begin
      cfg.page_cap = 8'd4;
    end
    if (test_name == "stall") begin
      ready_percent = 40;
    end
    if (test_name == "credit" || test_name == "np") begin
      cfg.retx_timeout = 15'd600;
    end
    for (int p = 0; p < active_peers; p++) begin
      setup_peer(p);
    end
    wait_cycles(200 + 20 * active_peers);
    if (peer_restarting != '0) begin
      fail($sformatf("peers still restarting: %h", peer_restarting));
    end

    case (test_name)
      "basic": begin
        for (int t = 0; t < 300; t++) begin
          queue_tlp($urandom_range(0, active_peers - 1), $urandom_range(1, 64), 1'b0, 1'b1, 0);
        end
        wait_idle(40000);
      end

      "replay": begin
        ack_hold[0] = 1'b1;
        for (int t = 0; t < 3; t++) begin
          queue_tlp(0, 16 * (t + 1), 1'b0, 1'b1, 0);
          wait_idle(2000);
        end
        measure_replay(1'b0, 0, 12'd0, latency_nak);
        $display("FIGURE tx_replay_nak_cycles %0d", latency_nak);
        wait_idle(2000);
        measure_replay(1'b1, 0, 12'd0, latency_expiry);
        $display("FIGURE tx_replay_expiry_cycles %0d", latency_expiry);
        wait_idle(2000);
        if (latency_nak < 0 || latency_nak > 10) begin
          fail($sformatf("replay after a NAK took %0d cycles", latency_nak));
        end
        if (latency_expiry < 0 || latency_expiry > 10) begin
          fail($sformatf("replay after an expiry took %0d cycles", latency_expiry));
        end
        if (replayed_frames < 2) begin
          fail($sformatf("%0d frames replayed", replayed_frames));
        end
        ack_hold[0] = 1'b0;
        schedule_event(1, ack_event(0, rx_expected[0]));
        wait_idle(2000);
      end

      "stream": begin
        ack_latency = 300;
        for (int t = 0; t < 1200; t++) begin
          queue_tlp(t % active_peers, 64, 1'b0, 1'b1, 0);
        end
        wait_cycles(3000);
        stream_beats = beats_out;
        stream_cycles = cycle;
        wait_cycles(8000);
        stream_rate = real'(beats_out - stream_beats) / real'(cycle - stream_cycles);
        $display("FIGURE tx_stream_beats_per_cycle %0.3f", stream_rate);
        if (stream_rate < 0.72) begin
          fail($sformatf("streaming %0.3f beats per cycle", stream_rate));
        end
        wait_idle(40000);
      end

      // frames wait for grants, then leave back to back: the sender alone sets the rate
      "burst": begin
        grants_enabled = 1'b0;
        for (int t = 0; t < 48; t++) begin
          queue_tlp(t % active_peers, $urandom_range(8, 64), 1'b0, 1'b1, 0);
        end
        wait_cycles(1500);
        stream_beats = beats_out;
        stream_cycles = cycle;
        grants_enabled = 1'b1;
        wait_cycles(300);
        stream_rate = real'(beats_out - stream_beats) / 300.0;
        $display("FIGURE tx_burst_beats_per_cycle %0.3f", stream_rate);
        if (stream_rate < 0.9) begin
          fail($sformatf("burst %0.3f beats per cycle", stream_rate));
        end
        wait_idle(20000);
      end

      // the top-level workload's mix through the project's pacer, drained at the mac rate
      "workload": begin
        ack_latency = 350;
        for (int t = 0; t < 1100; t++) begin
          automatic int lengths [7] = '{64, 64, 64, 64, 60, 48, 32};
          queue_tlp($urandom_range(0, active_peers - 1), lengths[$urandom_range(0, 6)], 1'b0, 1'b1, 0);
        end
        wait_cycles(3000);
        mac_window = 1'b1;
        stream_beats = beats_out;
        stream_cycles = cycle;
        wait_cycles(12000);
        mac_window = 1'b0;
        $display("FIGURE tx_workload_line_permille %0d", mac_slots == 0 ? 0 : (mac_busy * 1000) / mac_slots);
        if (mac_slots == 0 || (mac_busy * 1000) / mac_slots < 990) begin
          fail($sformatf("mac line busy %0d of %0d slots", mac_busy, mac_slots));
        end
        $display("FIGURE tx_workload_beats_per_cycle %0.3f", real'(beats_out - stream_beats) / real'(cycle - stream_cycles));
        wait_idle(60000);
      end

      // One peer's TLPs arrive whole, with short gaps, slower than the pacer sends them, so the framer is
      // writing the open frame for most of every pacing gap. Each grant must find a closed frame, so every
      // frame leaves the grant's fixed latency after it, and the next frame the pacing gap of its length later.
      "closeahead": begin
        int data_grants [$];
        bit after_zero [$];
        int latency [$];
        int excess [$];
        int latencies [int];
        int excesses [int];
        int usual_latency;
        int usual_excess;
        int zero_grants;
        int tlp_count;
        bit due_end [$];
        int window_start;
        int tlp_end_index = 0;
        int no_due_end = 0;
        localparam int DUE_LEAD = 32;
        int warm_frames = 20;
        race_log = $test$plusargs("race_log");
        for (int t = 0; t < 600; t++) begin
          queue_tlp(0, $urandom_range(29, 32), 1'b0, 1'b1, 0);
          wait_cycles(13);
        end
        wait_idle(20000);

        // Each grant has one sent report, and a data frame leaves for every report with beats. A frame is held
        // to the rule only where a TLP ended at the port while its peer was due, between the write of the
        // next-send time, or 30 cycles ahead of that time, and 6 cycles ahead of it.
        if (grant_log.size() != report_log.size()) begin
          fail($sformatf("%0d grants, %0d sent reports", grant_log.size(), report_log.size()));
        end
        zero_grants = 0;
        for (int g = 0; g < grant_log.size() && g < report_log.size(); g++) begin
          if (report_log[g] != 0) begin
            data_grants.push_back(grant_log[g]);
            after_zero.push_back(g > 0 && report_log[g - 1] == 0);
            due_end.push_back(g > 0 && report_log[g - 1] == 0);
            if (g > 0) begin
              window_start = report_cycle_log[g - 1] + (22 * report_log[g - 1]) / 16 - DUE_LEAD + 2;
              if (window_start < report_cycle_log[g - 1] + 6) begin
                window_start = report_cycle_log[g - 1] + 6;
              end
              while (tlp_end_index < tlp_end_log.size() && tlp_end_log[tlp_end_index] < window_start) begin
                tlp_end_index++;
              end
              due_end[$] = tlp_end_index < tlp_end_log.size()
                           && tlp_end_log[tlp_end_index] <= report_cycle_log[g - 1] + (22 * report_log[g - 1]) / 16 - 6;
            end
          end else begin
            zero_grants++;
          end
        end
        if (data_grants.size() != frame_log.size() || frame_log.size() < 100) begin
          fail($sformatf("%0d grants with a frame, %0d data frames", data_grants.size(), frame_log.size()));
        end

        // the first frames are left out while the frame size settles
        for (int f = 0; f < frame_log.size() && f < data_grants.size(); f++) begin
          latency.push_back(frame_log[f].first - data_grants[f]);
          excess.push_back(f == 0 ? 0 : frame_log[f].first - frame_log[f - 1].first - (22 * frame_log[f - 1].beats) / 16);
          if (f >= warm_frames) begin
            latencies[latency[f]]++;
            excesses[excess[f]]++;
          end
        end
        usual_latency = 0;
        usual_excess = 0;
        foreach (latencies[l]) begin
          if (!latencies.exists(usual_latency) || latencies[l] > latencies[usual_latency]) begin
            usual_latency = l;
          end
        end
        foreach (excesses[e]) begin
          if (!excesses.exists(usual_excess) || excesses[e] > excesses[usual_excess]) begin
            usual_excess = e;
          end
        end
        for (int f = warm_frames; f < latency.size(); f++) begin
          if (latency[f] == usual_latency && excess[f] == usual_excess) begin
            continue;
          end
          if (after_zero[f]) begin
            fail($sformatf("frame %0d left on a second grant, its first was answered with no frame", frame_log[f].seq));
          end else if (!due_end[f]) begin
            no_due_end++;
          end else if (latency[f] == usual_latency && excess[f] > usual_excess && excess[f] <= usual_excess + 2) begin
            fail($sformatf("frame %0d granted %0d cycles late", frame_log[f].seq, excess[f] - usual_excess));
          end else begin
            fail($sformatf("frame %0d left %0d cycles after its grant and %0d over its pacing gap, usually %0d and %0d",
                           frame_log[f].seq, latency[f], excess[f], usual_latency, usual_excess));
          end
        end
        tlp_count = 0;
        foreach (frame_log[f]) begin
          tlp_count += frame_log[f].tlps;
        end
        $display("FIGURE tx_closeahead_grant_to_frame_cycles %0d", usual_latency);
        $display("FIGURE tx_closeahead_gap_over_pacing_cycles %0d", usual_excess);
        $display("FIGURE tx_closeahead_frames %0d", frame_log.size());
        $display("FIGURE tx_closeahead_grants_without_frame %0d", zero_grants);
        $display("FIGURE tx_closeahead_late_frames_without_tlp_end_while_due %0d", no_due_end);
        $display("FIGURE tx_closeahead_tlps_per_frame %0.2f", real'(tlp_count) / real'(frame_log.size()));
      end

      // A peer that is not due keeps its open frame: TLPs that arrive right after a frame was sent, long
      // before the next-send time, all go into the frame that the next grant closes.
      "notdue": begin
        int tlps_in_round;
        int frames_before;
        queue_tlp(0, 8, 1'b0, 1'b1, 0);
        wait_idle(20000);
        for (int round = 0; round < 12; round++) begin
          frames_before = frame_log.size();
          tlps_in_round = $urandom_range(2, 4);
          for (int t = 0; t < tlps_in_round; t++) begin
            queue_tlp(0, $urandom_range(1, 64), 1'b0, 1'b1, 0);
          end
          for (int c = 0; c < 10000 && frame_log.size() == frames_before; c++) begin
            @(posedge clk);
          end
          wait_cycles(500);
          wait_idle(20000);
          if (frame_log.size() != frames_before + 1) begin
            fail($sformatf("round %0d: %0d TLPs left in %0d frames", round, tlps_in_round, frame_log.size() - frames_before));
          end else if (frame_log[frames_before].tlps != tlps_in_round) begin
            fail($sformatf("round %0d: frame carries %0d of %0d TLPs", round, frame_log[frames_before].tlps, tlps_in_round));
          end else if (frame_log[frames_before].first - frame_log[frames_before - 1].first
                       < (1000 * frame_log[frames_before - 1].beats) / 16) begin
            fail($sformatf("round %0d: frame left %0d cycles after the last", round,
                           frame_log[frames_before].first - frame_log[frames_before - 1].first));
          end
        end
      end

      // a core reset in mid-traffic loses everything but the restart number, and a cfg reset alone changes nothing here
      "reset": begin
        int number_before;
        frames_checked = 1'b0;
        for (int t = 0; t < 40; t++) begin
          queue_tlp(t % active_peers, 32, 1'b0, 1'b0, 0);
        end
        wait_cycles(300);
        number_before = int'(restart_number);
        @(posedge clk);
        rst_t <= 1'b1;
        repeat (4) begin
          @(posedge clk);
          if (tlp_in_ready) begin
            fail("tlp_in_ready during the core reset");
          end
        end
        send_queue.delete();
        event_queue.delete();
        rst_t <= 1'b0;
        for (int p = 0; p < active_peers; p++) begin
          forget_peer(p);
          expected_beats[p][0].delete();
          expected_beats[p][1].delete();
        end
        frames_checked = 1'b1;
        @(posedge clk);
        queue_tlp(0, 8, 1'b0, 1'b1, 0);
        wait_cycles(3);
        if (int'(restart_number) != number_before + 1) begin
          fail($sformatf("restart number %0d after the core reset, %0d before", restart_number, number_before));
        end
        if (peer_enable != PEERS'((64'd1 << active_peers) - 1) || dut.u_framer.free_count != 8'(POOL_PAGES)) begin
          fail("peer table lost or pool not cleared by the core reset");
        end
        if (peer_restarting != peer_enable) begin
          fail($sformatf("enabled peers %h, restarting %h after the core reset", peer_enable, peer_restarting));
        end
        wait_cycles(300);
        for (int t = 0; t < 40; t++) begin
          queue_tlp(t % active_peers, 32, 1'b0, 1'b1, 0);
        end
        wait_cycles(100);
        number_before = int'(restart_number);
        @(posedge clk);
        rst_cfg <= 1'b1;
        wait_cycles(3);
        rst_cfg <= 1'b0;
        wait_cycles(2);
        if (int'(restart_number) != number_before) begin
          fail($sformatf("restart number %0d after the cfg reset, %0d before", restart_number, number_before));
        end
        wait_idle(20000);
        for (int c = 0; c < COUNTERS; c++) begin
          if (c != CNT_TLP_UNMATCHED && c != CNT_FRAMES_SENT && c != CNT_FRAMES_REPLAYED) begin
            expected_counts[c] = counts[c];
          end
        end
        replayed_frames = counts[CNT_FRAMES_REPLAYED];
        data_frames = counts[CNT_FRAMES_SENT];
      end

      "stall": begin
        for (int t = 0; t < 200; t++) begin
          queue_tlp($urandom_range(0, active_peers - 1), $urandom_range(1, 64), 1'b0, 1'b1, 0);
        end
        wait_idle(60000);
      end

      "peers": begin
        for (int t = 0; t < 400; t++) begin
          queue_tlp($urandom_range(0, active_peers - 1), $urandom_range(1, 64), 1'b0, 1'b1, 0);
        end
        wait_idle(60000);
      end

      // frames close by size while no grant comes
      "pack": begin
        grants_enabled = 1'b0;
        for (int t = 0; t < 40; t++) begin
          queue_tlp(0, 16, 1'b0, 1'b1, 0);
        end
        wait_cycles(600);
        if (dut.closed[3:0] != 4'd2) begin
          fail($sformatf("%0d frames closed by size", dut.closed[3:0]));
        end
        grants_enabled = 1'b1;
        wait_idle(20000);
        if (max_length != 92) begin
          fail($sformatf("longest frame %0d beats", max_length));
        end
      end

      // 15 frames wait for their acknowledgement and the 16th grows to full size
      "window": begin
        ack_hold[0] = 1'b1;
        for (int t = 0; t < 60; t++) begin
          queue_tlp(0, 1, 1'b0, 1'b1, 0);
          wait_cycles(30);
        end
        for (int t = 0; t < 100; t++) begin
          queue_tlp(0, 1, 1'b0, 1'b1, 0);
        end
        wait_cycles(2000);
        if (dut.closed[3:0] != 4'd15 || !dut.u_framer.open_valid[0] || dut.u_framer.open_posted[0] != 5'd31) begin
          fail($sformatf("window: %0d closed, open %0d with %0d beats", dut.closed[3:0], dut.u_framer.open_valid[0],
                         dut.u_framer.open_beats[0]));
        end
        if (send_queue.size() == 0) begin
          fail("the TLP beyond the window was taken");
        end
        ack_hold[0] = 1'b0;
        schedule_event(1, ack_event(0, rx_expected[0]));
        wait_idle(40000);
        if (max_length != 33) begin
          fail($sformatf("longest frame %0d beats", max_length));
        end
      end

      // a peer at its page cap holds the input until acknowledgements free pages
      "pagecap": begin
        ack_hold[0] = 1'b1;
        for (int t = 0; t < 6; t++) begin
          queue_tlp(0, 64, 1'b0, 1'b1, 0);
        end
        queue_tlp(1, 64, 1'b0, 1'b1, 0);
        wait_cycles(1500);
        if (dut.u_framer.page_count[0] > 8'd4) begin
          fail($sformatf("peer 0 holds %0d pages", dut.u_framer.page_count[0]));
        end
        if (send_queue.size() == 0) begin
          fail("the input did not wait for pages");
        end
        ack_hold[0] = 1'b0;
        schedule_event(1, ack_event(0, rx_expected[0]));
        wait_idle(40000);
      end

      "drops": begin
        for (int t = 0; t < 10; t++) begin
          queue_tlp(t % 2, 8, 1'b0, 1'b1, 0);
          queue_tlp_at(0, 32'hf000_0000, 4, 1'b0, 1'b0, 0);
          queue_tlp(1, 16, 1'b0, 1'b0, 1);
          queue_tlp(0, 70, 1'b0, 1'b0, 0);
        end
        expected_counts[CNT_TLP_UNMATCHED] = 10;
        expected_counts[CNT_TLP_MALFORMED] = 20;
        wait_idle(20000);
      end

      // non-posted TLPs wait in the parking buffer for the peer's credit
      "np": begin
        for (int t = 0; t < 120; t++) begin
          automatic int peer = $urandom_range(0, active_peers - 1);
          if ($urandom_range(0, 2) == 0) begin
            queue_tlp(peer, $urandom_range(1, 16), 1'b1, 1'b1, 0);
          end else begin
            queue_tlp(peer, $urandom_range(1, 64), 1'b0, 1'b1, 0);
          end
        end
        wait_idle(40000);
        if (credits_returned != np_seen) begin
          fail($sformatf("%0d credits returned for %0d non-posted TLPs", credits_returned, np_seen));
        end
      end

      // non-posted TLPs alone: no header brings a limit, so the sender asks for credit
      "credit": begin
        for (int t = 0; t < 6; t++) begin
          queue_tlp(2, 1, 1'b1, 1'b1, 0);
        end
        wait_cycles(2000);
        wait_idle(6000);
        if (credit_requests == 0) begin
          fail("no credit request");
        end
      end

      // a peer that never acknowledges goes down after DOWN_LIMIT expiries
      "down": begin
        ack_hold[1] = 1'b1;
        for (int t = 0; t < 3; t++) begin
          queue_tlp(1, 8, 1'b0, 1'b1, 0);
          wait_cycles(100);
        end
        for (int t = 0; t < 8; t++) begin
          @(posedge clk);
          expiry_valid <= 1'b1;
          expiry_peer <= PEER_W'(1);
          @(posedge clk);
          expiry_valid <= 1'b0;
          wait_cycles(100);
        end
        if (!peer_down[1]) begin
          fail("peer 1 not down");
        end
        expected_counts[CNT_INFLIGHT_DROPPED] = 3;
        for (int t = 0; t < 4; t++) begin
          queue_tlp(1, 8, 1'b0, 1'b0, 0);
          queue_tlp(0, 8, 1'b0, 1'b1, 0);
        end
        expected_counts[CNT_TLP_DROPPED_DOWN] = 4;
        wait_idle(20000);
        ack_hold[1] = 1'b0;
        table_write(1, FIELD_CTRL, {15'd0, 1'b1, 2'd0, 6'd1, 7'd0, 1'b1});
        wait_cycles(200);
        if (peer_down[1] || peer_restarting[1]) begin
          fail("peer 1 not running after its restart");
        end
        for (int t = 0; t < 4; t++) begin
          queue_tlp(1, 8, 1'b0, 1'b1, 0);
        end
        wait_idle(20000);
      end

      // software restart of a peer with frames not acknowledged
      "restart": begin
        ack_hold[2] = 1'b1;
        for (int t = 0; t < 4; t++) begin
          queue_tlp(2, 8, 1'b0, 1'b1, 0);
          wait_cycles(100);
        end
        answer_restarts = 1'b0;
        table_write(2, FIELD_CTRL, {15'd0, 1'b1, 2'd0, 6'd2, 7'd0, 1'b1});
        expected_counts[CNT_INFLIGHT_DROPPED] = 4;
        wait_cycles(300);
        if (!peer_restarting[2] || restart_frames < active_peers + 2) begin
          fail($sformatf("restart frames %0d, restarting %0d", restart_frames, peer_restarting[2]));
        end
        if (restart_number != RESTART_W'(active_peers + 1) || last_restart_number != restart_number) begin
          fail($sformatf("restart number %0d, frame carried %0d", restart_number, last_restart_number));
        end
        queue_tlp(2, 8, 1'b0, 1'b1, 0);
        wait_cycles(100);
        answer_restarts = 1'b1;
        ack_hold[2] = 1'b0;
        wait_idle(20000);
        if (peer_restarting[2]) begin
          fail("peer 2 still restarting");
        end
      end

      // a restart drops a non-empty open frame, and the next frame starts with fresh counts
      "dropopen": begin
        grants_enabled = 1'b0;
        for (int t = 0; t < 3; t++) begin
          queue_tlp(2, 8, 1'b0, 1'b0, 0);
        end
        wait_cycles(300);
        table_write(2, FIELD_CTRL, {15'd0, 1'b1, 2'd0, 6'd2, 7'd0, 1'b1});
        expected_counts[CNT_INFLIGHT_DROPPED] = 1;
        wait_cycles(300);
        grants_enabled = 1'b1;
        for (int t = 0; t < 3; t++) begin
          queue_tlp(2, 8, 1'b0, 1'b1, 0);
        end
        wait_idle(20000);
      end

      // the remote side restarts, this side answers once and starts at sequence 0
      "remote": begin
        rx_event_t fields;
        ack_hold[3] = 1'b1;
        for (int t = 0; t < 3; t++) begin
          queue_tlp(3, 8, 1'b0, 1'b1, 0);
          wait_cycles(100);
        end
        fields = '0;
        fields.peer = PEER_W'(3);
        fields.restart = 1'b1;
        fields.restart_new = 1'b1;
        fields.restart_number = 8'd77;
        schedule_event(1, fields);
        expected_counts[CNT_INFLIGHT_DROPPED] = 3;
        wait_cycles(200);
        if (answer_frames != 1 || last_answer_number != 8'd77) begin
          fail($sformatf("%0d answers, number %0d", answer_frames, last_answer_number));
        end
        ack_hold[3] = 1'b0;
        for (int t = 0; t < 3; t++) begin
          queue_tlp(3, 8, 1'b0, 1'b1, 0);
        end
        wait_idle(20000);
      end

      // ACK-only frames after ACK_DELAY, and NAK frames
      "control": begin
        rx_event_t fields;
        fields = '0;
        fields.peer = PEER_W'(1);
        fields.ack_valid = 1'b1;
        fields.data_accepted = 1'b1;
        fields.np_limit = np_grant[1];
        schedule_event(1, fields);
        wait_cycles(40);
        if (ack_frames != 0) begin
          fail("ACK-only frame before ACK_DELAY");
        end
        wait_cycles(60);
        if (ack_frames != 1) begin
          fail($sformatf("%0d ACK-only frames", ack_frames));
        end
        fields.send_nak = 1'b1;
        fields.data_accepted = 1'b0;
        schedule_event(1, fields);
        wait_cycles(40);
        if (nak_frames != 1) begin
          fail($sformatf("%0d NAK frames", nak_frames));
        end
        fields.send_nak = 1'b0;
        fields.data_accepted = 1'b1;
        schedule_event(1, fields);
        wait_cycles(10);
        queue_tlp(1, 8, 1'b0, 1'b1, 0);
        wait_cycles(200);
        if (ack_frames != 1) begin
          fail("ACK-only frame although a data frame carried the acknowledgement");
        end
        wait_idle(2000);
      end

      // The line is held while grant frames to peers 1 to 3 queue, and a NAK or an expiry of peer 0 comes. Once
      // the line runs, the frame held in the output leaves, and the first frame of the replay must follow it.
      "replayfirst": begin
        for (int round = 0; round < 4; round++) begin
          automatic logic use_expiry = round % 2 == 1;
          automatic logic [SEQ_W-1:0] base = rx_expected[0];
          automatic logic [SEQ_W-1:0] from = use_expiry ? base : base + 12'(round / 2);
          automatic int mark;
          automatic int others;
          ack_hold[0] = 1'b1;
          for (int t = 0; t < 2; t++) begin
            queue_tlp(0, 16, 1'b0, 1'b1, 0);
            wait_idle(2000);
          end
          ready_percent = 0;
          for (int t = 0; t < 2 + 2 * round; t++) begin
            queue_tlp(1 + t % 3, 64, 1'b0, 1'b1, 0);
          end
          wait_cycles(400);
          if (!txq_valid || grants_taken == 0) begin
            fail($sformatf("round %0d: no frame held in the output before the replay", round));
          end
          mark = sent_order.size();
          if (use_expiry) begin
            @(posedge clk);
            expiry_valid <= 1'b1;
            expiry_peer <= PEER_W'(0);
            @(posedge clk);
            expiry_valid <= 1'b0;
          end else begin
            rx_event_t fields;
            fields = ack_event(0, from);
            fields.nak = 1'b1;
            schedule_event(0, fields);
          end
          wait_cycles(100);
          ready_percent = 100;
          wait_idle(8000);
          others = 0;
          for (int f = mark + 1; f < sent_order.size(); f++) begin
            if (sent_order[f].flags[FLAG_DATA] && sent_order[f].peer != 0) begin
              others++;
            end
          end
          $display("%0d: round %0d, %s of peer 0 from %0d: %s", cycle, round, use_expiry ? "expiry" : "NAK", from,
                   order_from(mark));
          if (sent_order.size() < mark + 2 || others == 0) begin
            fail($sformatf("round %0d: %0d frames after the event, none for a grant besides the held one", round,
                           sent_order.size() - mark));
          end else if (sent_order[mark].peer == 0 || !sent_order[mark + 1].flags[FLAG_DATA]
                       || sent_order[mark + 1].peer != 0 || sent_order[mark + 1].seq != int'(from)) begin
            fail($sformatf("round %0d: after the held frame, %s left where the replay of peer 0 from %0d was due",
                           round, frame_name(sent_order[mark + 1]), from));
          end
          ack_hold[0] = 1'b0;
          schedule_event(1, ack_event(0, rx_expected[0]));
          wait_idle(4000);
        end
      end

      // Peer 1 has frames base to base + round out, and its next frame is granted behind a long frame to another
      // peer that the held line keeps in the output when NAK base arrives. Peer 1's frames must then leave in
      // sequence from base, each once, the grant being used for the frame after the replay's first.
      "replayorder": begin
        for (int round = 0; round < 4; round++) begin
          automatic logic [SEQ_W-1:0] base = rx_expected[1];
          automatic int granted;
          automatic int mark;
          automatic int next;
          automatic logic in_order;
          automatic string seen;
          rx_event_t fields;
          ack_hold[1] = 1'b1;
          for (int t = 0; t <= round; t++) begin
            queue_tlp(1, 8, 1'b0, 1'b1, 0);
            wait_idle(2000);
          end
          ready_percent = 0;
          queue_tlp(2 + round % 2, 64, 1'b0, 1'b1, 0);
          wait_cycles(200);
          granted = grants_to[1];
          queue_tlp(1, 8, 1'b0, 1'b1, 0);
          wait_cycles(200);
          if (!txq_valid || grants_to[1] == granted) begin
            fail($sformatf("round %0d: peer 1's next frame was not granted behind a held frame before the NAK", round));
          end
          mark = sent_order.size();
          fields = ack_event(1, base);
          fields.nak = 1'b1;
          schedule_event(0, fields);
          wait_cycles(50);
          ready_percent = 100;
          wait_idle(8000);
          next = int'(base);
          in_order = 1'b1;
          seen = "";
          for (int f = mark; f < sent_order.size(); f++) begin
            if (sent_order[f].flags[FLAG_DATA] && sent_order[f].peer == 1) begin
              seen = {seen, $sformatf(" %0d", sent_order[f].seq)};
              in_order = in_order && sent_order[f].seq == next;
              next++;
            end
          end
          $display("%0d: round %0d, NAK %0d: %s", cycle, round, base, order_from(mark));
          if (!in_order || next != int'(base) + round + 2) begin
            fail($sformatf("round %0d: after NAK %0d peer 1 received%s, expected each of %0d to %0d once, in order", round,
                           base, seen, base, int'(base) + round + 1));
          end
          ack_hold[1] = 1'b0;
          schedule_event(1, ack_event(1, rx_expected[1]));
          wait_idle(4000);
        end
      end

      // Peer 1 has frame base out, and the held line keeps a long frame in the output and another as the next
      // frame, so a NAK takes the queued path. A new frame of peer 1 is granted while NAK base arrives, at
      // offsets that sweep the grant's send across the NAK's way through the peer state. Peer 1 must then
      // receive base and base + 1, each once and in order.
      "replaygrant": begin
        for (int offset = 0; offset < 40; offset++) begin
          automatic logic [SEQ_W-1:0] base = rx_expected[1];
          automatic int mark;
          automatic int next;
          automatic logic in_order;
          automatic string seen;
          rx_event_t fields;
          ack_hold[1] = 1'b1;
          queue_tlp(1, 8, 1'b0, 1'b1, 0);
          wait_idle(2000);
          ready_percent = 0;
          queue_tlp(2, 64, 1'b0, 1'b1, 0);
          queue_tlp(3, 8, 1'b0, 1'b1, 0);
          wait_cycles(200);
          if (!txq_valid) begin
            fail($sformatf("offset %0d: no frame held in the output before the NAK", offset));
          end
          mark = sent_order.size();
          fields = ack_event(1, base);
          fields.nak = 1'b1;
          queue_tlp(1, 8, 1'b0, 1'b1, 0);
          schedule_event(offset, fields);
          wait_cycles(100);
          ready_percent = 100;
          wait_idle(8000);
          next = int'(base);
          in_order = 1'b1;
          seen = "";
          for (int f = mark; f < sent_order.size(); f++) begin
            if (sent_order[f].flags[FLAG_DATA] && sent_order[f].peer == 1) begin
              seen = {seen, $sformatf(" %0d", sent_order[f].seq)};
              in_order = in_order && sent_order[f].seq == next;
              next++;
            end
          end
          $display("%0d: offset %0d, NAK %0d: %s", cycle, offset, base, order_from(mark));
          if (!in_order || next != int'(base) + 2) begin
            fail($sformatf("offset %0d: after NAK %0d peer 1 received%s, expected %0d and %0d once, in order", offset,
                           base, seen, base, int'(base) + 1));
          end
          ack_hold[1] = 1'b0;
          schedule_event(1, ack_event(1, rx_expected[1]));
          wait_idle(4000);
        end
      end

      // A NAK to peer 2 is raised, then a restart answer to peer 3, while the held line keeps a data frame to
      // peer 1 in the output. The answer must leave before the NAK.
      "answerfirst": begin
        automatic int waits [3] = '{2, 40, 300};
        foreach (waits[round]) begin
          automatic int mark;
          automatic int answer_place;
          automatic int nak_place;
          rx_event_t fields;
          ready_percent = 0;
          queue_tlp(1, 64, 1'b0, 1'b1, 0);
          wait_cycles(300);
          if (!txq_valid) begin
            fail($sformatf("round %0d: no frame held in the output before the NAK", round));
          end
          mark = sent_order.size();
          fields = ack_event(2, rx_expected[2]);
          fields.send_nak = 1'b1;
          schedule_event(0, fields);
          wait_cycles(waits[round]);
          fields = '0;
          fields.peer = PEER_W'(3);
          fields.restart = 1'b1;
          fields.restart_new = 1'b1;
          fields.restart_number = RESTART_W'(200 + round);
          schedule_event(0, fields);
          wait_cycles(50);
          ready_percent = 100;
          wait_idle(8000);
          answer_place = -1;
          nak_place = -1;
          for (int f = mark; f < sent_order.size(); f++) begin
            if (sent_order[f].flags[FLAG_RESTART_ACK] && sent_order[f].peer == 3 && answer_place < 0) begin
              answer_place = f - mark;
            end
            if (sent_order[f].flags[FLAG_NAK] && sent_order[f].peer == 2 && nak_place < 0) begin
              nak_place = f - mark;
            end
          end
          $display("%0d: round %0d, answer %0d cycles after the NAK: %s", cycle, round, waits[round], order_from(mark));
          if (answer_place < 0 || nak_place < 0 || answer_place > nak_place) begin
            fail($sformatf("round %0d: restart answer at place %0d, NAK at place %0d after the held frame", round,
                           answer_place, nak_place));
          end
        end
      end

      // With ACK_DELAY 0 to 7 restart frames follow each other closely. None may leave after the answer has
      // ended the wait: a frame whose first beat leaves in the first cycle after it was chosen before.
      "restartstop": begin
        for (int delay = 0; delay < 8; delay++) begin
          automatic int frames_before = restart_frames;
          automatic int late_before = late_restarts;
          automatic int waited = 0;
          cfg.ack_delay = 16'(delay);
          wait_cycles(2);
          table_write(2, FIELD_CTRL, {15'd0, 1'b1, 2'd0, 6'd2, 7'd0, 1'b1});
          while (!peer_restarting[2] && waited < 20) begin
            wait_cycles(1);
            waited++;
          end
          while (peer_restarting[2] && waited < 2000) begin
            wait_cycles(1);
            waited++;
          end
          wait_cycles(200);
          $display("%0d: ACK_DELAY %0d: %0d restart frames, %0d after the wait ended", cycle, delay,
                   restart_frames - frames_before, late_restarts - late_before);
          if (peer_restarting[2] || restart_frames == frames_before) begin
            fail($sformatf("ACK_DELAY %0d: the handshake did not run and end (%0d restart frames)", delay,
                           restart_frames - frames_before));
          end
          if (late_restarts != late_before) begin
            fail($sformatf("ACK_DELAY %0d: %0d restart frames left after the answer ended the wait", delay,
                           late_restarts - late_before));
          end
          for (int t = 0; t < 3; t++) begin
            queue_tlp(2, 8, 1'b0, 1'b1, 0);
          end
          wait_idle(4000);
        end
        cfg.ack_delay = 16'd64;
      end

      // grant-driven closes, each followed by the grant's own send, the earliest read of the slot, while the
      // slot still holds the descriptor of a frame of other size a ring turn earlier
      "slotreuse": begin
        race_log = 1'b1;
        for (int k = 0; k < 48; k++) begin
          grants_enabled <= 1'b0;
          wait_cycles(2);
          for (int t = 0; t <= k % 3; t++) begin
            if ((k + t) % 7 == 3) begin
              queue_tlp(0, 1, 1'b1, 1'b1, 0);
            end else begin
              queue_tlp(0, $urandom_range(1, 48), 1'b0, 1'b1, 0);
            end
          end
          // a TLP of another peer moves the writer away, so the engine closes peer 0's frame
          if (k % 2 == 1) begin
            queue_tlp(2, $urandom_range(1, 8), 1'b0, 1'b1, 0);
          end
          wait_cycles(k % 16);
          grants_enabled <= 1'b1;
          wait_idle(4000);
        end
        $display("FIGURE tx_close_to_data_lookup_cycles %0d", data_lookup_gap);
        if (slot_changes[0] < 16) begin
          fail($sformatf("only %0d sends found another descriptor in their slot", slot_changes[0]));
        end
        if (writer_closes[0] == 0 || engine_closes[0] == 0) begin
          fail($sformatf("%0d writer and %0d engine closes", writer_closes[0], engine_closes[0]));
        end
      end

      // A leftover expiry meets the grant's close of the open frame. It follows the last ACK at the boundary by
      // 1 to 5 cycles, because the pacer takes the progress of that ACK 5 cycles after it.
      "expiryrace": begin
        race_log = 1'b1;
        ack_hold[1] = 1'b1;
        queue_tlp(1, 8, 1'b0, 1'b1, 0);
        wait_idle(2000);
        if ($value$plusargs("lead=%d", only_lead)) begin
          for (int round = 0; round < 3; round++) begin
            for (int delay = 0; delay < 15; delay++) begin
              race_round(1, 1'b0, delay, only_lead);
            end
          end
        end else begin
          for (int lead = 5; lead >= 1; lead--) begin
            for (int delay = 0; delay < 15; delay++) begin
              race_round(1, 1'b0, delay, lead);
            end
          end
        end
        check_race_sweep(1);
        ack_hold[1] = 1'b0;
        schedule_event(1, ack_event(1, rx_expected[1]));
        wait_idle(4000);
      end

      // a NAK for the newest frame arrives around its close
      "nakrace": begin
        race_log = 1'b1;
        ack_hold[1] = 1'b1;
        queue_tlp(1, 8, 1'b0, 1'b1, 0);
        wait_idle(2000);
        for (int round = 0; round < 3; round++) begin
          for (int delay = 0; delay < 15; delay++) begin
            race_round(1, 1'b1, delay, 0);
          end
        end
        check_race_sweep(1);
        ack_hold[1] = 1'b0;
        schedule_event(1, ack_event(1, rx_expected[1]));
        wait_idle(4000);
      end

      // a core reset in mid-traffic, then at once small frames through every slot of peer 0, whose slots still
      // hold the descriptors of large frames from before the reset
      "resetslots": begin
        race_log = 1'b1;
        for (int k = 0; k < 24; k++) begin
          queue_tlp(0, $urandom_range(40, 64), 1'b0, 1'b1, 0);
          queue_tlp(0, $urandom_range(40, 64), 1'b0, 1'b1, 0);
          wait_cycles(120);
        end
        wait_idle(20000);
        if (slot_sent_valid[RING_DEPTH-1:0] != '1) begin
          fail($sformatf("slots of peer 0 used before the reset: %h", slot_sent_valid[RING_DEPTH-1:0]));
        end

        frames_checked = 1'b0;
        for (int t = 0; t < 40; t++) begin
          queue_tlp(t % active_peers, 32, 1'b0, 1'b0, 0);
        end
        wait_cycles(200);
        @(posedge clk);
        rst_t <= 1'b1;
        wait_cycles(4);
        send_queue.delete();
        event_queue.delete();
        rst_t <= 1'b0;
        for (int p = 0; p < active_peers; p++) begin
          forget_peer(p);
          expected_beats[p][0].delete();
          expected_beats[p][1].delete();
        end
        slot_renewed = '0;
        frames_checked = 1'b1;

        @(posedge clk);
        for (int k = 0; k < 24; k++) begin
          queue_tlp(0, 1 + (k % 5), 1'b0, 1'b1, 0);
          if (k % 3 == 0) begin
            queue_tlp(1, 1 + (k % 4), 1'b0, 1'b1, 0);
          end
          wait_cycles(40 + k % 8);
        end
        wait_idle(20000);
        if (slot_renewed[RING_DEPTH-1:0] != '1 || renewed_changes[0] < RING_DEPTH) begin
          fail($sformatf("after the reset, slots %h of peer 0 used, %0d of them with a new descriptor",
                         slot_renewed[RING_DEPTH-1:0], renewed_changes[0]));
        end
        for (int c = 0; c < COUNTERS; c++) begin
          if (c != CNT_FRAMES_SENT && c != CNT_FRAMES_REPLAYED) begin
            expected_counts[c] = counts[c];
          end
        end
        replayed_frames = counts[CNT_FRAMES_REPLAYED];
        data_frames = counts[CNT_FRAMES_SENT];
      end

      // an ACK frees the pages of frames whose replay still reads them, and another peer's TLPs wait to take them
      "ackreplay": begin
        ack_hold[0] = 1'b1;
        ready_percent = 50;
        for (int delay = 0; delay < 60; delay += 3) begin
          for (int t = 0; t < 5; t++) begin
            queue_tlp(0, $urandom_range(40, 64), 1'b0, 1'b1, 0);
          end
          wait_idle(4000);
          @(posedge clk);
          expiry_valid <= 1'b1;
          expiry_peer <= PEER_W'(0);
          @(posedge clk);
          expiry_valid <= 1'b0;
          wait_cycles(delay);
          schedule_event(0, ack_event(0, rx_expected[0]));
          for (int t = 0; t < 8; t++) begin
            queue_tlp(1, 64, 1'b0, 1'b1, 0);
          end
          wait_idle(4000);
        end
        if (replayed_frames < 20) begin
          fail($sformatf("%0d frames replayed", replayed_frames));
        end
        ack_hold[0] = 1'b0;
      end

      // Jobs that wait behind a held line leave in the sender's order once it runs: the first frame of a replay
      // ahead of the grants already queued, and a restart answer ahead of an earlier NAK. The frame whose first
      // beat is held in the output register leaves first.
      "sendorder": begin
        rx_event_t fields;
        int first_replay;
        int answer_place;
        int nak_place;
        ack_hold[0] = 1'b1;
        for (int t = 0; t < 2; t++) begin
          queue_tlp(0, 16, 1'b0, 1'b1, 0);
          wait_idle(2000);
        end
        ready_percent = 0;
        for (int t = 0; t < 6; t++) begin
          queue_tlp(1 + t % 3, 64, 1'b0, 1'b1, 0);
        end
        wait_cycles(400);
        order_log = 1'b1;
        fields = ack_event(0, 12'd0);
        fields.nak = 1'b1;
        schedule_event(0, fields);
        wait_cycles(100);
        ready_percent = 100;
        wait_idle(8000);
        first_replay = -1;
        for (int f = order_peer.size() - 1; f >= 0; f--) begin
          if (order_flags[f][FLAG_DATA] && order_peer[f] == 0) begin
            first_replay = f;
          end
        end
        if (first_replay < 0 || first_replay > 1 || order_seq[first_replay] != 0) begin
          fail($sformatf("first frame of the replay at place %0d of %0d frames", first_replay, order_peer.size()));
        end
        ack_hold[0] = 1'b0;
        schedule_event(1, ack_event(0, rx_expected[0]));
        wait_idle(4000);

        order_log = 1'b0;
        order_peer.delete();
        order_seq.delete();
        order_flags.delete();
        ready_percent = 0;
        queue_tlp(1, 64, 1'b0, 1'b1, 0);
        wait_cycles(300);
        order_log = 1'b1;
        fields = ack_event(2, rx_expected[2]);
        fields.send_nak = 1'b1;
        schedule_event(0, fields);
        wait_cycles(300);
        fields = '0;
        fields.peer = PEER_W'(3);
        fields.restart = 1'b1;
        fields.restart_new = 1'b1;
        fields.restart_number = 8'd55;
        schedule_event(0, fields);
        wait_cycles(50);
        ready_percent = 100;
        wait_idle(8000);
        answer_place = -1;
        nak_place = -1;
        for (int f = 0; f < order_peer.size(); f++) begin
          if (order_flags[f][FLAG_RESTART_ACK] && order_peer[f] == 3 && answer_place < 0) begin
            answer_place = f;
          end
          if (order_flags[f][FLAG_NAK] && order_peer[f] == 2 && nak_place < 0) begin
            nak_place = f;
          end
        end
        if (answer_place < 0 || nak_place < 0 || answer_place > nak_place) begin
          fail($sformatf("restart answer at place %0d, NAK at place %0d", answer_place, nak_place));
        end
        order_log = 1'b0;
      end

      // The held line keeps the first replayed frame of peer 0 in the output while NAKs, and in the second
      // round expiries, of peers 1 to 5 queue the first frames of their replays, until peer 5's enters the data
      // queue's last place. Grants are held back until the line runs, then every peer must receive its
      // outstanding frames from the window base, each once and in sequence.
      "replayfill": begin
        for (int round = 0; round < 2; round++) begin
          automatic logic use_expiry = round == 1;
          automatic logic [SEQ_W-1:0] base [PEERS];
          automatic int outstanding [PEERS];
          automatic int writes_before;
          automatic int mark;
          automatic string kind = "NAK";
          if (use_expiry) begin
            kind = "expiry";
          end
          for (int p = 0; p < active_peers; p++) begin
            ack_hold[p] = 1'b1;
            base[p] = rx_expected[p];
            outstanding[p] = p == 0 ? 5 : 2 + round;
            for (int t = 0; t < outstanding[p]; t++) begin
              queue_tlp(p, 8 * (t + 1) + p, 1'b0, 1'b1, 0);
              wait_idle(2000);
            end
          end

          // pile up
          grants_enabled = 1'b0;
          ready_percent = 0;
          writes_before = last_place_writes;
          queue_peak = 0;
          mark = sent_order.size();
          for (int p = 0; p < active_peers; p++) begin
            if (use_expiry) begin
              @(posedge clk);
              expiry_valid <= 1'b1;
              expiry_peer <= PEER_W'(p);
              @(posedge clk);
              expiry_valid <= 1'b0;
            end else begin
              rx_event_t fields;
              fields = ack_event(p, base[p]);
              fields.nak = 1'b1;
              schedule_event(0, fields);
            end
            wait_cycles(40);
          end
          $display("%0d: round %0d, %s of peers 0 to %0d: queue peak %0d, %0d writes of the last place", cycle, round,
                   kind, active_peers - 1, queue_peak, last_place_writes - writes_before);
          if (last_place_writes == writes_before) begin
            fail($sformatf("round %0d: no replay entered the last data queue place, so the case cannot judge it",
                           round));
          end

          // release and check each peer's frames
          ready_percent = 100;
          grants_enabled = 1'b1;
          wait_idle(8000);
          $display("%0d: round %0d: %s", cycle, round, order_from(mark));
          for (int p = 0; p < active_peers; p++) begin
            automatic int next = int'(base[p]);
            automatic logic in_order = 1'b1;
            automatic string seen = "";
            for (int f = mark; f < sent_order.size(); f++) begin
              if (sent_order[f].flags[FLAG_DATA] && sent_order[f].peer == p) begin
                seen = {seen, $sformatf(" %0d", sent_order[f].seq)};
                in_order = in_order && sent_order[f].seq == next;
                next++;
              end
            end
            if (!in_order || next != int'(base[p]) + outstanding[p]) begin
              fail($sformatf("round %0d: after the %s peer %0d received%s, expected each of %0d to %0d once, in order",
                             round, kind, p, seen, base[p], int'(base[p]) + outstanding[p] - 1));
            end
            ack_hold[p] = 1'b0;
            schedule_event(1 + p, ack_event(p, rx_expected[p]));
          end
          wait_idle(4000);
        end
      end

      // Peers 0 and 1 keep the line full of granted data frames, peer 2 only receives, and peer 3 waits with a
      // non-posted TLP for credit. The line drains half a beat a core cycle, below the framer's input rate, so
      // data frames always wait. When an ACK-only frame falls due, one data frame may be on the line and one
      // more may begin ahead of it (specification, ACK-only frames), so it must leave within ACK_DELAY and two
      // frames of 94 beats (188 cycles each) of its receive event, with a few cycles for the event's way to the
      // header and the crossing. A credit request has the same bound past the 1.25 RETX_TIMEOUT of its first wait.
      "ackbound": begin
        localparam int LOAD_START = 1000;
        localparam int LOAD_CYCLES = 10000;
        localparam int EVENT_GAP = 800;
        localparam int LATE_FRAMES = 1;
        localparam int PATH_SLACK = 32;
        int ack_bound;
        int credit_bound;
        int feed;
        int line_permille;
        int frame_cycles;
        frame_cycles = (FRAME_BEATS_MAX * 112500 + mac_step - 1) / mac_step;
        ack_bound = int'(cfg.ack_delay) + (LATE_FRAMES + 1) * frame_cycles + PATH_SLACK;
        credit_bound = (int'(cfg.retx_timeout) * 5) / 4 + (LATE_FRAMES + 1) * frame_cycles + 2 * PATH_SLACK;
        feed = 0;

        // steady load, receive events and the blocked TLP
        for (int c = 0; c < LOAD_CYCLES; c++) begin
          @(posedge clk);
          if (send_queue.size() < 40) begin
            queue_tlp(feed % 2, 64, 1'b0, 1'b1, 0);
            feed++;
          end
          mac_window = c >= LOAD_START;
          if (c >= LOAD_START && (c - LOAD_START) % EVENT_GAP == 0 && c + EVENT_GAP <= LOAD_CYCLES) begin
            rx_event_t fields;
            fields = ack_event(2, rx_expected[2]);
            fields.data_accepted = 1'b1;
            schedule_event(0, fields);
          end
          if (c == LOAD_START + 200) begin
            queue_tlp(3, 1, 1'b1, 1'b1, 0);
          end
        end
        mac_window = 1'b0;
        line_permille = mac_slots == 0 ? 0 : (mac_busy * 1000) / mac_slots;
        wait_idle(40000);

        $display("FIGURE tx_ackbound_line_permille %0d", line_permille);
        if (line_permille < 990) begin
          fail($sformatf("the load kept the mac line busy in %0d of %0d slots, so the case cannot judge the bound",
                         mac_busy, mac_slots));
        end
        if (receive_log[2].size() == 0 || np_accept_log.size() != 1) begin
          fail($sformatf("%0d receive events of peer 2 and %0d non-posted TLPs taken, so the case cannot judge",
                         receive_log[2].size(), np_accept_log.size()));
        end

        // each receive event of peer 2 against the first ACK-only frame to it after the event
        for (int k = 0; k < receive_log[2].size(); k++) begin
          automatic int event_cycle = receive_log[2][k];
          automatic int ack_cycle = -1;
          automatic int late = 0;
          for (int f = 0; f < sent_order.size() && ack_cycle < 0; f++) begin
            if (sent_order[f].cycle > event_cycle && sent_order[f].peer == 2 && sent_order[f].flags == 4'd0) begin
              ack_cycle = sent_order[f].cycle;
            end
          end
          for (int f = 0; f < sent_order.size(); f++) begin
            if (sent_order[f].flags[FLAG_DATA] && sent_order[f].cycle > event_cycle + int'(cfg.ack_delay) + PATH_SLACK
                && (ack_cycle < 0 || sent_order[f].cycle < ack_cycle)) begin
              late++;
            end
          end
          $display("%0d: receive event of peer 2 at %0d, ACK-only frame at %0d, %0d data frames began after it fell due",
                   cycle, event_cycle, ack_cycle, late);
          if (ack_cycle < 0) begin
            fail($sformatf("no ACK-only frame to peer 2 after its receive event at %0d", event_cycle));
          end else if (ack_cycle - event_cycle > ack_bound) begin
            fail($sformatf("ACK-only frame to peer 2 left %0d cycles after its receive event at %0d, bound %0d, behind %0d data frames begun after it fell due",
                           ack_cycle - event_cycle, event_cycle, ack_bound, late));
          end else if (late > LATE_FRAMES) begin
            fail($sformatf("ACK-only frame to peer 2 for the receive event at %0d left behind %0d data frames begun after it fell due",
                           event_cycle, late));
          end
        end

        // the credit request of peer 3
        if (np_accept_log.size() == 1) begin
          automatic int request = -1;
          for (int r = 0; r < credit_log[3].size() && request < 0; r++) begin
            if (credit_log[3][r] > np_accept_log[0]) begin
              request = credit_log[3][r];
            end
          end
          $display("%0d: non-posted TLP of peer 3 taken at %0d, first credit request at %0d", cycle, np_accept_log[0],
                   request);
          if (request < 0) begin
            fail($sformatf("no credit request of peer 3 after its TLP was taken at %0d", np_accept_log[0]));
          end else if (request - np_accept_log[0] > credit_bound) begin
            fail($sformatf("credit request of peer 3 left %0d cycles after its TLP was taken at %0d, bound %0d",
                           request - np_accept_log[0], np_accept_log[0], credit_bound));
          end
        end
      end

      // Peers 4 to 7 restart unanswered, so their restart frames keep the sender busy, while a granted frame of
      // peer 1 waits as the next data frame with its pool reads begun. Peer 1 is then restarted by software, or
      // disabled and enabled again, or goes down on its DOWN_LIMIT-th expiry and is restarted. Its drop must
      // end without that frame being sent, and so must the drop of peer 2, restarted just after. From then on
      // peer 1 may receive only frames of TLPs queued after that point, after the restart answer and in
      // sequence from 0.
      "dropnext": begin
        localparam int TARGET = 1;
        localparam int OTHER = 2;
        localparam int DROP_BOUND = 40;
        localparam int EFFECT_SLACK = 4;
        automatic string modes [3] = '{"restart", "disable", "down"};
        cfg.ack_delay = 16'd4;
        foreach (modes[round]) begin
          automatic string mode = modes[round];
          automatic int waited = 0;
          automatic int effect = -1;
          automatic int other_write = -1;
          automatic int answered = -1;
          automatic int due_seq = 0;
          automatic int target_drop;
          automatic int other_drop;
          automatic string seen = "";
          automatic int busy_write = -1;
          watch_peer = TARGET;
          watched.delete();

          // one frame out and one expiry ahead of the down
          if (mode == "down") begin
            cfg.down_limit = 4'd2;
            ack_hold[TARGET] = 1'b1;
            queue_tlp(TARGET, 8, 1'b0, 1'b1, 0);
            wait_idle(2000);
            @(posedge clk);
            expiry_valid <= 1'b1;
            expiry_peer <= PEER_W'(TARGET);
            @(posedge clk);
            expiry_valid <= 1'b0;
            wait_idle(2000);
          end

          // restart frames keep the sender busy, and the grant's frame waits as the next data frame
          for (int p = 4; p < 8; p++) begin
            answer_held[p] = 1'b1;
            table_write(p, FIELD_CTRL, {15'd0, 1'b1, 2'd0, 6'(p), 7'd0, 1'b1});
            if (p == 4) begin
              busy_write = cycle;
            end
          end
          wait_cycles(100);
          $display("%0d: round %0d (%s): drop of peer 4 with nothing waiting ended %0d cycles after its restart", cycle,
                   round, mode, pace_reset_at[4] - busy_write);
          queue_tlp(TARGET, 16, 1'b0, 1'b0, 0);
          while (!(dut.u_sender.next_valid && dut.u_sender.next_queued && int'(dut.u_sender.next_peer) == TARGET)
                 && waited < 1000) begin
            wait_cycles(1);
            waited++;
          end
          wait_cycles(30);
          if (!(dut.u_sender.next_valid && dut.u_sender.next_queued && int'(dut.u_sender.next_peer) == TARGET)
              || (!dut.u_sender.issue_active && dut.u_sender.credits == 4'd8) || peer_restarting[7:4] != 4'hf) begin
            fail($sformatf("round %0d (%s): no frame of peer 1 waits as the next data frame behind restart frames, so the case cannot judge it",
                           round, mode));
          end

          // restart, disable or down
          watch_mark = tag_counter;
          if (mode == "restart") begin
            table_write(TARGET, FIELD_CTRL, {15'd0, 1'b1, 2'd0, 6'(TARGET), 7'd0, 1'b1});
          end else if (mode == "disable") begin
            table_write(TARGET, FIELD_CTRL, {18'd0, 6'(TARGET), 7'd0, 1'b0});
          end else begin
            @(posedge clk);
            expiry_valid <= 1'b1;
            expiry_peer <= PEER_W'(TARGET);
            @(posedge clk);
            expiry_valid <= 1'b0;
            for (int c = 0; c < 20 && !peer_down[TARGET]; c++) begin
              wait_cycles(1);
            end
            if (!peer_down[TARGET]) begin
              fail($sformatf("round %0d (%s): peer 1 not down after its expiry %0d", round, mode, cfg.down_limit));
            end
          end
          effect = cycle;
          table_write(OTHER, FIELD_CTRL, {15'd0, 1'b1, 2'd0, 6'(OTHER), 7'd0, 1'b1});
          other_write = cycle;
          expected_counts[CNT_INFLIGHT_DROPPED] += mode == "down" ? 2 : 1;

          // both drops end while the line stays busy
          wait_cycles(DROP_BOUND + 20);
          target_drop = pace_reset_at[TARGET] >= effect - 2 ? pace_reset_at[TARGET] - effect : -1;
          other_drop = pace_reset_at[OTHER] >= other_write - 2 ? pace_reset_at[OTHER] - other_write : -1;
          $display("%0d: round %0d (%s): drop of peer 1 ended %0d cycles after the %s, drop of peer 2 %0d cycles after its restart",
                   cycle, round, mode, target_drop, mode, other_drop);
          if (target_drop < 0 || target_drop > DROP_BOUND) begin
            fail($sformatf("round %0d (%s): drop of peer 1 not ended %0d cycles after the %s at %0d, while its frame waits as the next one",
                           round, mode, DROP_BOUND, mode, effect));
          end
          if (other_drop < 0 || other_drop > DROP_BOUND) begin
            fail($sformatf("round %0d (%s): drop of peer 2 not ended %0d cycles after its restart at %0d",
                           round, mode, DROP_BOUND, other_write));
          end

          // the handshake of peer 1 runs to its answer
          if (mode == "disable") begin
            table_write(TARGET, FIELD_CTRL, {18'd0, 6'(TARGET), 7'd0, 1'b1});
          end else if (mode == "down") begin
            ack_hold[TARGET] = 1'b0;
            table_write(TARGET, FIELD_CTRL, {15'd0, 1'b1, 2'd0, 6'(TARGET), 7'd0, 1'b1});
          end
          for (int c = 0; c < 1000 && answered < 0; c++) begin
            wait_cycles(1);
            if (!peer_restarting[TARGET] && c >= 4) begin
              answered = cycle;
            end
          end
          if (answered < 0) begin
            fail($sformatf("round %0d (%s): peer 1 still restarting", round, mode));
          end
          for (int t = 0; t < 2; t++) begin
            queue_tlp(TARGET, 8 + 8 * t, 1'b0, 1'b1, 0);
          end
          wait_cycles(200);
          answer_held = '0;
          wait_idle(8000);

          // data frames of peer 1 begun after the point
          for (int w = 0; w < watched.size(); w++) begin
            seen = {seen, $sformatf(" %0d@%0d", watched[w].seq, watched[w].first)};
            if (watched[w].stale) begin
              seen = {seen, "(old)"};
            end
          end
          $display("%0d: round %0d (%s) at %0d, answer at %0d, peer 1 received:%s", cycle, round, mode, effect, answered,
                   seen);
          for (int w = 0; w < watched.size(); w++) begin
            if (watched[w].first > effect + EFFECT_SLACK) begin
              if (watched[w].stale) begin
                fail($sformatf("round %0d (%s): data frame %0d of peer 1 began at %0d, after the %s at %0d, with TLPs queued before it",
                               round, mode, watched[w].seq, watched[w].first, mode, effect));
              end else if (watched[w].first < answered) begin
                fail($sformatf("round %0d (%s): data frame %0d of peer 1 began at %0d, before the restart answer at %0d",
                               round, mode, watched[w].seq, watched[w].first, answered));
              end
              if (watched[w].seq != due_seq) begin
                fail($sformatf("round %0d (%s): data frame of peer 1 with sequence %0d began at %0d where %0d was due after the %s",
                               round, mode, watched[w].seq, watched[w].first, due_seq, mode));
              end
              due_seq = watched[w].seq + 1;
            end
          end
          if (due_seq == 0) begin
            fail($sformatf("round %0d (%s): no data frame of peer 1 after the %s", round, mode, mode));
          end
          cfg.down_limit = 4'd8;
        end
        watch_peer = -1;
        cfg.ack_delay = 16'd64;
      end

      default: begin
        fail({"unknown test ", test_name});
      end
    endcase

    // everything sent, acknowledged and freed
    for (int p = 0; p < TEST_PEERS; p++) begin
      for (int c = 0; c < 2; c++) begin
        if (expected_beats[p][c].size() != 0) begin
          fail($sformatf("peer %0d class %0d: %0d beats never framed", p, c, expected_beats[p][c].size()));
        end
      end
    end
    wait_cycles(300);
    if (dut.u_framer.free_count < 8'(POOL_PAGES - active_peers)) begin
      fail($sformatf("%0d pages free at the end", dut.u_framer.free_count));
    end
    if (counts[CNT_FRAMES_SENT] != data_frames) begin
      fail($sformatf("FRAMES_SENT %0d, frames seen %0d", counts[CNT_FRAMES_SENT], data_frames));
    end
    if (counts[CNT_FRAMES_REPLAYED] != replayed_frames) begin
      fail($sformatf("FRAMES_REPLAYED %0d, replays seen %0d", counts[CNT_FRAMES_REPLAYED], replayed_frames));
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (counts[c] != expected_counts[c] && c != CNT_FRAMES_SENT && c != CNT_FRAMES_REPLAYED) begin
        fail($sformatf("counter %0d counted %0d, expected %0d", c, counts[c], expected_counts[c]));
      end
    end
    if (busy_t || busy_r) begin
      fail("busy at the end");
    end
    if (gating && stopped_cycles == 0) begin
      fail("region T did not stop at the end");
    end
    $display("end state: restarting %h down %h enable %h closed %h sent %h open %h", peer_restarting, peer_down,
             peer_enable, dut.closed[31:0], dut.sent[31:0], dut.u_framer.open_valid);
    $display("%s: %0d TLPs, %0d data frames, %0d replayed, %0d restart, %0d ack, %0d grants, %0d zero reports, %0d cycles",
             test_name, tlps_seen, data_frames, replayed_frames, restart_frames, ack_frames, grants_taken, zero_reports, cycle);
    if (errors == 0 && tlps_seen == tlps_queued) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d of %0d TLPs)", errors, tlps_seen, tlps_queued);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
