module pacer_tb;
  import teb_pkg::*;

  typedef struct packed {
    logic [TS_W-1:0] srtt;
    logic [11:0] interval;
  } rate_t;

  typedef struct {
    int cycle;
    logic [PEER_W-1:0] peer;
    logic [TS_W-1:0] rtt;
  } sample_t;

  typedef struct {
    int cycle;
    logic [PEER_W-1:0] peer;
    logic [LENGTH_W-1:0] beats;
    logic [TS_W-1:0] time_sent;
  } report_t;

  typedef struct {
    int due;
    logic [PEER_W-1:0] peer;
    logic [LENGTH_W-1:0] beats;
  } pending_report_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  config_t cfg;
  logic [TS_W-1:0] now;
  logic [PEERS-1:0] peer_ready = '0;
  logic [PEERS-1:0] peer_unacked = '0;
  logic [PEERS-1:0] peer_due;
  logic grant_valid;
  logic [PEER_W-1:0] grant_peer;
  logic grant_ready = 1'b0;
  logic sent_valid = 1'b0;
  logic [PEER_W-1:0] sent_peer = '0;
  logic [LENGTH_W-1:0] sent_beats = '0;
  logic progress_valid = 1'b0;
  logic [PEER_W-1:0] progress_peer = '0;
  logic expiry_valid;
  logic [PEER_W-1:0] expiry_peer;
  logic pace_reset_valid = 1'b0;
  logic [PEER_W-1:0] pace_reset_peer = '0;
  logic rtt_valid = 1'b0;
  logic [PEER_W-1:0] rtt_peer = '0;
  logic [TS_W-1:0] rtt_echo = '0;
  logic [COUNTERS-1:0] count_inc;

  always #1 clk = ~clk;

  teb_pacer dut (
    .clk_p            (clk),
    .rst_p            (rst),
    .scan_en          (1'b0),
    .cfg              (cfg),
    .now              (now),
    .peer_ready       (peer_ready),
    .peer_unacked     (peer_unacked),
    .peer_due         (peer_due),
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
    .rtt_valid        (rtt_valid),
    .rtt_peer         (rtt_peer),
    .rtt_echo         (rtt_echo),
    .count_inc        (count_inc)
  );

  int cycle = 0;
  int passes = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit time_reached(input logic [TS_W-1:0] time_now, input logic [TS_W-1:0] time_due);
    logic [TS_W-1:0] lag;
    lag = time_now - time_due;
    return lag < 16'h8000;
  endfunction

  function automatic rate_t rate_update(input rate_t state, input logic [TS_W-1:0] rtt, input config_t settings);
    rate_t result;
    int srtt;
    int excess;
    int interval;
    srtt = (7 * int'(state.srtt) + int'(rtt)) / 8;
    excess = srtt - int'(settings.pace_target);
    interval = int'(state.interval);
    if (excess <= 0) begin
      interval = interval - int'(settings.pace_step);
    end else begin
      interval = interval + (excess >> settings.pace_shift);
    end
    if (interval < int'(settings.pace_min_interval)) begin
      interval = int'(settings.pace_min_interval);
    end else if (interval > int'(settings.pace_max_interval)) begin
      interval = int'(settings.pace_max_interval);
    end
    result.srtt = TS_W'(srtt);
    result.interval = 12'(interval);
    return result;
  endfunction

  // now counts one per cycle
  logic [TS_W-1:0] now_last;
  bit now_seen = 0;

  always @(posedge clk) begin
    if (rst) begin
      now_seen <= 0;
    end else begin
      if (now_seen && now != now_last + 1'b1) begin
        check(0, "now did not advance by one");
      end
      if ($isunknown({now, grant_valid, expiry_valid, count_inc}) || (grant_valid && $isunknown(grant_peer)) || (expiry_valid && $isunknown(expiry_peer))) begin
        check(0, "an output is unknown after reset");
      end
      now_last <= now;
      now_seen <= 1;
    end
  end

  // grant protocol, eligibility tokens and the grant log
  bit token [PEERS];
  bit due_pending [PEERS];
  logic [TS_W-1:0] due_time [PEERS];
  logic [11:0] model_interval [PEERS];
  bit grant_held = 0;
  logic [TS_W-1:0] new_due;
  logic [PEER_W-1:0] grant_held_peer;
  int grant_log [$];
  int grant_cycle_log [$];

  always @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PEERS; p++) begin
        token[p] = 1;
        due_pending[p] = 0;
      end
      grant_held <= 0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        if (due_pending[p] && time_reached(now, due_time[p])) begin
          token[p] = 1;
          due_pending[p] = 0;
        end
      end
      if (grant_held) begin
        check(grant_valid && grant_peer == grant_held_peer, "grant withdrawn or changed before it was taken");
      end
      grant_held <= grant_valid && !grant_ready;
      grant_held_peer <= grant_peer;
      // a second report overrides the first only once it is scheduled, so the earlier time is kept
      if (sent_valid) begin
        new_due = now + TS_W'((int'(model_interval[sent_peer]) * int'(sent_beats)) / 16);
        if (!due_pending[sent_peer] || TS_W'(new_due - now) < TS_W'(due_time[sent_peer] - now)) begin
          due_time[sent_peer] = new_due;
        end
        due_pending[sent_peer] = 1;
      end

      // only a report after the grant's cycle can make the peer eligible again
      if (grant_valid && grant_ready) begin
        check(token[grant_peer] == 1, $sformatf("peer %0d granted without a new eligibility", grant_peer));
        token[grant_peer] = 0;
        due_pending[grant_peer] = 0;
        grant_log.push_back(int'(grant_peer));
        grant_cycle_log.push_back(cycle);
      end
      if (pace_reset_valid) begin
        token[pace_reset_peer] = 1;
        model_interval[pace_reset_peer] = cfg.pace_init_interval;
      end
    end
  end

  // sent reports: none lost, fixed latency, scheduled time
  report_t reports [$];
  bit sent_value_check = 0;
  logic [TS_W-1:0] expected_time;

  always @(posedge clk) begin
    if (rst) begin
      reports.delete();
    end else begin
      if (sent_valid) begin
        reports.push_back('{cycle, sent_peer, sent_beats, now});
      end
      if (dut.schedule_valid) begin
        if (reports.size() == 0) begin
          check(0, "schedule without a sent report");
        end else begin
          check(reports[0].cycle + 4 == cycle, $sformatf("sent report of cycle %0d scheduled at cycle %0d", reports[0].cycle, cycle));
          check(reports[0].peer == dut.schedule_peer, "sent report scheduled for another peer");
          if (sent_value_check) begin
            expected_time = reports[0].time_sent + TS_W'((int'(model_interval[reports[0].peer]) * int'(reports[0].beats)) / 16);
            check(dut.schedule_time == expected_time, $sformatf("peer %0d next send %0d, expected %0d", reports[0].peer, dut.schedule_time, expected_time));
          end
          void'(reports.pop_front());
        end
      end
    end
  end

  // round-trip samples against the reference model
  sample_t samples [$];
  rate_t expected_writes [PEERS][$];
  rate_t model_rate [PEERS];
  bit rate_check = 0;
  int samples_accepted = 0;
  int samples_dropped = 0;
  int writes_checked = 0;
  rate_t last_write [PEERS];
  rate_t observed;
  rate_t expected;

  always @(posedge clk) begin
    if (!rst) begin
      if (rtt_valid) begin
        samples.push_back('{cycle, rtt_peer, now - rtt_echo});
      end
      if (samples.size() > 0 && samples[0].cycle == cycle - 2) begin
        if (count_inc[CNT_RTT_DROPPED]) begin
          samples_dropped++;
        end else begin
          samples_accepted++;
          if (rate_check) begin
            model_rate[samples[0].peer] = rate_update(model_rate[samples[0].peer], samples[0].rtt, cfg);
            expected_writes[samples[0].peer].push_back(model_rate[samples[0].peer]);
          end
        end
        void'(samples.pop_front());
      end else if (count_inc[CNT_RTT_DROPPED]) begin
        check(0, "sample drop counted without a sample");
      end
      if (dut.rate_write_en) begin
        observed = rate_t'(dut.rate_write_data[27:0]);
        last_write[dut.rate_write_addr[PEER_W-1:0]] = observed;
        model_interval[dut.rate_write_addr[PEER_W-1:0]] = observed.interval;
        check(dut.rate_write_data[63:28] == '0, "rate entry has bits set above the smoothed round trip");
        if (rate_check) begin
          if (expected_writes[dut.rate_write_addr[PEER_W-1:0]].size() == 0) begin
            check(0, $sformatf("rate write for peer %0d without an accepted sample", dut.rate_write_addr));
          end else begin
            expected = expected_writes[dut.rate_write_addr[PEER_W-1:0]].pop_front();
            check(observed == expected, $sformatf("peer %0d rate srtt %0d interval %0d, expected srtt %0d interval %0d",
                                                  dut.rate_write_addr, observed.srtt, observed.interval, expected.srtt, expected.interval));
            writes_checked++;
          end
        end
      end
    end
  end

  // retransmit timers
  int last_start [PEERS];
  int start_before [PEERS];
  int unacked_since [PEERS];
  logic [PEERS-1:0] unacked_last = '0;
  logic [PEERS-1:0] unacked_history [3];
  bit progress_last_valid = 0;
  logic [PEER_W-1:0] progress_last_peer;
  int expiries = 0;
  int expiry_slack_max = 0;
  int expiry_slack_min = 1 << 30;
  int elapsed_cycles;
  int timeout_cycles;

  always @(posedge clk) begin
    if (rst) begin
      unacked_last <= '0;
      progress_last_valid <= 0;
      for (int i = 0; i < 3; i++) begin
        unacked_history[i] <= '0;
      end
    end else begin
      timeout_cycles = int'(cfg.retx_timeout);
      check(count_inc[CNT_TIMER_EXPIRIES] == expiry_valid, "expiry counter pulse differs from the expiry pulse");

      // a progress pulse in the cycle before an expiry pulse or in its cycle comes too late to cancel it
      if (expiry_valid) begin
        if (progress_last_valid && progress_last_peer == expiry_peer) begin
          elapsed_cycles = cycle - start_before[expiry_peer];
        end else begin
          elapsed_cycles = cycle - last_start[expiry_peer];
        end
        check((peer_unacked[expiry_peer] || unacked_history[0][expiry_peer] || unacked_history[1][expiry_peer] || unacked_history[2][expiry_peer])
              && cycle - unacked_since[expiry_peer] >= 3, $sformatf("expiry of peer %0d without unacknowledged frames", expiry_peer));
        check(elapsed_cycles >= timeout_cycles && elapsed_cycles <= timeout_cycles + PEERS,
              $sformatf("peer %0d expired %0d cycles after its start, timeout %0d", expiry_peer, elapsed_cycles, timeout_cycles));
        expiry_slack_max = (elapsed_cycles - timeout_cycles > expiry_slack_max) ? elapsed_cycles - timeout_cycles : expiry_slack_max;
        expiry_slack_min = (elapsed_cycles - timeout_cycles < expiry_slack_min) ? elapsed_cycles - timeout_cycles : expiry_slack_min;
        last_start[expiry_peer] = cycle;
        start_before[expiry_peer] = cycle;
        expiries++;
      end

      for (int p = 0; p < PEERS; p++) begin
        if (peer_unacked[p] && !unacked_last[p]) begin
          last_start[p] = cycle;
          start_before[p] = cycle;
          unacked_since[p] = cycle;
        end
      end
      if (progress_valid) begin
        start_before[progress_peer] = last_start[progress_peer];
        last_start[progress_peer] = cycle;
      end
      for (int p = 0; p < PEERS; p++) begin
        if (peer_unacked[p] && cycle - last_start[p] > timeout_cycles + PEERS) begin
          check(0, $sformatf("peer %0d missed its expiry", p));
          last_start[p] = cycle;
        end
      end
      progress_last_valid <= progress_valid;
      progress_last_peer <= progress_peer;
      unacked_last <= peer_unacked;
      unacked_history[0] <= peer_unacked;
      unacked_history[1] <= unacked_history[0];
      unacked_history[2] <= unacked_history[1];
    end
  end

  // a peer is due while it is eligible, and no longer in the cycle after its grant
  logic [PEERS-1:0] granted_last = '0;
  bit reset_last = 1;

  always @(posedge clk) begin
    reset_last <= rst;
    if (rst) begin
      granted_last <= '0;
    end else begin
      if ($isunknown(peer_due)) begin
        check(0, "peer_due is unknown after reset");
      end
      for (int p = 0; p < PEERS; p++) begin
        if (dut.eligible[p] && !peer_due[p]) begin
          check(0, $sformatf("peer %0d eligible but not due%s", p, reset_last ? " in the first cycle after reset" : ""));
        end
        if (granted_last[p] && peer_due[p]) begin
          check(0, $sformatf("peer %0d still due in the cycle after its grant", p));
        end
      end
      granted_last <= (grant_valid && grant_ready) ? PEERS'(1) << grant_peer : '0;
    end
  end

  // sender model: reports every taken grant after a delay
  pending_report_t pending_reports [$];
  bit auto_report = 0;
  int report_delay_max = 0;
  int report_beats_max = 0;
  bit random_ready = 0;

  always @(posedge clk) begin
    if (!rst && auto_report && grant_valid && grant_ready) begin
      pending_reports.push_back('{cycle + 1 + $urandom_range(report_delay_max, 0), grant_peer, LENGTH_W'($urandom_range(report_beats_max, 0))});
    end
  end

  always @(negedge clk) begin
    if (auto_report) begin
      sent_valid = 1'b0;
      foreach (pending_reports[i]) begin
        if (pending_reports[i].due <= cycle) begin
          sent_valid = 1'b1;
          sent_peer = pending_reports[i].peer;
          sent_beats = pending_reports[i].beats;
          pending_reports.delete(i);
          break;
        end
      end
    end
    if (random_ready) begin
      grant_ready = 1'($urandom_range(1, 0));
    end
  end

  // directed stimulus
  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic pace_reset(input int peer);
    step();
    pace_reset_valid = 1'b1;
    pace_reset_peer = PEER_W'(peer);
    step();
    pace_reset_valid = 1'b0;
  endtask

  task automatic present_sample(input int peer, input int rtt);
    rtt_valid = 1'b1;
    rtt_peer = PEER_W'(peer);
    rtt_echo = now - TS_W'(rtt);
  endtask

  task automatic sample(input int peer, input int rtt);
    step();
    present_sample(peer, rtt);
    step();
    rtt_valid = 1'b0;
  endtask

  task automatic report(input int peer, input int beats, output logic [TS_W-1:0] time_sent);
    step();
    sent_valid = 1'b1;
    sent_peer = PEER_W'(peer);
    sent_beats = LENGTH_W'(beats);
    time_sent = now;
    step();
    sent_valid = 1'b0;
  endtask

  task automatic expect_write(input int peer, input int srtt, input int interval);
    int waited;
    waited = 0;
    while (!(dut.rate_write_en && dut.rate_write_addr == 6'(peer)) && waited < 40) begin
      step();
      waited++;
    end
    check(waited < 40, $sformatf("no rate write for peer %0d", peer));
    check(int'(dut.rate_write_data[27:12]) == srtt && int'(dut.rate_write_data[11:0]) == interval,
          $sformatf("peer %0d wrote srtt %0d interval %0d, hand value srtt %0d interval %0d",
                    peer, dut.rate_write_data[27:12], dut.rate_write_data[11:0], srtt, interval));
    step();
  endtask

  task automatic expect_next_send(input int peer, input logic [TS_W-1:0] time_sent, input int delay);
    step(6);
    check(dut.next_send[peer] == time_sent + TS_W'(delay),
          $sformatf("peer %0d next send %0d, hand value %0d", peer, dut.next_send[peer], time_sent + TS_W'(delay)));
  endtask

  // The due bit and the eligible bit come from the same two registers after the compare, so both rise two
  // cycles after now reaches their times, DUE_LEAD cycles apart.
  localparam int DUE_LEAD = 16;
  localparam int DUE_LATENCY = 2;

  task automatic wait_grant(input int peer);
    int waited;
    waited = 0;
    peer_ready[peer] = 1'b1;
    grant_ready = 1'b1;
    while (!(grant_valid && grant_peer == PEER_W'(peer)) && waited < 10) begin
      step();
      waited++;
    end
    check(grant_valid && grant_peer == PEER_W'(peer), $sformatf("peer %0d not granted", peer));
    step();
    peer_ready[peer] = 1'b0;
    check(!peer_due[peer], $sformatf("peer %0d still due after its grant", peer));
  endtask

  task automatic follow_due(input int peer, input logic [TS_W-1:0] next_time, input int limit);
    logic [TS_W-1:0] rise_now;
    bit rose;
    int held;
    rose = 0;
    for (int i = 0; i < limit && !rose; i++) begin
      step();
      if (peer_due[peer]) begin
        rose = 1;
        rise_now = now;
      end
    end
    check(rose, $sformatf("peer %0d never due", peer));
    check(rose && rise_now == next_time - TS_W'(DUE_LEAD) + TS_W'(DUE_LATENCY),
          $sformatf("peer %0d due at now %0d, next send %0d", peer, rise_now, next_time));
    check(!dut.eligible[peer], $sformatf("peer %0d eligible as it became due", peer));

    rose = 0;
    for (int i = 0; i < DUE_LEAD + 10 && !rose; i++) begin
      check(peer_due[peer], $sformatf("peer %0d left due before its grant", peer));
      step();
      rose = dut.eligible[peer];
    end
    check(rose && now == next_time + TS_W'(DUE_LATENCY),
          $sformatf("peer %0d eligible at now %0d, next send %0d", peer, now, next_time));

    held = 0;
    for (int i = 0; i < 50; i++) begin
      held += peer_due[peer];
      step();
    end
    check(held == 50, $sformatf("peer %0d due for %0d of 50 eligible cycles", peer, held));
    wait_grant(peer);
  endtask

  task automatic wait_idle();
    step(12);
  endtask

  task automatic reset_all_peers();
    for (int p = 0; p < PEERS; p++) begin
      pace_reset(p);
    end
    wait_idle();
  endtask

  logic [TS_W-1:0] time_sent;
  int counts [PEERS];
  int start_index;
  int ready_cycle;
  int waited;
  bit order_ok;

  initial begin
    cfg = '0;
    cfg.retx_timeout = 15'd4096;
    cfg.pace_target = 16'd1000;
    cfg.pace_step = 12'd5;
    cfg.pace_shift = 4'd3;
    cfg.pace_min_interval = 12'd22;
    cfg.pace_max_interval = 12'd4095;
    cfg.pace_init_interval = 12'd100;
    for (int p = 0; p < PEERS; p++) begin
      model_interval[p] = cfg.pace_init_interval;
      model_rate[p] = '{cfg.pace_target, cfg.pace_init_interval};
    end
    step(4);
    rst = 1'b0;
    step(4);

    // rate arithmetic, hand-computed cases
    rate_check = 1;
    sent_value_check = 1;
    pace_reset(3);
    step();
    present_sample(3, 1800);
    step();
    present_sample(3, 600);
    step();
    present_sample(3, 200);
    step();
    rtt_valid = 1'b0;
    expect_write(3, 1100, 112);
    expect_write(3, 1037, 116);
    expect_write(3, 932, 111);

    cfg.pace_min_interval = 12'd98;
    sample(5, 500);
    expect_write(5, 937, 98);
    cfg.pace_min_interval = 12'd22;

    cfg.pace_max_interval = 12'd150;
    sample(6, 60000);
    expect_write(6, 8375, 150);
    cfg.pace_max_interval = 12'd4095;

    cfg.pace_shift = 4'd0;
    sample(7, 1080);
    expect_write(7, 1010, 110);
    cfg.pace_shift = 4'd3;

    sample(8, 1008);
    expect_write(8, 1001, 100);
    sample(9, 999);
    expect_write(9, 999, 95);
    sample(10, 1001);
    expect_write(10, 1000, 95);
    wait_idle();

    // send delay, hand-computed cases
    report(3, 94, time_sent);
    expect_next_send(3, time_sent, 652);
    report(6, 17, time_sent);
    expect_next_send(6, time_sent, 159);
    report(1, 1, time_sent);
    expect_next_send(1, time_sent, 6);
    cfg.pace_init_interval = 12'd4095;
    pace_reset(2);
    report(2, 127, time_sent);
    expect_next_send(2, time_sent, 32504);
    cfg.pace_init_interval = 12'd100;

    // a sent report that reads the rate entry in the cycle it is written
    sample(11, 1800);
    waited = 0;
    while (!(dut.clamp_valid && dut.clamp_peer == 5'd11) && waited < 20) begin
      step();
      waited++;
    end
    sent_valid = 1'b1;
    sent_peer = 5'd11;
    sent_beats = 7'd16;
    time_sent = now;
    step();
    sent_valid = 1'b0;
    check(dut.issue_bypass && dut.sent_capture_valid && !dut.rate_read_en, "sent report did not meet the rate write");
    expect_next_send(11, time_sent, 112);
    wait_idle();
    $display("pacer_tb: rate arithmetic done, %0d writes checked", writes_checked);

    // a queue of four: a burst of seven samples for one peer drops the sixth and the seventh
    samples_dropped = 0;
    step();
    for (int i = 0; i < 7; i++) begin
      present_sample(15, 900 + 100 * i);
      step();
    end
    rtt_valid = 1'b0;
    step(60);
    check(samples_dropped == 2, $sformatf("a burst of seven samples dropped %0d", samples_dropped));
    check(expected_writes[15].size() == 0, "the burst left accepted samples unwritten");

    // a pace reset discards a sample of its peer still in the rate pipeline, and the next sample of
    // that peer, which waits behind it, starts from the reset values
    rate_check = 0;
    for (int stage = 0; stage < 2; stage++) begin
      pace_reset(13);
      step();
      present_sample(13, 60000);
      step();
      present_sample(13, 1800);
      step();
      rtt_valid = 1'b0;
      waited = 0;
      while (!(stage == 0 ? dut.clamp_valid && dut.clamp_peer == 5'd13 : dut.average_valid && dut.average_peer == 5'd13) && waited < 20) begin
        step();
        waited++;
      end
      pace_reset_valid = 1'b1;
      pace_reset_peer = 5'd13;
      step();
      pace_reset_valid = 1'b0;
      expect_write(13, 1100, 112);
      step(10);
    end
    model_rate[13] = '{16'd1100, 12'd112};
    rate_check = 1;
    wait_idle();

    // round robin among all peers
    rate_check = 0;
    reset_all_peers();
    grant_log.delete();
    auto_report = 1;
    report_delay_max = 0;
    report_beats_max = 0;
    peer_ready = '1;
    grant_ready = 1'b1;
    step(20 * PEERS);
    peer_ready = '0;
    step(20);
    for (int p = 0; p < PEERS; p++) begin
      counts[p] = 0;
    end
    start_index = 0;
    order_ok = 1;
    for (int i = 0; i < grant_log.size(); i++) begin
      counts[grant_log[i]]++;
      if (i > 0 && grant_log[i] != (grant_log[i - 1] + 1) % PEERS) begin
        order_ok = 0;
      end
      if (i > 0 && grant_cycle_log[i] != grant_cycle_log[i - 1] + 1) begin
        order_ok = 0;
      end
    end
    check(order_ok, "grants to all ready peers were not in rotating order one per cycle");
    for (int p = 1; p < PEERS; p++) begin
      check(counts[p] - counts[0] <= 1 && counts[0] - counts[p] <= 1, $sformatf("peer %0d granted %0d times, peer 0 %0d", p, counts[p], counts[0]));
    end
    $display("pacer_tb: round robin gave %0d grants, peer 0 had %0d", grant_log.size(), counts[0]);

    // round robin among the even peers with a slow taker
    grant_log.delete();
    random_ready = 1;
    for (int p = 0; p < PEERS; p += 2) begin
      peer_ready[p] = 1'b1;
    end
    step(40 * PEERS);
    peer_ready = '0;
    step(40);
    random_ready = 0;
    grant_ready = 1'b1;
    step(10);
    for (int p = 0; p < PEERS; p++) begin
      counts[p] = 0;
    end
    order_ok = 1;
    for (int i = 0; i < grant_log.size(); i++) begin
      counts[grant_log[i]]++;
      if (i > 0 && grant_log[i] != (grant_log[i - 1] + 2) % PEERS) begin
        order_ok = 0;
      end
    end
    check(order_ok, "grants to the even peers were not in rotating order");
    for (int p = 0; p < PEERS; p++) begin
      if (p % 2 == 1) begin
        check(counts[p] == 0, $sformatf("peer %0d granted while not ready", p));
      end else begin
        check(counts[p] - counts[0] <= 1 && counts[0] - counts[p] <= 1, $sformatf("peer %0d granted %0d times, peer 0 %0d", p, counts[p], counts[0]));
      end
    end
    auto_report = 0;
    step(30);

    // a peer idle for 40,000 cycles is granted at once
    pace_reset(12);
    peer_ready[12] = 1'b1;
    grant_ready = 1'b1;
    waited = 0;
    while (!(grant_valid && grant_peer == 5'd12) && waited < 10) begin
      step();
      waited++;
    end
    check(grant_valid && grant_peer == 5'd12, "peer 12 not granted after its reset");
    step();
    peer_ready[12] = 1'b0;
    grant_ready = 1'b0;
    report(12, 94, time_sent);
    step(40000);
    check(!time_reached(now, dut.next_send[12]), "the idle case does not wrap the next-send compare");
    peer_ready[12] = 1'b1;
    grant_ready = 1'b1;
    ready_cycle = cycle;
    waited = 0;
    while (!(grant_valid && grant_peer == 5'd12) && waited < 10) begin
      step();
      waited++;
    end
    check(grant_valid && grant_peer == 5'd12 && waited <= 3, $sformatf("idle peer 12 granted after %0d cycles", waited));
    step();
    peer_ready[12] = 1'b0;
    $display("pacer_tb: idle peer granted %0d cycles after it became ready", waited);
    report(12, 0, time_sent);
    step(10);

    // due peers: a sent report, a second report that moves the time later or earlier, and a grant ahead
    // of the due window after a pace reset
    pace_reset(7);
    step();
    check(peer_due[7] && dut.eligible[7], "peer 7 not due after its pace reset");
    wait_grant(7);
    report(7, 32, time_sent);
    follow_due(7, time_sent + 16'd200, 400);

    report(7, 32, time_sent);
    step(50);
    report(7, 64, time_sent);
    follow_due(7, time_sent + 16'd400, 600);

    report(7, 94, time_sent);
    step(50);
    report(7, 16, time_sent);
    follow_due(7, time_sent + 16'd100, 300);

    report(7, 94, time_sent);
    step(40);
    check(!peer_due[7], "peer 7 due 40 cycles after a report of 587");
    pace_reset(7);
    step();
    check(peer_due[7], "peer 7 not due after its pace reset");
    wait_grant(7);
    waited = 0;
    while (!time_reached(now, time_sent + 16'd600)) begin
      waited += peer_due[7];
      step();
    end
    check(waited == 0, $sformatf("peer 7 granted ahead of its next-send time was due for %0d cycles", waited));
    report(7, 0, time_sent);
    step(10);
    check(peer_due[7] && dut.eligible[7], "peer 7 not due after a report of no beats");
    wait_grant(7);
    report(7, 0, time_sent);
    step(10);
    $display("pacer_tb: due window checked");

    // a report presented up to five cycles before a grant is taken belongs to an earlier frame
    for (int offset = 0; offset <= 5; offset++) begin
      grant_ready = 1'b0;
      peer_ready[14] = 1'b1;
      pace_reset(14);
      waited = 0;
      while (!(grant_valid && grant_peer == 5'd14) && waited < 10) begin
        step();
        waited++;
      end
      check(grant_valid && grant_peer == 5'd14, "peer 14 not granted after its reset");
      sent_valid = 1'b1;
      sent_peer = 5'd14;
      sent_beats = '0;
      grant_ready = offset == 0;
      step();
      sent_valid = 1'b0;
      grant_ready = 1'b0;
      if (offset > 0) begin
        step(offset - 1);
        grant_ready = 1'b1;
        step();
      end
      grant_ready = 1'b1;
      waited = 0;
      for (int i = 0; i < 100; i++) begin
        if (grant_valid && grant_peer == 5'd14) begin
          waited++;
        end
        step();
      end
      check(waited == 0, $sformatf("peer 14 granted again on a report %0d cycles ahead of its grant", offset));
    end
    peer_ready[14] = 1'b0;
    report(14, 0, time_sent);
    step(10);

    // retransmit timers
    cfg.retx_timeout = 15'd300;
    step();
    peer_unacked[4] = 1'b1;
    progress_valid = 1'b1;
    progress_peer = 5'd4;
    step();
    progress_valid = 1'b0;
    step(1000);
    check(expiries >= 3, $sformatf("peer 4 expired %0d times in 1,000 cycles", expiries));
    for (int i = 0; i < 8; i++) begin
      step(200);
      progress_valid = 1'b1;
      progress_peer = 5'd4;
      step();
      progress_valid = 1'b0;
    end
    step(250);
    peer_unacked = '0;
    step(10);
    expiries = 0;
    peer_unacked = '1;
    step(2000);
    check(expiries >= 5 * PEERS, $sformatf("%0d peers expired %0d times in 2,000 cycles", PEERS, expiries));
    for (int i = 0; i < 2000; i++) begin
      step();
      if ($urandom_range(99, 0) == 0) begin
        progress_peer = PEER_W'($urandom_range(PEERS - 1, 0));
        progress_valid = 1'b1;
        peer_unacked[progress_peer] = 1'b0;
      end else if ($urandom_range(3, 0) == 0) begin
        progress_valid = 1'b1;
        progress_peer = PEER_W'($urandom_range(PEERS - 1, 0));
      end else begin
        progress_valid = 1'b0;
      end
      if ($urandom_range(99, 0) == 0) begin
        peer_unacked[$urandom_range(PEERS - 1, 0)] = 1'b1;
      end
    end
    progress_valid = 1'b0;
    peer_unacked = '0;
    step(10);
    cfg.retx_timeout = 15'd4096;
    expiries = 0;
    peer_unacked[15] = 1'b1;
    step(4096 + 40);
    check(expiries == 1, $sformatf("peer 15 expired %0d times at the reset timeout", expiries));
    peer_unacked = '0;
    step(10);
    $display("pacer_tb: timers expired between %0d and %0d cycles after the timeout", expiry_slack_min, expiry_slack_max);

    // a progress pulse while the peer's check is in flight cancels the expiry
    cfg.retx_timeout = 15'd300;
    for (int ahead = 2; ahead <= 4; ahead++) begin
      peer_unacked[9] = 1'b1;
      waited = 0;
      while (!(expiry_valid && expiry_peer == 5'd9) && waited < 400) begin
        step();
        waited++;
      end
      check(waited < 400, "peer 9 did not expire");
      ready_cycle = cycle + PEERS * ((300 + PEERS - 1) / PEERS);
      step();
      while (cycle < ready_cycle - ahead) begin
        step();
      end
      progress_valid = 1'b1;
      progress_peer = 5'd9;
      step();
      progress_valid = 1'b0;
      while (cycle <= ready_cycle + 2) begin
        check(!(expiry_valid && expiry_peer == 5'd9), $sformatf("progress %0d cycles ahead of the expiry did not cancel it", ahead));
        step();
      end
      progress_valid = 1'b1;
      peer_unacked[9] = 1'b0;
      step();
      progress_valid = 1'b0;
      step(10);
    end
    cfg.retx_timeout = 15'd4096;

    // random traffic, no grant twice for one eligibility, no report lost
    cfg.pace_init_interval = 12'd40;
    cfg.pace_min_interval = 12'd40;
    cfg.pace_max_interval = 12'd40;
    reset_all_peers();
    grant_log.delete();
    auto_report = 1;
    report_delay_max = 20;
    report_beats_max = 94;
    random_ready = 1;
    for (int i = 0; i < 20000; i++) begin
      step();
      if (i % 50 == 0) begin
        peer_ready = PEERS'($urandom());
      end
      if ($urandom_range(99, 0) == 0) begin
        pace_reset_valid = 1'b1;
        pace_reset_peer = PEER_W'($urandom_range(PEERS - 1, 0));
      end else begin
        pace_reset_valid = 1'b0;
      end
      if ($urandom_range(9, 0) == 0) begin
        present_sample($urandom_range(PEERS - 1, 0), $urandom_range(3000, 0));
      end else begin
        rtt_valid = 1'b0;
      end
    end
    pace_reset_valid = 1'b0;
    rtt_valid = 1'b0;
    peer_ready = '0;
    step(60);
    auto_report = 0;
    random_ready = 0;
    sent_valid = 1'b0;
    step(10);
    check(grant_log.size() > 63 * PEERS, $sformatf("random traffic gave only %0d grants", grant_log.size()));
    check(pending_reports.size() == 0 && reports.size() == 0, "sent reports left unscheduled");
    $display("pacer_tb: random traffic gave %0d grants", grant_log.size());

    // random samples against the model, with drops
    cfg.pace_init_interval = 12'd100;
    cfg.pace_min_interval = 12'd22;
    cfg.pace_max_interval = 12'd4095;
    cfg.pace_step = 12'd3;
    cfg.pace_shift = 4'd2;
    sent_value_check = 0;
    reset_all_peers();
    for (int p = 0; p < PEERS; p++) begin
      model_rate[p] = '{cfg.pace_target, cfg.pace_init_interval};
      expected_writes[p].delete();
    end
    samples_dropped = 0;
    writes_checked = 0;
    rate_check = 1;
    for (int i = 0; i < 12000; i++) begin
      step();
      if ((i / 500) % 2 == 0 ? $urandom_range(1, 0) == 0 : $urandom_range(5, 0) == 0) begin
        present_sample((i / 1000) % 2 == 0 ? $urandom_range(2, 0) : $urandom_range(PEERS - 1, 0), $urandom_range(2500, 0));
      end else begin
        rtt_valid = 1'b0;
      end
      if ($urandom_range(3, 0) == 0) begin
        sent_valid = 1'b1;
        sent_peer = PEER_W'($urandom_range(PEERS - 1, 0));
        sent_beats = LENGTH_W'($urandom_range(94, 0));
      end else begin
        sent_valid = 1'b0;
      end
    end
    rtt_valid = 1'b0;
    sent_valid = 1'b0;
    wait_idle();
    for (int p = 0; p < PEERS; p++) begin
      check(expected_writes[p].size() == 0, $sformatf("peer %0d has %0d accepted samples never written", p, expected_writes[p].size()));
    end
    check(samples_dropped > 0, "the sample queue never overflowed");
    check(writes_checked > 1000, $sformatf("only %0d rate writes checked", writes_checked));
    $display("pacer_tb: %0d samples accepted, %0d dropped, %0d rate writes checked, now wrapped %0s",
             samples_accepted, samples_dropped, writes_checked, cycle > 65536 ? "yes" : "no");

    $display("pacer_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "pacer_tb failed");
    end
    $finish;
  end

endmodule
