module rx_path_tb;
  import teb_pkg::*;

  localparam logic [15:0] ETHERTYPE = 16'h88b5;
  localparam logic [47:0] LOCAL_MAC = 48'h02_11_22_33_44_55;

  // outcome of one frame as the receive rules give it
  typedef enum int {
    OUT_ACCEPT,
    OUT_DUPLICATE,
    OUT_OUT_OF_ORDER,
    OUT_REFUSE,
    OUT_BAD_FCS,
    OUT_BAD_HEADER,
    OUT_DROPPED,
    OUT_CONTROL
  } outcome_e;

  typedef struct {
    logic [127:0] beats [$];
    int cls;
    int dwords;
  } tlp_t;

  typedef struct {
    int peer;
    logic [3:0] flags;
    int seq;
    int ack;
    int np_limit;
    int ts;
    int echo;
    bit echo_valid;
    int restart_number;
    bit bad_fcs;
    bit bad_header;
    bit may_refuse;
    bit must_refuse;
    bit credit_request;
    tlp_t tlps [$];
  } frame_t;

  typedef struct {
    logic [127:0] beats [$];
    int cls;
    int dwords;
    int posted_before;
    int peer;
  } expect_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  config_t cfg;
  logic [TS_W-1:0] now = '0;
  logic rxq_valid = 1'b0;
  logic [BEAT_W-1:0] rxq_data = '0;
  logic [KEEP_W-1:0] rxq_keep = '1;
  logic rxq_last = 1'b0;
  logic rxq_user = 1'b0;
  logic tlp_out_valid;
  logic [BEAT_W-1:0] tlp_out_data;
  logic tlp_out_sop;
  logic tlp_out_eop;
  logic [DWEN_W-1:0] tlp_out_dwen;
  logic [2:0] credit = '0;
  logic [PEERS-1:0] peer_enable;
  logic [PEERS*48-1:0] peer_mac;
  logic [PEERS-1:0] peer_restarting = '0;
  logic rx_event_valid;
  rx_event_t rx_event;
  logic rtt_valid;
  logic [PEER_W-1:0] rtt_peer;
  logic [TS_W-1:0] rtt_echo;
  logic [PEER_W-1:0] hdr_peer = '0;
  logic [SEQ_W-1:0] hdr_ack;
  logic [SEQ_W-1:0] hdr_np_limit;
  logic hdr_echo_valid;
  logic [TS_W-1:0] hdr_echo;
  logic [COUNTERS-1:0] count_inc;
  logic busy_x;

  always #1 clk = !clk;

  teb_rx_path dut (
    .clk_x              (clk_x),
    .clk_x_free         (clk),
    .rst_x              (rst),
    .gate_open_x        (gate_open),
    .scan_en            (1'b0),
    .cfg                (cfg),
    .now                (now),
    .rxq_valid          (rxq_valid),
    .rxq_data           (rxq_data),
    .rxq_keep           (rxq_keep),
    .rxq_last           (rxq_last),
    .rxq_user           (rxq_user),
    .tlp_out_valid      (tlp_out_valid),
    .tlp_out_data       (tlp_out_data),
    .tlp_out_sop        (tlp_out_sop),
    .tlp_out_eop        (tlp_out_eop),
    .tlp_out_dwen       (tlp_out_dwen),
    .tlp_out_credit_p   (credit[0]),
    .tlp_out_credit_np  (credit[1]),
    .tlp_out_credit_cpl (credit[2]),
    .peer_enable        (peer_enable),
    .peer_mac           (peer_mac),
    .peer_restarting    (peer_restarting),
    .rx_event_valid     (rx_event_valid),
    .rx_event           (rx_event),
    .rtt_valid          (rtt_valid),
    .rtt_peer           (rtt_peer),
    .rtt_echo           (rtt_echo),
    .hdr_peer           (hdr_peer),
    .hdr_ack            (hdr_ack),
    .hdr_np_limit       (hdr_np_limit),
    .hdr_echo_valid     (hdr_echo_valid),
    .hdr_echo           (hdr_echo),
    .count_inc          (count_inc),
    .busy_x             (busy_x)
  );

  // bench state
  longint edges = 0;
  int errors = 0;
  int checks = 0;
  frame_t pending [$];
  logic [129:0] beat_queue [$];
  int gap_percent = 0;
  bit credit_open [3] = '{1'b0, 1'b0, 1'b0};
  longint credit_edges_posted [$];
  longint credit_edges_np [$];
  longint credit_edges_cpl [$];
  int credit_given [3] = '{0, 0, 0};
  int tlps_started [3] = '{0, 0, 0};
  expect_t expected_posted [$];
  expect_t expected_np [$];
  expect_t expected_cpl [$];
  int posted_accepted = 0;
  int posted_out = 0;
  int counters [COUNTERS];
  int events_seen = 0;
  int model_expected [PEERS];
  bit model_nak_sent [PEERS];
  bit model_restart_seen [PEERS];
  int model_restart_number [PEERS];
  int refused_seen = 0;
  int accepted_seen = 0;
  longint egress_beats = 0;
  longint egress_first = -1;
  longint egress_last = 0;
  bit in_tlp = 1'b0;
  logic [127:0] out_beats [$];
  int out_dwen_errors = 0;
  logic [TS_W-1:0] arrival_of [PEERS];
  int ts_of [PEERS];
  bit echo_expected [PEERS];
  int ack_request_due [PEERS];
  longint ack_request_since [PEERS];
  longint ack_request_last [PEERS];
  int ack_requests_seen = 0;
  longint ack_wait_worst = 0;
  int ack_due_most = 0;

  // regional gate as the clock control builds it: the enable register samples
  // the work at an edge, is held 8 cycles, and the gated clock pulses at the
  // next edge
  bit gated = 1'b0;
  logic gate_open = 1'b1;
  logic gate_latched = 1'b1;
  logic clk_x;
  int gate_hold = 0;
  longint gate_closed_edges = 0;
  logic work_x;

  assign work_x = busy_x || beat_queue.size() != 0 || credit != '0;
  assign clk_x = clk && gate_latched;

  always @(posedge clk) begin
    if (rst || !gated || work_x) begin
      gate_open <= 1'b1;
      gate_hold <= 8;
    end else if (gate_hold != 0) begin
      gate_open <= 1'b1;
      gate_hold <= gate_hold - 1;
    end else begin
      gate_open <= 1'b0;
    end
    gate_closed_edges <= gate_closed_edges + longint'(!gate_open);
  end

  always @(negedge clk) begin
    gate_latched <= gate_open;
  end

  function automatic int expected_size(int cls);
    case (cls)
      0: return expected_posted.size();
      1: return expected_np.size();
      default: return expected_cpl.size();
    endcase
  endfunction

  function automatic void fail(string what);
    errors++;
    $display("FAIL at edge %0d: %s", edges, what);
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      fail(what);
    end
  endfunction

  function automatic logic [47:0] mac_of(int peer);
    return 48'h0a_00_00_00_00_00 | 48'(peer * 257 + 1);
  endfunction

  // TLP builder, dword n of the TLP in bits 32(n mod 4) of beat n/4
  function automatic tlp_t make_tlp(int cls, int length, bit four_dw);
    tlp_t t;
    logic [2:0] fmt;
    logic [4:0] kind;
    int header;
    int dwords;
    logic [31:0] words [$];
    header = four_dw ? 4 : 3;
    case (cls)
      0: begin
        fmt = four_dw ? 3'b011 : 3'b010;
        kind = 5'b00000;
        dwords = header + length;
      end
      1: begin
        if (length == 0) begin
          fmt = four_dw ? 3'b001 : 3'b000;
          kind = 5'b00000;
          dwords = header;
          length = 4;
        end else begin
          fmt = 3'b011;
          kind = 5'b01100;
          header = 4;
          dwords = header + length;
        end
      end
      default: begin
        fmt = (length == 0) ? 3'b000 : 3'b010;
        kind = 5'b01010;
        dwords = header + length;
        if (length == 0) begin
          length = 1;
        end
      end
    endcase
    words.push_back({fmt, kind, 14'h0, 10'(length)});
    for (int n = 1; n < dwords; n++) begin
      words.push_back($urandom());
    end
    while (words.size() % 4 != 0) begin
      words.push_back(32'h0);
    end
    for (int b = 0; b < words.size() / 4; b++) begin
      t.beats.push_back({words[4 * b + 3], words[4 * b + 2], words[4 * b + 1], words[4 * b]});
    end
    t.cls = cls;
    t.dwords = dwords;
    return t;
  endfunction

  function automatic frame_t new_frame(int peer, int seq);
    frame_t f;
    f.peer = peer;
    f.flags = 4'b1000;
    f.seq = seq;
    f.ack = 7;
    f.np_limit = 9;
    f.ts = $urandom_range(0, 65535);
    f.echo = $urandom_range(0, 65535);
    f.echo_valid = 1'b1;
    f.restart_number = 0;
    f.bad_fcs = 1'b0;
    f.bad_header = 1'b0;
    f.may_refuse = 1'b0;
    f.must_refuse = 1'b0;
    f.credit_request = 1'b0;
    return f;
  endfunction

  function automatic frame_t control_frame(int peer, logic [3:0] flags, int ack, int number);
    frame_t f;
    f = new_frame(peer, 0);
    f.flags = flags;
    f.ack = ack;
    f.restart_number = number;
    return f;
  endfunction

  // frame to beats, with the corruptions that the header checks must catch
  function automatic void frame_body(frame_t f, int corrupt, int index, ref logic [127:0] body [$]);
    logic [127:0] beat0;
    logic [127:0] beat1;
    logic [47:0] source;
    logic [47:0] destination;
    logic [15:0] type_field;
    int length;
    int p_count;
    int np_count;
    int cpl_count;
    body.delete();
    length = 2;
    p_count = 0;
    np_count = 0;
    cpl_count = 0;
    foreach (f.tlps[i]) begin
      length += f.tlps[i].beats.size();
      foreach (f.tlps[i].beats[b]) begin
        body.push_back(f.tlps[i].beats[b]);
      end
      case (f.tlps[i].cls)
        0: p_count++;
        1: np_count++;
        default: cpl_count++;
      endcase
    end
    if (f.credit_request) begin
      np_count = 1;
    end
    source = mac_of(f.peer);
    destination = LOCAL_MAC;
    type_field = ETHERTYPE;
    if (index < 0) begin
      index = f.peer;
    end
    case (corrupt)
      1: type_field = 16'h0800;
      2: source = source ^ 48'h1;
      3: destination = destination ^ 48'h100;
      4: p_count = p_count + 1;
      5: body.delete(body.size() - 1);
      default: ;
    endcase
    for (int k = 0; k < 6; k++) begin
      beat0[8 * k +: 8] = destination[8 * (5 - k) +: 8];
      beat0[8 * (6 + k) +: 8] = source[8 * (5 - k) +: 8];
    end
    beat0[103:96] = type_field[15:8];
    beat0[111:104] = type_field[7:0];
    beat0[119:116] = (corrupt == 6) ? 4'd2 : 4'd1;
    beat0[115:112] = f.flags;
    beat0[127:120] = 8'(index);
    beat1 = '0;
    beat1[11:0] = 12'(f.seq);
    beat1[23:12] = 12'(f.ack);
    beat1[35:24] = 12'(f.np_limit);
    beat1[51:36] = 16'(f.ts);
    beat1[67:52] = 16'(f.echo);
    beat1[68] = f.echo_valid;
    beat1[75:69] = 7'(length);
    beat1[80:76] = 5'(p_count);
    beat1[85:81] = 5'(np_count);
    beat1[90:86] = 5'(cpl_count);
    beat1[98:91] = 8'(f.restart_number);
    body.push_front(beat1);
    body.push_front(beat0);
    while (body.size() < 4) begin
      body.push_back('0);
    end
  endfunction

  task automatic send_frame(frame_t f, int corrupt = 0, int index = -1);
    logic [127:0] body [$];
    frame_body(f, corrupt, index, body);
    foreach (body[b]) begin
      beat_queue.push_back({b == body.size() - 1, (b == body.size() - 1) && f.bad_fcs, body[b]});
    end
    pending.push_back(f);
  endtask

  // a frame whose first kept beats arrive, then the rest after a pause
  task automatic send_paused_frame(frame_t f, int kept, int pause);
    logic [127:0] body [$];
    frame_body(f, 0, -1, body);
    pending.push_back(f);
    foreach (body[b]) begin
      beat_queue.push_back({b == body.size() - 1, 1'b0, body[b]});
      if (b == kept - 1) begin
        wait (beat_queue.size() == 0);
        wait_edges(pause);
      end
    end
  endtask

  // the first kept beats of a frame, then one beat with last and user high and
  // unknown data, as the crossing ends a frame cut by a mac reset
  task automatic send_cut_frame(frame_t f, int kept);
    logic [127:0] body [$];
    frame_body(f, 0, -1, body);
    for (int b = 0; b < kept; b++) begin
      beat_queue.push_back({2'b00, body[b]});
    end
    beat_queue.push_back({2'b11, 128'bx});
    f.bad_fcs = 1'b1;
    pending.push_back(f);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while ((beat_queue.size() != 0 || pending.size() != 0 || busy_x) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, "bench drained in time");
  endtask

  // drive beats and credits at the falling edge
  // The arrival is now while beat 1 of the last frame sits in the deframer's
  // input register, one cycle after it was driven.
  int sent_last_edge [$];
  int driven_index = 0;
  bit arrival_due = 1'b0;
  logic [TS_W-1:0] last_arrival;
  always @(negedge clk) begin
    logic [129:0] word;
    rxq_valid <= 1'b0;
    rxq_last <= 1'b0;
    rxq_user <= 1'b0;
    if (arrival_due) begin
      last_arrival = now;
      arrival_due = 1'b0;
    end
    if (!rst && gate_open && beat_queue.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
      word = beat_queue.pop_front();
      rxq_valid <= 1'b1;
      rxq_data <= word[127:0];
      rxq_user <= word[128];
      rxq_last <= word[129];
      arrival_due = driven_index == 1;
      driven_index = word[129] ? 0 : driven_index + 1;
      if (word[129]) begin
        sent_last_edge.push_back(int'(edges + 1));
      end
    end
    for (int c = 0; c < 3; c++) begin
      credit[c] <= 1'b0;
      if (!rst && credit_open[c] && credit_given[c] - tlps_started[c] < 100) begin
        credit[c] <= 1'b1;
        credit_given[c]++;
        case (c)
          0: credit_edges_posted.push_back(edges + 1);
          1: credit_edges_np.push_back(edges + 1);
          default: credit_edges_cpl.push_back(edges + 1);
        endcase
      end
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    now <= now + 16'd1;
  end

  // the receive rules, evaluated when the frame's verdict is due
  function automatic outcome_e judge(frame_t f, output bit send_nak, output bit restart_new);
    bit data;
    outcome_e result;
    data = f.flags[3];
    send_nak = 1'b0;
    restart_new = 1'b0;
    if (f.bad_fcs) begin
      return OUT_BAD_FCS;
    end
    if (f.bad_header) begin
      return OUT_BAD_HEADER;
    end
    if (f.flags[1] && (!model_restart_seen[f.peer] || model_restart_number[f.peer] != f.restart_number)) begin
      restart_new = 1'b1;
      model_restart_seen[f.peer] = 1'b1;
      model_restart_number[f.peer] = f.restart_number;
      model_expected[f.peer] = 0;
      model_nak_sent[f.peer] = 1'b0;
    end
    if (!data) begin
      return OUT_CONTROL;
    end
    if (peer_restarting[f.peer] || restart_new) begin
      return OUT_DROPPED;
    end
    if (f.seq == model_expected[f.peer]) begin
      if (f.must_refuse) begin
        result = OUT_REFUSE;
      end else begin
        result = OUT_ACCEPT;
      end
    end else if (((f.seq - model_expected[f.peer]) & 12'hfff) >= 2048) begin
      result = OUT_DUPLICATE;
    end else begin
      result = OUT_OUT_OF_ORDER;
      send_nak = !model_nak_sent[f.peer];
      model_nak_sent[f.peer] = 1'b1;
    end
    return result;
  endfunction

  task automatic apply(frame_t f, outcome_e result);
    if (result == OUT_ACCEPT) begin
      model_expected[f.peer] = (model_expected[f.peer] + 1) % 4096;
      model_nak_sent[f.peer] = 1'b0;
      foreach (f.tlps[i]) begin
        expect_t e;
        e.beats = f.tlps[i].beats;
        e.cls = f.tlps[i].cls;
        e.dwords = f.tlps[i].dwords;
        e.posted_before = posted_accepted;
        e.peer = f.peer;
        case (e.cls)
          0: expected_posted.push_back(e);
          1: expected_np.push_back(e);
          default: expected_cpl.push_back(e);
        endcase
        if (e.cls == 0) begin
          posted_accepted++;
        end
      end
      accepted_seen++;
    end
    if (result == OUT_REFUSE) begin
      model_nak_sent[f.peer] = 1'b1;
      refused_seen++;
    end
  endtask

  // verdicts, events and counters, four edges after the last beat is taken
  always @(negedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      counters[k] += int'(count_inc[k]);
    end
    if (rx_event_valid) begin
      events_seen++;
    end
    if (sent_last_edge.size() != 0 && edges == sent_last_edge[0] + 3) begin
      frame_t f;
      outcome_e want;
      bit send_nak;
      bit restart_new;
      bit emit;
      bit running;
      bit repeated;
      void'(sent_last_edge.pop_front());
      f = pending.pop_front();
      want = judge(f, send_nak, restart_new);
      if (want == OUT_ACCEPT && f.may_refuse && count_inc[CNT_RX_REFUSED]) begin
        want = OUT_REFUSE;
        model_nak_sent[f.peer] = 1'b1;
      end
      if (want == OUT_REFUSE) begin
        send_nak = 1'b1;
        model_nak_sent[f.peer] = 1'b1;
      end
      apply(f, want);
      running = !peer_restarting[f.peer];
      emit = !(want inside {OUT_BAD_FCS, OUT_BAD_HEADER}) && (running || f.flags[1] || f.flags[2]);
      repeated = f.flags[1] && !restart_new;
      check(count_inc[CNT_RX_ACCEPTED] == (want == OUT_ACCEPT), $sformatf("accepted count, frame seq %0d peer %0d want %s", f.seq, f.peer, want.name()));
      check(count_inc[CNT_RX_DUPLICATE] == (want == OUT_DUPLICATE), "duplicate count");
      check(count_inc[CNT_RX_OUT_OF_ORDER] == (want == OUT_OUT_OF_ORDER), "out of order count");
      check(count_inc[CNT_RX_REFUSED] == (want == OUT_REFUSE), "refused count");
      check(count_inc[CNT_RX_BAD_FCS] == (want == OUT_BAD_FCS), "bad fcs count");
      check(count_inc[CNT_RX_BAD_HEADER] == (want == OUT_BAD_HEADER), $sformatf("bad header count, want %s", want.name()));
      check(count_inc[CNT_INFLIGHT_DROPPED] == (want == OUT_DROPPED), "inflight dropped count");
      check(rx_event_valid == emit, $sformatf("event emitted, want %0d", emit));
      if (rx_event_valid && emit) begin
        check(rx_event.peer == PEER_W'(f.peer), "event peer");
        check(rx_event.data_accepted == (want == OUT_ACCEPT), "event data_accepted");
        check(rx_event.duplicate == (want == OUT_DUPLICATE || (running && f.credit_request)), "event duplicate");
        check(rx_event.send_nak == send_nak, $sformatf("event send_nak, want %0d", send_nak));
        check(rx_event.ack_valid == (running && !repeated), "event ack_valid");
        check(rx_event.nak == (running && f.flags[0]), "event nak");
        check(rx_event.ack == SEQ_W'(f.ack), "event ack");
        check(rx_event.np_limit == SEQ_W'(f.np_limit), "event np_limit");
        check(rx_event.restart == f.flags[1], "event restart");
        check(rx_event.restart_new == restart_new, "event restart_new");
        check(rx_event.restart_ack == f.flags[2], "event restart_ack");
        check(rx_event.restart_number == RESTART_W'(f.restart_number), "event restart number");
      end
      check(rtt_valid == (emit && running && !repeated && f.echo_valid), "rtt valid");
      if (rtt_valid) begin
        check(rtt_peer == PEER_W'(f.peer) && rtt_echo == TS_W'(f.echo), "rtt fields");
      end
    end else begin
      check(!rtt_valid && count_inc == '0, "no verdict output between verdicts");
      if (rx_event_valid) begin
        check(rx_event.duplicate && !rx_event.ack_valid && !rx_event.data_accepted && !rx_event.send_nak
              && !rx_event.nak && !rx_event.restart && !rx_event.restart_new && !rx_event.restart_ack,
              "an event between verdicts is an ACK request");
        check(ack_request_due[rx_event.peer] > 0, $sformatf("ACK request for peer %0d after a non-posted TLP left", rx_event.peer));
        if (ack_request_due[rx_event.peer] > 0) begin
          check(edges - ack_request_since[rx_event.peer] <= 32,
                $sformatf("ACK request %0d cycles after the non-posted TLP left", edges - ack_request_since[rx_event.peer]));
          if (edges - ack_request_since[rx_event.peer] > ack_wait_worst) begin
            ack_wait_worst = edges - ack_request_since[rx_event.peer];
          end
          ack_request_due[rx_event.peer] = 0;
          // a TLP whose last beat leaves at this edge raised its request
          // after this event was issued, so it waits for an event of its own
          if (ack_request_last[rx_event.peer] == edges) begin
            ack_request_due[rx_event.peer] = 1;
            ack_request_since[rx_event.peer] = edges;
          end
        end
        ack_requests_seen++;
      end
    end
  end

  // control outputs are known from the end of reset on
  always @(negedge clk) begin
    if (!rst) begin
      check(!$isunknown({tlp_out_valid, tlp_out_sop, tlp_out_eop, tlp_out_dwen, rx_event_valid, rtt_valid, count_inc, busy_x}),
            "control output unknown after reset");
      check(!$isunknown({hdr_ack, hdr_np_limit, hdr_echo_valid}), "header lookup unknown after reset");
    end
  end

  // egress: order, contents, dword enables, credits and continuity
  int out_class;
  always @(negedge clk) begin
    if (tlp_out_valid) begin
      egress_beats++;
      if (egress_first < 0) begin
        egress_first = edges;
      end
      egress_last = edges;
      if (tlp_out_sop) begin
        check(!in_tlp, "sop inside a TLP");
        in_tlp = 1'b1;
        out_beats.delete();
        case (tlp_out_data[28:24])
          5'b00000: out_class = tlp_out_data[30] ? 0 : 1;
          5'b01100: out_class = 1;
          default: out_class = 2;
        endcase
        tlps_started[out_class]++;
        begin
          longint pulse;
          pulse = -1;
          case (out_class)
            0: if (credit_edges_posted.size() != 0) pulse = credit_edges_posted.pop_front();
            1: if (credit_edges_np.size() != 0) pulse = credit_edges_np.pop_front();
            default: if (credit_edges_cpl.size() != 0) pulse = credit_edges_cpl.pop_front();
          endcase
          check(pulse >= 0, "TLP left with a credit");
          check(pulse <= edges - 4, "credit used from the second cycle after its pulse");
        end
      end else begin
        check(in_tlp, "beat outside a TLP");
      end
      out_beats.push_back(tlp_out_data);
      if (tlp_out_eop) begin
        expect_t e;
        in_tlp = 1'b0;
        if (expected_size(out_class) == 0) begin
          fail($sformatf("unexpected TLP of class %0d", out_class));
        end else begin
          case (out_class)
            0: e = expected_posted.pop_front();
            1: e = expected_np.pop_front();
            default: e = expected_cpl.pop_front();
          endcase
          check(out_beats.size() == e.beats.size(), $sformatf("TLP length %0d, want %0d", out_beats.size(), e.beats.size()));
          foreach (e.beats[b]) begin
            if (b < out_beats.size()) begin
              check(out_beats[b] === e.beats[b], $sformatf("TLP beat %0d data", b));
            end
          end
          check(tlp_out_dwen == ((e.dwords % 4 == 0) ? 4'hf : 4'((1 << (e.dwords % 4)) - 1)), "last dwen");
          if (out_class == 1 && ack_request_due[e.peer] == 0) begin
            ack_request_due[e.peer] = 1;
            ack_request_since[e.peer] = edges;
            if (ack_request_due.sum() > ack_due_most) begin
              ack_due_most = ack_request_due.sum();
            end
          end
          if (out_class == 1) begin
            ack_request_last[e.peer] = edges;
          end
          if (out_class == 0) begin
            posted_out++;
          end else begin
            check(posted_out >= e.posted_before, "non-posted or completion passed an earlier posted TLP");
          end
        end
      end else begin
        check(tlp_out_dwen == 4'hf, "dwen of a middle beat");
      end
    end else begin
      check(!in_tlp, "gap inside a TLP");
    end
  end

  task automatic check_lookup(int peer, int ack, int np_limit);
    @(negedge clk);
    hdr_peer = PEER_W'(peer);
    #0.1;
    check(hdr_ack == SEQ_W'(ack), $sformatf("hdr_ack of peer %0d is %0d, want %0d", peer, hdr_ack, ack));
    check(hdr_np_limit == SEQ_W'(np_limit), $sformatf("hdr_np_limit of peer %0d is %0d, want %0d", peer, hdr_np_limit, np_limit));
  endtask

  function automatic tlp_t posted(int length);
    return make_tlp(0, length, 1'b0);
  endfunction

  int seq_of [PEERS];

  task automatic send_data(int peer, tlp_t tlps [$], bit may_refuse = 1'b0);
    frame_t f;
    f = new_frame(peer, seq_of[peer]);
    f.tlps = tlps;
    f.may_refuse = may_refuse;
    send_frame(f);
    seq_of[peer]++;
  endtask

  // peers whose receive state no lookup checks, which take the TLPs that spend
  // credits, and the streams
  int spare_peers [5] = '{5, 6, 8, 9, 13};

  // close a class's credits and send TLPs until those already given are spent
  task automatic use_up(int cls);
    int left;
    int spare;
    credit_open[cls] = 1'b0;
    wait_edges(2);
    spare = 0;
    left = (cls == 0) ? credit_edges_posted.size() : (cls == 1) ? credit_edges_np.size() : credit_edges_cpl.size();
    while (left > 0) begin
      tlp_t tlps [$];
      tlps.delete();
      if (cls == 1) begin
        tlps.push_back(make_tlp(1, 0, 1'b0));
        send_data(spare_peers[spare], tlps);
        spare = (spare + 1) % $size(spare_peers);
        left--;
      end else begin
        for (int n = 0; n < 20 && left > 0; n++) begin
          tlps.push_back(make_tlp(cls, 1, 1'b0));
          left--;
        end
        send_data(spare_peers[0], tlps);
      end
      drain();
    end
    check(((cls == 0) ? credit_edges_posted.size() : (cls == 1) ? credit_edges_np.size() : credit_edges_cpl.size()) == 0,
          $sformatf("credits of class %0d used up", cls));
  endtask

  // with the class's credits held, frames of that class fill its region to
  // exactly 96 beats, and one more beat is refused
  task automatic fill_exactly(int cls, int peer);
    frame_t f;
    use_up(cls);
    send_data(peer, '{make_tlp(cls, 64, 1'b0), make_tlp(cls, 64, 1'b0), make_tlp(cls, 64, 1'b0), make_tlp(cls, 64, 1'b0)});
    send_data(peer, '{make_tlp(cls, 64, 1'b0), make_tlp(cls, 40, 1'b0)});
    f = new_frame(peer, seq_of[peer]);
    f.tlps = '{make_tlp(cls, 1, 1'b0)};
    f.must_refuse = 1'b1;
    send_frame(f);
    wait_edges(300);
    credit_open[cls] = 1'b1;
    drain();
    send_data(peer, '{make_tlp(cls, 1, 1'b0)});
    drain();
  endtask

  // frames of posted TLPs filling up to room beats, from four peers, at the
  // mac beat rate (28% of core cycles without a beat) and plentiful credits
  task automatic stream(int room_limit, int peers [4]);
    tlp_t tlps [$];
    int frames;
    int payload;
    gap_percent = 28;
    frames = 0;
    payload = 0;
    refused_seen = 0;
    accepted_seen = 0;
    egress_beats = 0;
    egress_first = -1;
    for (int n = 0; n < 200; n++) begin
      int room;
      tlps.delete();
      room = room_limit;
      while (room > 0) begin
        tlp_t t;
        t = (n % 3 == 0 && room < 20) ? make_tlp(2, 8, 1'b0) : posted($urandom_range(1, 64));
        if (t.beats.size() > room) begin
          break;
        end
        room -= t.beats.size();
        tlps.push_back(t);
      end
      payload += room_limit - room;
      send_data(peers[n % 4], tlps, 1'b1);
      frames++;
    end
    drain(200000);
    gap_percent = 0;
    $display("FIGURE rx_unit_room_%0d_frames %0d accepted %0d refused %0d", room_limit, frames, accepted_seen, refused_seen);
    $display("FIGURE rx_unit_room_%0d_tlp_beats_sent %0d egress_beats %0d in %0d cycles", room_limit, payload, egress_beats, egress_last - egress_first + 1);
    check(refused_seen == 0, $sformatf("every frame of up to %0d TLP beats delivered at the line rate with plentiful credits", room_limit));
  endtask

  // ACK-only frames of the shortest length, back to back while filler_on is
  // set, so that the egress carries only the non-posted TLPs
  bit filler_on = 1'b0;
  int filler_peer = 0;
  always @(negedge clk) begin
    if (filler_on && beat_queue.size() < FRAME_BEATS_MIN) begin
      send_frame(control_frame(filler_peer, 4'b0000, 0, 0));
      filler_peer = (filler_peer + 1) % PEERS;
    end
  end

  int burst_gaps [2] = '{28, 0};

  // one non-posted TLP from each of count peers, held by the credits, then
  // let go together while short frames arrive with gap percent of cycles empty
  task automatic np_burst(int count, int first, int gap);
    use_up(1);
    for (int k = 0; k < count; k++) begin
      send_data((first + k) % PEERS, '{make_tlp(1, 0, 1'b0)});
    end
    wait (pending.size() == 0);
    wait_edges(10);
    gap_percent = gap;
    filler_on = 1'b1;
    wait_edges($urandom_range(20, 40));
    credit_open[1] = 1'b1;
    wait_edges(120);
    filler_on = 1'b0;
    drain();
    gap_percent = 0;
  endtask

  initial begin
    frame_t f;
    tlp_t tlps [$];
    string test_name;
    int frames;
    int refused_before;
    int bad_fcs_before;
    cfg = '0;
    cfg.ethertype = ETHERTYPE;
    cfg.local_mac = LOCAL_MAC;
    peer_enable = '1;
    peer_enable[15] = 1'b0;
    for (int p = 0; p < PEERS; p++) begin
      peer_mac[48 * p +: 48] = mac_of(p);
      model_expected[p] = 0;
      model_nak_sent[p] = 1'b0;
      model_restart_seen[p] = 1'b0;
      seq_of[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    check(test_name inside {"all", "basic", "order", "refuse", "refuse_tlp", "cut", "restart", "echo", "egress_rate",
                            "throughput_half", "throughput", "npackwait"}, $sformatf("test %s exists", test_name));
    gated = $test$plusargs("gated");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    credit_open = '{1'b1, 1'b1, 1'b1};

    if (test_name == "all" || test_name == "basic") begin
      // accepted frame, lookups
      tlps = '{posted(1), posted(2), posted(64), make_tlp(0, 61, 1'b1)};
      send_data(3, tlps);
      drain();
      check_lookup(3, 1, RX_NP_SLOTS_PER_PEER);
      check(counters[CNT_RX_ACCEPTED] == 1, "one frame accepted");

      // duplicate, gap, NAK once per gap, recovery
      f = new_frame(3, 0);
      f.tlps = '{posted(4)};
      send_frame(f);
      f = new_frame(3, 2);
      f.tlps = '{posted(4)};
      send_frame(f);
      f = new_frame(3, 3);
      f.tlps = '{posted(4)};
      send_frame(f);
      seq_of[3] = 1;
      send_data(3, '{posted(8)});
      f = new_frame(3, 3);
      f.tlps = '{posted(4)};
      send_frame(f);
      drain();
      check_lookup(3, 2, RX_NP_SLOTS_PER_PEER);

      // bad FCS, then the same frame whole
      f = new_frame(3, 2);
      f.tlps = '{posted(5), posted(9)};
      f.bad_fcs = 1'b1;
      send_frame(f);
      seq_of[3] = 2;
      send_data(3, '{posted(5), posted(9)});
      drain();

      // header checks
      for (int c = 1; c <= 6; c++) begin
        if (c == 3) begin
          continue;
        end
        f = new_frame(4, 0);
        f.tlps = '{posted(6), posted(2)};
        f.bad_header = 1'b1;
        send_frame(f, c);
      end
      f = new_frame(15, 0);
      f.tlps = '{posted(6)};
      f.bad_header = 1'b1;
      send_frame(f);
      f = new_frame(4, 0);
      f.tlps = '{posted(6)};
      f.bad_header = 1'b1;
      send_frame(f, 0, 40);
      f = new_frame(0, 0);
      f.tlps = '{posted(6)};
      f.bad_header = 1'b1;
      send_frame(f, 0, PEERS);
      drain();
      check_lookup(4, 0, RX_NP_SLOTS_PER_PEER);

      // the destination address is not checked
      seq_of[4] = 0;
      f = new_frame(4, 0);
      f.tlps = '{posted(6)};
      send_frame(f, 3);
      seq_of[4]++;
      drain();
      check_lookup(4, 1, RX_NP_SLOTS_PER_PEER);

      // control frames: ACK, NAK, credit request, and a credit request count
      // on a NAK, which is a bad header
      send_frame(control_frame(5, 4'b0000, 17, 0));
      send_frame(control_frame(5, 4'b0001, 12, 0));
      f = control_frame(5, 4'b0000, 17, 0);
      f.credit_request = 1'b1;
      send_frame(f);
      f = control_frame(5, 4'b0001, 12, 0);
      f.credit_request = 1'b1;
      f.bad_header = 1'b1;
      send_frame(f);
      drain();
    end

    if (test_name == "all" || test_name == "order") begin
      // posted credits held: later non-posted and completions wait for them
      use_up(0);
      send_data(6, '{posted(3), make_tlp(1, 0, 1'b0), make_tlp(2, 8, 1'b0), posted(1), make_tlp(2, 0, 1'b0)});
      wait_edges(300);
      check(tlps_started[1] == 0 && tlps_started[2] == 0, "non-posted and completion wait for the posted TLP ahead");
      credit_open[0] = 1'b1;
      drain();

      // non-posted credits held: posted TLPs pass a non-posted one
      use_up(1);
      send_data(7, '{make_tlp(1, 2, 1'b1)});
      send_data(8, '{posted(2), make_tlp(2, 3, 1'b0)});
      wait_edges(300);
      check(tlps_started[0] >= 1, "posted passes a waiting non-posted TLP");
      check_lookup(7, 1, RX_NP_SLOTS_PER_PEER);
      credit_open[1] = 1'b1;
      drain();
      check_lookup(7, 1, RX_NP_SLOTS_PER_PEER + 1);
    end

    if (test_name == "all" || test_name == "refuse") begin
      // fill the posted region with credits held, then a frame is refused
      use_up(0);
      send_data(9, '{posted(64), posted(64), posted(64), posted(64), posted(40)});
      f = new_frame(9, seq_of[9]);
      f.tlps = '{posted(64), posted(12)};
      f.must_refuse = 1'b1;
      send_frame(f);
      f = new_frame(9, seq_of[9] + 1);
      f.tlps = '{posted(4)};
      send_frame(f);
      wait_edges(400);
      credit_open[0] = 1'b1;
      drain();
      send_data(9, '{posted(64), posted(12)});
      drain();
      check(refused_seen == 1, "one frame refused");
    end

    if (test_name == "all" || test_name == "refuse_tlp") begin
      // the 33rd posted descriptor refuses its frame
      refused_before = refused_seen;
      use_up(0);
      tlps.delete();
      for (int n = 0; n < 31; n++) begin
        tlps.push_back(posted(1));
      end
      send_data(6, tlps);
      f = new_frame(6, seq_of[6]);
      f.tlps = '{posted(1), posted(1)};
      f.must_refuse = 1'b1;
      send_frame(f);
      wait_edges(300);
      credit_open[0] = 1'b1;
      drain();
      send_data(6, '{posted(1), posted(1)});
      drain();

      // a completion that finds the region full in its tenth beat
      use_up(2);
      send_data(8, '{make_tlp(2, 64, 1'b0), make_tlp(2, 64, 1'b0), make_tlp(2, 64, 1'b0), make_tlp(2, 64, 1'b0), make_tlp(2, 64, 1'b0)});
      f = new_frame(8, seq_of[8]);
      f.tlps = '{make_tlp(2, 8, 1'b0), make_tlp(2, 64, 1'b0), posted(2)};
      f.must_refuse = 1'b1;
      send_frame(f);
      wait_edges(300);
      credit_open[2] = 1'b1;
      drain();
      send_data(8, '{make_tlp(2, 8, 1'b0), make_tlp(2, 64, 1'b0), posted(2)});
      drain();

      // a non-posted TLP beyond the peer's slots, after a posted one
      use_up(1);
      tlps.delete();
      for (int n = 0; n < RX_NP_SLOTS_PER_PEER; n++) begin
        tlps.push_back(make_tlp(1, 0, 1'b0));
      end
      send_data(9, tlps);
      f = new_frame(9, seq_of[9]);
      f.tlps = '{posted(5), make_tlp(1, 1, 1'b0)};
      f.must_refuse = 1'b1;
      send_frame(f);
      wait_edges(300);
      credit_open[1] = 1'b1;
      drain();
      send_data(9, '{posted(5), make_tlp(1, 1, 1'b0)});
      drain();

      // the refused frames gave back every beat they had taken
      fill_exactly(0, 13);
      fill_exactly(2, 13);
      check(refused_seen - refused_before == 5, $sformatf("five frames refused, saw %0d", refused_seen - refused_before));
    end

    if (test_name == "all" || test_name == "cut") begin
      // frames cut by a mac reset at the header, the first payload beat, inside
      // a TLP and after a non-posted TLP, between good frames
      bad_fcs_before = counters[CNT_RX_BAD_FCS];
      f = new_frame(14, seq_of[14]);
      f.tlps = '{posted(8), make_tlp(1, 0, 1'b0), posted(3)};
      send_cut_frame(f, 1);
      send_data(5, '{posted(4)});
      send_cut_frame(f, 2);
      send_cut_frame(f, 3);
      send_data(5, '{make_tlp(1, 0, 1'b0), posted(9)});
      send_cut_frame(f, 6);
      send_data(14, f.tlps);
      drain();
      check_lookup(14, 1, RX_NP_SLOTS_PER_PEER + 1);
      check(counters[CNT_RX_BAD_FCS] - bad_fcs_before == 4, $sformatf("four cut frames counted, saw %0d", counters[CNT_RX_BAD_FCS] - bad_fcs_before));
      fill_exactly(0, 6);
    end

    if (test_name == "all" || test_name == "restart") begin
      // restart numbers, a repeated restart frame, and a restarting peer
      send_data(10, '{posted(2)});
      send_data(10, '{posted(2)});
      drain();
      check_lookup(10, 2, RX_NP_SLOTS_PER_PEER);
      send_frame(control_frame(10, 4'b0010, 0, 5));
      drain();
      check_lookup(10, 0, RX_NP_SLOTS_PER_PEER);
      send_frame(control_frame(10, 4'b0010, 0, 5));
      seq_of[10] = 0;
      send_data(10, '{posted(2)});
      send_frame(control_frame(10, 4'b0010, 0, 6));
      drain();
      check_lookup(10, 0, RX_NP_SLOTS_PER_PEER);
      peer_restarting[11] = 1'b1;
      wait_edges(4);
      send_data(11, '{posted(2)});
      send_frame(control_frame(11, 4'b0100, 0, 3));
      send_frame(control_frame(11, 4'b0000, 0, 3));
      drain();
      check_lookup(11, 0, RX_NP_SLOTS_PER_PEER);
      peer_restarting[11] = 1'b0;
      seq_of[11] = 0;
      send_data(11, '{posted(2)});
      drain();
      check_lookup(11, 1, RX_NP_SLOTS_PER_PEER);

      // a non-posted TLP still queued at a restart of its peer keeps its slot,
      // so the limit starts at the share less one and rises when it leaves
      use_up(1);
      send_data(1, '{make_tlp(1, 0, 1'b0)});
      wait_edges(100);
      check_lookup(1, 1, RX_NP_SLOTS_PER_PEER);
      send_frame(control_frame(1, 4'b0010, 0, 9));
      wait_edges(100);
      check_lookup(1, 0, RX_NP_SLOTS_PER_PEER - 1);
      credit_open[1] = 1'b1;
      drain();
      check_lookup(1, 0, RX_NP_SLOTS_PER_PEER);
      seq_of[1] = 0;

      // the same while this side waits for its own restart answer, with the
      // TLP leaving before the answer, so that it is not counted twice
      use_up(1);
      send_data(2, '{make_tlp(1, 0, 1'b0)});
      wait_edges(100);
      peer_restarting[2] = 1'b1;
      check_lookup(2, 0, RX_NP_SLOTS_PER_PEER - 1);
      wait_edges(4);
      check_lookup(2, 0, RX_NP_SLOTS_PER_PEER - 1);
      credit_open[1] = 1'b1;
      wait_edges(100);
      check_lookup(2, 0, RX_NP_SLOTS_PER_PEER);
      peer_restarting[2] = 1'b0;
      drain();
      check_lookup(2, 0, RX_NP_SLOTS_PER_PEER);
      seq_of[2] = 0;
      model_expected[2] = 0;
    end

    if (test_name == "all" || test_name == "echo") begin
      // echo is the TS advanced by the hold time, and dies at 2^15 cycles
      f = new_frame(12, 0);
      f.tlps = '{posted(2)};
      f.ts = 1000;
      send_frame(f);
      drain();
      hdr_peer = PEER_W'(12);
      #0.1;
      check(hdr_echo_valid, "echo valid after an accepted frame");
      check(hdr_ack == 12'd1, "hdr_ack after the echo frame");
      check(hdr_echo == 16'd1000 + (now - last_arrival), $sformatf("echo %0d after %0d cycles held", hdr_echo, now - last_arrival));
      wait_edges(100);
      #0.1;
      check(hdr_echo == 16'd1000 + (now - last_arrival), "echo advances with now");
      wait_edges(32767 - int'(TS_W'(now - last_arrival)));
      #0.1;
      check(hdr_echo_valid && TS_W'(now - last_arrival) == 16'd32767, "echo valid when held 2^15 - 1 cycles");
      check(hdr_echo == 16'd1000 + 16'd32767, "echo when held 2^15 - 1 cycles");
      wait_edges(1);
      #0.1;
      check(!hdr_echo_valid, "echo invalid when held 2^15 cycles");
      wait_edges(33000);
      #0.1;
      check(!hdr_echo_valid, "echo stays invalid after now wraps");

      // frames whose last beat comes just before and just after the TS has
      // been held for 2^15 cycles
      f = new_frame(13, seq_of[13]);
      f.tlps = '{posted(2), posted(2)};
      f.ts = 2000;
      send_paused_frame(f, 3, 32740);
      seq_of[13]++;
      drain();
      hdr_peer = PEER_W'(13);
      #0.1;
      check(TS_W'(now - last_arrival) < 16'd32768 && hdr_echo_valid, "echo of a slow frame valid below 2^15 cycles");
      check(hdr_echo == 16'd2000 + (now - last_arrival), "echo of a slow frame");
      wait_edges(32767 - int'(TS_W'(now - last_arrival)));
      #0.1;
      check(hdr_echo_valid, "echo of a slow frame valid when held 2^15 - 1 cycles");
      wait_edges(1);
      #0.1;
      check(!hdr_echo_valid, "echo of a slow frame invalid when held 2^15 cycles");
      f = new_frame(0, seq_of[0]);
      f.tlps = '{posted(2), posted(2)};
      send_paused_frame(f, 3, 32768);
      seq_of[0]++;
      drain();
      hdr_peer = PEER_W'(0);
      #0.1;
      check(hdr_ack == 12'd1 && !hdr_echo_valid, "a frame held 2^15 cycles before its last beat records no echo");
    end

    if (test_name == "all" || test_name == "egress_rate") begin
      // queued one-beat TLPs of two classes leave in consecutive cycles
      use_up(0);
      use_up(2);
      for (int n = 0; n < 2; n++) begin
        tlps.delete();
        for (int k = 0; k < 15; k++) begin
          tlps.push_back(posted(1));
          tlps.push_back(make_tlp(2, 0, 1'b0));
        end
        send_data(8, tlps);
      end
      wait_edges(200);
      egress_beats = 0;
      egress_first = -1;
      credit_open = '{1'b1, 1'b1, 1'b1};
      drain();
      $display("FIGURE rx_unit_egress_rate_beats %0d in %0d cycles", egress_beats, egress_last - egress_first + 1);
      check(egress_beats == 60 && egress_last - egress_first + 1 == 60, "egress sustains one beat per cycle");
    end

    if (test_name == "all" || test_name == "throughput_half") begin
      stream(46, '{5, 6, 8, 9});
    end

    if (test_name == "all" || test_name == "throughput") begin
      stream(92, '{6, 8, 9, 13});
    end

    if (test_name == "all" || test_name == "npackwait") begin
      // ACK requests of 1, 3, 8 and all 16 peers against frame events at the
      // mac beat rate and at one beat per cycle
      peer_enable[15] = 1'b1;
      foreach (burst_gaps[g]) begin
        for (int round = 0; round < 3; round++) begin
          np_burst(1, 7 * round + 2, burst_gaps[g]);
          np_burst(3, 5 * round, burst_gaps[g]);
          np_burst(8, 3 * round + 1, burst_gaps[g]);
          np_burst(PEERS, round, burst_gaps[g]);
        end
      end
      peer_enable[15] = 1'b0;
    end

    drain();
    wait_edges(20);
    check(!busy_x, "idle after the tests");
    check(!gated || !gate_open, "gate closed within 20 cycles of the last work");
    $display("FIGURE rx_unit_gate_closed_edges %0d of %0d", gate_closed_edges, edges);
    for (int c = 0; c < 3; c++) begin
      check(expected_size(c) == 0, $sformatf("every expected TLP of class %0d left", c));
    end
    for (int p = 0; p < PEERS; p++) begin
      check(ack_request_due[p] == 0, $sformatf("ACK request of peer %0d issued", p));
    end
    $display("FIGURE rx_unit_ack_requests %0d worst wait %0d cycles, at most %0d peers waiting", ack_requests_seen, ack_wait_worst, ack_due_most);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("rx_path_tb: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
