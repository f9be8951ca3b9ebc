module teb_tx_crossing
  import teb_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core,
  input  logic              wr_allow,
  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [BEAT_W-1:0] wr_data,
  input  logic [KEEP_W-1:0] wr_keep,
  input  logic              wr_last,

  input  logic              clk_mac,
  input  logic              rst_mac,
  output logic              mac_tx_tvalid,
  input  logic              mac_tx_tready,
  output logic [BEAT_W-1:0] mac_tx_tdata,
  output logic [KEEP_W-1:0] mac_tx_tkeep,
  output logic              mac_tx_tlast,
  output logic              mac_tx_tuser
);

  // Flush handshake by levels held until answered, so that any clock ratio and any
  // reset length work. hold_q: the core side is not running, from its reset or after
  // seeing waiting_q. waiting_q: the mac side left its reset and has not seen hold_q.
  // stopped_q: the mac side has closed its frame and cleared its read pointer; the
  // core side then clears its write pointer and drops hold_q. In a reset a pointer
  // clears only once hold_q or waiting_q is high, so the other side never sees the
  // jump first. A stale stopped_q can start a short core run during a mac reset, which
  // the next flush undoes before anything is read.

  localparam int ENTRY_W = BEAT_W + KEEP_W + 1;

  typedef enum logic [1:0] {
    CORE_HOLD,
    CORE_RUN,
    CORE_DISCARD
  } core_state_e;

  typedef enum logic [1:0] {
    MAC_WAIT,
    MAC_STOPPED,
    MAC_RUN,
    MAC_DRAIN
  } mac_state_e;

  logic [ENTRY_W-1:0] entry_q [8];
  core_state_e core_state_q;
  core_state_e core_state_next;
  logic hold_q;
  logic ready_q;
  logic writer_in_frame_q;
  logic [3:0] wr_binary_q;
  logic [3:0] wr_gray_q;
  logic [3:0] wr_binary_next;
  logic [3:0] wr_gray_next;
  logic [3:0] rd_gray_core;
  logic waiting_core;
  logic stopped_core;
  logic accept;
  logic push;
  logic full;
  logic full_next;
  logic flush_done;
  mac_state_e mac_state_q;
  mac_state_e mac_state_next;
  logic waiting_q;
  logic stopped_q;
  logic [3:0] rd_binary_q;
  logic [3:0] rd_gray_q;
  logic [3:0] wr_gray_mac;
  logic hold_mac;
  logic output_free;
  logic empty;
  logic pop;
  logic abort;
  logic frame_open_q;
  logic tvalid_q;
  logic [BEAT_W-1:0] tdata_q;
  logic [KEEP_W-1:0] tkeep_q;
  logic tlast_q;
  logic tuser_q;
  logic [ENTRY_W-1:0] head;

  // core side
  teb_sync #(.WIDTH(4)) u_sync_rd_gray (
    .clk (clk_core),
    .rst (rst_core),
    .d   (rd_gray_q),
    .q   (rd_gray_core)
  );

  teb_sync #(.WIDTH(2)) u_sync_to_core (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({waiting_q, stopped_q}),
    .q   ({waiting_core, stopped_core})
  );

  assign accept = wr_valid & ready_q & wr_allow;
  assign push = accept & (core_state_q == CORE_RUN);
  assign full = wr_gray_q == {~rd_gray_core[3:2], rd_gray_core[1:0]};
  assign flush_done = core_state_q == CORE_HOLD && stopped_core;

  always_comb begin
    core_state_next = core_state_q;
    case (core_state_q)
      CORE_HOLD: begin
        if (flush_done) begin
          core_state_next = CORE_RUN;
        end
      end
      CORE_RUN: begin
        if (waiting_core) begin
          core_state_next = (accept ? ~wr_last : writer_in_frame_q) ? CORE_DISCARD : CORE_HOLD;
        end
      end
      default: begin
        if (accept && wr_last) begin
          core_state_next = CORE_HOLD;
        end
      end
    endcase
  end

  always_comb begin
    wr_binary_next = wr_binary_q;
    if (flush_done) begin
      wr_binary_next = '0;
    end else if (push) begin
      wr_binary_next = wr_binary_q + 4'd1;
    end
  end

  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);
  assign full_next = wr_gray_next == {~rd_gray_core[3:2], rd_gray_core[1:0]};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_state_q <= CORE_HOLD;
      hold_q <= 1'b1;
      ready_q <= 1'b0;
      writer_in_frame_q <= 1'b0;
      if (hold_q) begin
        wr_binary_q <= '0;
        wr_gray_q <= '0;
      end
    end else begin
      core_state_q <= core_state_next;
      hold_q <= core_state_next != CORE_RUN;
      ready_q <= (core_state_next == CORE_RUN && !full_next) || core_state_next == CORE_DISCARD;
      if (accept) begin
        writer_in_frame_q <= ~wr_last;
      end
      wr_binary_q <= wr_binary_next;
      wr_gray_q <= wr_gray_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      entry_q[wr_binary_q[2:0]] <= {wr_last, wr_keep, wr_data};
    end
  end

  assign wr_ready = ready_q;

  // mac side
  teb_sync #(.WIDTH(4)) u_sync_wr_gray (
    .clk (clk_mac),
    .rst (rst_mac),
    .d   (wr_gray_q),
    .q   (wr_gray_mac)
  );

  teb_sync u_sync_hold (
    .clk (clk_mac),
    .rst (rst_mac),
    .d   (hold_q),
    .q   (hold_mac)
  );

  assign output_free = ~tvalid_q | mac_tx_tready;
  assign empty = rd_gray_q == wr_gray_mac;
  assign pop = mac_state_q == MAC_RUN && !hold_mac && !empty && output_free;
  assign abort = mac_state_q == MAC_DRAIN && output_free && frame_open_q;
  assign head = entry_q[rd_binary_q[2:0]];

  always_comb begin
    mac_state_next = mac_state_q;
    case (mac_state_q)
      MAC_WAIT: begin
        if (hold_mac) begin
          mac_state_next = MAC_STOPPED;
        end
      end
      MAC_STOPPED: begin
        if (!hold_mac) begin
          mac_state_next = MAC_RUN;
        end
      end
      MAC_RUN: begin
        if (hold_mac) begin
          mac_state_next = MAC_DRAIN;
        end
      end
      default: begin
        if (output_free && !frame_open_q) begin
          mac_state_next = MAC_STOPPED;
        end
      end
    endcase
  end

  always_ff @(posedge clk_mac) begin
    if (rst_mac) begin
      mac_state_q <= MAC_WAIT;
      waiting_q <= 1'b1;
      stopped_q <= 1'b0;
      if (waiting_q) begin
        rd_binary_q <= '0;
        rd_gray_q <= '0;
      end
      frame_open_q <= 1'b0;
    end else begin
      mac_state_q <= mac_state_next;
      waiting_q <= mac_state_next == MAC_WAIT;
      stopped_q <= mac_state_next == MAC_STOPPED;
      if (mac_state_next == MAC_STOPPED && mac_state_q != MAC_STOPPED) begin
        rd_binary_q <= '0;
        rd_gray_q <= '0;
      end else if (pop) begin
        rd_binary_q <= rd_binary_q + 4'd1;
        rd_gray_q <= (rd_binary_q + 4'd1) ^ ((rd_binary_q + 4'd1) >> 1);
      end
      if (pop) begin
        frame_open_q <= ~head[ENTRY_W-1];
      end else if (abort) begin
        frame_open_q <= 1'b0;
      end
    end
  end

  // output register, with the closing beat of an aborted frame
  always_ff @(posedge clk_mac) begin
    if (rst_mac) begin
      tvalid_q <= 1'b0;
      tkeep_q <= '0;
      tlast_q <= 1'b0;
      tuser_q <= 1'b0;
    end else if (pop) begin
      tvalid_q <= 1'b1;
      tkeep_q <= head[BEAT_W +: KEEP_W];
      tlast_q <= head[ENTRY_W-1];
      tuser_q <= 1'b0;
    end else if (abort) begin
      tvalid_q <= 1'b1;
      tkeep_q <= '1;
      tlast_q <= 1'b1;
      tuser_q <= 1'b1;
    end else if (mac_tx_tready) begin
      tvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_mac) begin
    if (pop) begin
      tdata_q <= head[BEAT_W-1:0];
    end else if (abort) begin
      tdata_q <= '0;
    end
  end

  assign mac_tx_tvalid = tvalid_q;
  assign mac_tx_tdata = tdata_q;
  assign mac_tx_tkeep = tkeep_q;
  assign mac_tx_tlast = tlast_q;
  assign mac_tx_tuser = tuser_q;

  // the ready flag already accounts for the pointer it advances; a mac reset flushes anyway
  no_push_when_full: assert property (@(posedge clk_core) disable iff (rst_core || waiting_core) !(push && full));

endmodule
