module loopback_peer_switch (
  input  logic         core_clk,
  output logic         tlp_in_valid,
  input  logic         tlp_in_ready,
  output logic [127:0] tlp_in_data,
  output logic         tlp_in_sop,
  output logic         tlp_in_eop,
  output logic [3:0]   tlp_in_dwen,
  input  logic         tlp_out_valid,
  input  logic [127:0] tlp_out_data,
  input  logic         tlp_out_sop,
  input  logic         tlp_out_eop,
  input  logic [3:0]   tlp_out_dwen,
  output logic         tlp_out_credit_p,
  output logic         tlp_out_credit_np,
  output logic         tlp_out_credit_cpl
);

  typedef struct packed {
    logic sop;
    logic eop;
    logic [3:0] dwen;
    logic [127:0] data;
  } beat_t;

  localparam int PEER_COUNT = 16;
  localparam int SERIAL_COUNT = 16384;
  localparam int ACCEPT_TIMEOUT = 5000;

  int errors = 0;
  int offered [PEER_COUNT];
  int delivered [PEER_COUNT];
  int last_serial [PEER_COUNT];
  int credits_owed = 0;
  longint cycle = 0;

  // beats waiting for the ingress, and every TLP offered, by peer and serial
  beat_t pending [$];
  beat_t sent [int][$];
  bit arrived [int];
  longint arrival_cycle [int];

  initial begin
    tlp_in_valid = 1'b0;
    tlp_in_data = '0;
    tlp_in_sop = 1'b0;
    tlp_in_eop = 1'b0;
    tlp_in_dwen = '0;
    tlp_out_credit_p = 1'b0;
    tlp_out_credit_np = 1'b0;
    tlp_out_credit_cpl = 1'b0;
    foreach (offered[p]) begin
      offered[p] = 0;
      delivered[p] = 0;
      last_serial[p] = -1;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Peer p owns the 16 MiB window from p << 24, and the serial picks a 1 KiB slot in it.
  function automatic logic [31:0] window_base(input int peer);
    return 32'(peer) << 24;
  endfunction

  function automatic int key_of(input int peer, input int serial);
    return peer * SERIAL_COUNT + serial;
  endfunction

  // memory write, 3DW header, payload marked with peer and serial
  function automatic logic [31:0] tlp_dword(input int peer, input int serial, input int length, input int index);
    case (index)
      0: return {3'b010, 5'b00000, 8'd0, 1'b0, 5'd0, 10'(length)};
      1: return {16'h0100, 8'(serial), (length == 1) ? 4'h0 : 4'hF, 4'hF};
      2: return window_base(peer) + 32'(serial * 1024);
      default: return {16'(serial), 8'(peer), 8'(index)};
    endcase
  endfunction

  // queue one MWr of 1 to 64 dwords for the ingress
  task automatic offer_write(input int peer, input int serial, input int length);
    int dwords;
    int beats;
    int key;
    dwords = 3 + length;
    beats = (dwords + 3) / 4;
    key = key_of(peer, serial);
    if (serial < 0 || serial >= SERIAL_COUNT || sent.exists(key)) begin
      $display("ERROR: serial %0d of peer %0d offered twice or out of range", serial, peer);
      errors++;
      return;
    end
    for (int beat = 0; beat < beats; beat++) begin
      beat_t word;
      word.data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * beat + lane < dwords) begin
          word.data[32 * lane +: 32] = tlp_dword(peer, serial, length, 4 * beat + lane);
        end
      end
      word.sop = beat == 0;
      word.eop = beat == beats - 1;
      word.dwen = word.eop ? 4'((1 << (dwords - 4 * beat)) - 1) : 4'hF;
      sent[key].push_back(word);
      pending.push_back(word);
    end
    offered[peer]++;
  endtask

  function automatic int pending_tlps();
    int count;
    count = 0;
    foreach (pending[i]) begin
      count += int'(pending[i].eop);
    end
    return count;
  endfunction

  function automatic bit was_delivered(input int peer, input int serial);
    return arrived.exists(key_of(peer, serial));
  endfunction

  task automatic give_credits(input int count);
    credits_owed += count;
  endtask

  // ingress, beats back to back
  bit taken = 1'b0;
  int held = 0;

  always @(posedge core_clk) begin
    taken <= tlp_in_valid && tlp_in_ready;
    if (tlp_in_valid && !tlp_in_ready) begin
      held <= held + 1;
      if (held == ACCEPT_TIMEOUT) begin
        $display("ERROR: %0t ps: ingress beat not accepted in %0d cycles", $time, ACCEPT_TIMEOUT);
        errors++;
      end
    end else begin
      held <= 0;
    end
  end

  always @(negedge core_clk) begin
    if (!tlp_in_valid || taken) begin
      if (pending.size() > 0) begin
        beat_t word;
        word = pending.pop_front();
        tlp_in_valid = 1'b1;
        tlp_in_data = word.data;
        tlp_in_sop = word.sop;
        tlp_in_eop = word.eop;
        tlp_in_dwen = word.dwen;
      end else begin
        tlp_in_valid = 1'b0;
        tlp_in_data = '0;
        tlp_in_sop = 1'b0;
        tlp_in_eop = 1'b0;
        tlp_in_dwen = '0;
      end
    end
  end

  // Egress check: every TLP is one that was offered, intact, once, and after the earlier serials of its peer.
  beat_t received [$];

  always @(posedge core_clk) begin
    if (tlp_out_valid === 1'b1) begin
      beat_t word;
      word.data = tlp_out_data;
      word.sop = tlp_out_sop;
      word.eop = tlp_out_eop;
      word.dwen = tlp_out_dwen;
      if (word.sop) begin
        received.delete();
      end
      received.push_back(word);
      if (word.eop) begin
        check_received();
        credits_owed++;
      end
    end
  end

  function automatic void check_received();
    logic [31:0] address;
    int peer;
    int serial;
    int key;
    address = received[0].data[95:64];
    peer = int'(address[31:24]);
    serial = int'(address[23:10]);
    key = key_of(peer, serial);
    if (!received[0].sop || peer >= PEER_COUNT || !sent.exists(key)) begin
      $display("ERROR: %0t ps: tlp_out delivered a TLP that was never offered (address 0x%08h)", $time, address);
      errors++;
      return;
    end
    if (arrived.exists(key)) begin
      $display("ERROR: %0t ps: TLP %0d of peer %0d delivered twice", $time, serial, peer);
      errors++;
    end else if (serial < last_serial[peer]) begin
      $display("ERROR: %0t ps: TLP %0d of peer %0d delivered after TLP %0d", $time, serial, peer, last_serial[peer]);
      errors++;
    end
    if (received.size() != sent[key].size()) begin
      $display("ERROR: %0t ps: TLP %0d of peer %0d delivered with %0d beats, %0d offered", $time, serial, peer,
               received.size(), sent[key].size());
      errors++;
    end else begin
      foreach (received[i]) begin
        logic [127:0] mask;
        for (int lane = 0; lane < 4; lane++) begin
          mask[32 * lane +: 32] = {32{sent[key][i].dwen[lane]}};
        end
        if (received[i].sop !== sent[key][i].sop || received[i].eop !== sent[key][i].eop
            || received[i].dwen !== sent[key][i].dwen || (received[i].data & mask) !== (sent[key][i].data & mask)) begin
          $display("ERROR: %0t ps: beat %0d of TLP %0d of peer %0d differs from the one offered", $time, i, serial, peer);
          errors++;
        end
      end
    end
    arrived[key] = 1'b1;
    arrival_cycle[key] = cycle;
    delivered[peer]++;
    if (serial > last_serial[peer]) begin
      last_serial[peer] = serial;
    end
  endfunction

  // posted credits back to the egress, one pulse a cycle
  always @(negedge core_clk) begin
    if (credits_owed > 0 && !tlp_out_credit_p) begin
      tlp_out_credit_p = 1'b1;
      credits_owed--;
    end else begin
      tlp_out_credit_p = 1'b0;
    end
  end

endmodule
