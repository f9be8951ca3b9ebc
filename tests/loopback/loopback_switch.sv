module loopback_switch (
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

  localparam logic [31:0] WINDOW_BASE = 32'h1000_0000;
  localparam int ACCEPT_TIMEOUT = 5000;

  int errors = 0;
  int sent = 0;
  int delivered = 0;
  int credits_owed = 0;
  beat_t expected [$];

  initial begin
    tlp_in_valid = 1'b0;
    tlp_in_data = '0;
    tlp_in_sop = 1'b0;
    tlp_in_eop = 1'b0;
    tlp_in_dwen = '0;
    tlp_out_credit_p = 1'b0;
    tlp_out_credit_np = 1'b0;
    tlp_out_credit_cpl = 1'b0;
  end

  // memory write, 3DW header, payload and digest marked with the serial number
  function automatic logic [31:0] tlp_dword(int serial, int length, bit digest, int index);
    int payload_dwords;
    payload_dwords = (length == 0) ? 1024 : length;
    case (index)
      0: return {3'b010, 5'b00000, 8'd0, digest, 5'd0, 10'(length)};
      1: return {16'h0100, 8'(serial), (payload_dwords == 1) ? 4'h0 : 4'hF, 4'hF};
      2: return WINDOW_BASE + 32'(serial * 1024);
      default: return (index == 3 + payload_dwords) ? {8'(serial), 8'hEC, 16'(index)} : {8'(serial), 8'hA5, 16'(index)};
    endcase
  endfunction

  task automatic send_write(input int serial, input int payload_dwords);
    send_tlp(serial, payload_dwords, 0, 1);
  endtask

  // A TLP that the ingress must drop is sent with expect_out low and is not looked for at the egress.
  task automatic send_tlp(input int serial, input int length, input bit digest, input bit expect_out);
    int dwords;
    int beats;
    int waited;
    dwords = 3 + ((length == 0) ? 1024 : length) + int'(digest);
    beats = (dwords + 3) / 4;
    for (int beat = 0; beat < beats; beat++) begin
      beat_t word;
      word.data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * beat + lane < dwords) begin
          word.data[32 * lane +: 32] = tlp_dword(serial, length, digest, 4 * beat + lane);
        end
      end
      word.sop = beat == 0;
      word.eop = beat == beats - 1;
      word.dwen = word.eop ? 4'((1 << (dwords - 4 * beat)) - 1) : 4'hF;
      if (expect_out) begin
        expected.push_back(word);
      end
      @(negedge core_clk);
      tlp_in_valid = 1'b1;
      tlp_in_data = word.data;
      tlp_in_sop = word.sop;
      tlp_in_eop = word.eop;
      tlp_in_dwen = word.dwen;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (!tlp_in_ready && waited < ACCEPT_TIMEOUT);
      if (!tlp_in_ready) begin
        $display("ERROR: %0t ps: beat %0d of TLP %0d not accepted in %0d cycles", $time, beat, serial, waited);
        errors++;
        break;
      end
    end
    @(negedge core_clk);
    tlp_in_valid = 1'b0;
    tlp_in_data = '0;
    tlp_in_sop = 1'b0;
    tlp_in_eop = 1'b0;
    tlp_in_dwen = '0;
    sent++;
  endtask

  task automatic give_credits(input int count);
    credits_owed += count;
  endtask

  // egress check, valid dwords only
  always @(posedge core_clk) begin
    if (tlp_out_valid === 1'b1) begin
      if (expected.size() == 0) begin
        $display("ERROR: %0t ps: tlp_out beat with no TLP outstanding", $time);
        errors++;
      end else begin
        beat_t word;
        logic [127:0] mask;
        word = expected.pop_front();
        for (int lane = 0; lane < 4; lane++) begin
          mask[32 * lane +: 32] = {32{word.dwen[lane]}};
        end
        if (tlp_out_sop !== word.sop || tlp_out_eop !== word.eop || tlp_out_dwen !== word.dwen
            || (tlp_out_data & mask) !== (word.data & mask)) begin
          $display("ERROR: %0t ps: tlp_out beat %h sop %b eop %b dwen %h, expected %h sop %b eop %b dwen %h",
                   $time, tlp_out_data, tlp_out_sop, tlp_out_eop, tlp_out_dwen,
                   word.data, word.sop, word.eop, word.dwen);
          errors++;
        end
        if (word.eop) begin
          delivered++;
          credits_owed++;
        end
      end
    end
  end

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
