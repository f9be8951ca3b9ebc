module teb_rx_crossing
  import teb_pkg::*;
(
  input  logic              clk_mac,
  input  logic              rst_mac,
  input  logic              mac_rx_tvalid,
  input  logic [BEAT_W-1:0] mac_rx_tdata,
  input  logic [KEEP_W-1:0] mac_rx_tkeep,
  input  logic              mac_rx_tlast,
  input  logic              mac_rx_tuser,

  input  logic              clk_core,
  input  logic              rst_core,
  input  logic              rd_allow,
  output logic              rd_valid,
  output logic [BEAT_W-1:0] rd_data,
  output logic [KEEP_W-1:0] rd_keep,
  output logic              rd_last,
  output logic              rd_user,
  output logic              busy
);

  // Flush handshake as in the transmit crossing, with the mac side writing. hold_q:
  // the mac side is not running, from its reset or after seeing waiting_q. waiting_q:
  // the core side left its reset and has not seen hold_q. stopped_q: the core side has
  // closed the frame it was handing on and cleared its read pointer; the mac side then
  // clears its write pointer and drops hold_q. In a reset a pointer clears only once
  // hold_q or waiting_q is high, so the other side never sees the jump first.

  localparam int ENTRY_W = BEAT_W + KEEP_W + 2;

  typedef enum logic {
    MAC_HOLD,
    MAC_RUN
  } mac_state_e;

  typedef enum logic [1:0] {
    CORE_WAIT,
    CORE_STOPPED,
    CORE_RUN,
    CORE_DRAIN
  } core_state_e;

  logic [ENTRY_W-1:0] entry_q [8];
  mac_state_e mac_state_q;
  mac_state_e mac_state_next;
  logic hold_q;
  logic in_valid_q;
  logic [BEAT_W-1:0] in_data_q;
  logic [KEEP_W-1:0] in_keep_q;
  logic in_last_q;
  logic in_user_q;
  logic stream_in_frame_q;
  logic frame_taken_q;
  logic write;
  logic [3:0] wr_binary_q;
  logic [3:0] wr_gray_q;
  logic [3:0] wr_binary_next;
  logic [3:0] rd_gray_mac;
  logic waiting_mac;
  logic stopped_mac;
  logic flush_done;
  logic full;
  core_state_e core_state_q;
  core_state_e core_state_next;
  logic waiting_q;
  logic stopped_q;
  logic [3:0] rd_binary_q;
  logic [3:0] rd_gray_q;
  logic [3:0] wr_gray_core;
  logic hold_core;
  logic empty;
  logic pop;
  logic abort;
  logic frame_open_q;
  logic [ENTRY_W-1:0] head;
  logic valid_q;
  logic [BEAT_W-1:0] data_q;
  logic [KEEP_W-1:0] keep_q;
  logic last_q;
  logic user_q;

  // mac side
  teb_sync #(.WIDTH(4)) u_sync_rd_gray (
    .clk (clk_mac),
    .rst (rst_mac),
    .d   (rd_gray_q),
    .q   (rd_gray_mac)
  );

  teb_sync #(.WIDTH(2)) u_sync_to_mac (
    .clk (clk_mac),
    .rst (rst_mac),
    .d   ({waiting_q, stopped_q}),
    .q   ({waiting_mac, stopped_mac})
  );

  // receive registers
  always_ff @(posedge clk_mac) begin
    if (rst_mac) begin
      in_valid_q <= 1'b0;
      in_last_q <= 1'b0;
      in_user_q <= 1'b0;
    end else begin
      in_valid_q <= mac_rx_tvalid;
      in_last_q <= mac_rx_tlast;
      in_user_q <= mac_rx_tuser;
    end
  end

  always_ff @(posedge clk_mac) begin
    in_data_q <= mac_rx_tdata;
    in_keep_q <= mac_rx_tkeep;
  end

  // a frame is taken whole from its first beat, or dropped to its end
  assign write = in_valid_q && mac_state_q == MAC_RUN && (stream_in_frame_q ? frame_taken_q : 1'b1);
  assign flush_done = mac_state_q == MAC_HOLD && stopped_mac;
  assign full = wr_gray_q == {~rd_gray_mac[3:2], rd_gray_mac[1:0]};

  always_comb begin
    mac_state_next = mac_state_q;
    if (flush_done) begin
      mac_state_next = MAC_RUN;
    end else if (mac_state_q == MAC_RUN && waiting_mac) begin
      mac_state_next = MAC_HOLD;
    end
  end

  always_comb begin
    wr_binary_next = wr_binary_q;
    if (flush_done) begin
      wr_binary_next = '0;
    end else if (write) begin
      wr_binary_next = wr_binary_q + 4'd1;
    end
  end

  always_ff @(posedge clk_mac) begin
    if (rst_mac) begin
      mac_state_q <= MAC_HOLD;
      hold_q <= 1'b1;
      stream_in_frame_q <= 1'b0;
      frame_taken_q <= 1'b0;
      if (hold_q) begin
        wr_binary_q <= '0;
        wr_gray_q <= '0;
      end
    end else begin
      mac_state_q <= mac_state_next;
      hold_q <= mac_state_next != MAC_RUN;
      if (in_valid_q) begin
        stream_in_frame_q <= ~in_last_q;
        frame_taken_q <= write & ~in_last_q;
      end else if (mac_state_q != MAC_RUN) begin
        frame_taken_q <= 1'b0;
      end
      wr_binary_q <= wr_binary_next;
      wr_gray_q <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge clk_mac) begin
    if (write) begin
      entry_q[wr_binary_q[2:0]] <= {in_user_q, in_last_q, in_keep_q, in_data_q};
    end
  end

  // The FIFO cannot overflow: the core side pops an entry in every core cycle while one
  // is there, and the core clock is faster than mac_clk, so there is no backpressure
  // toward the MAC. A reset of the core side flushes anyway.
  no_overflow: assert property (@(posedge clk_mac) disable iff (rst_mac || waiting_mac) !(write && full));

  // core side
  teb_sync #(.WIDTH(4)) u_sync_wr_gray (
    .clk (clk_core),
    .rst (rst_core),
    .d   (wr_gray_q),
    .q   (wr_gray_core)
  );

  teb_sync u_sync_hold (
    .clk (clk_core),
    .rst (rst_core),
    .d   (hold_q),
    .q   (hold_core)
  );

  assign empty = rd_gray_q == wr_gray_core;
  assign pop = core_state_q == CORE_RUN && !hold_core && !empty && rd_allow;
  assign abort = core_state_q == CORE_DRAIN && frame_open_q && rd_allow;
  assign head = entry_q[rd_binary_q[2:0]];

  always_comb begin
    core_state_next = core_state_q;
    case (core_state_q)
      CORE_WAIT: begin
        if (hold_core) begin
          core_state_next = CORE_STOPPED;
        end
      end
      CORE_STOPPED: begin
        if (!hold_core) begin
          core_state_next = CORE_RUN;
        end
      end
      CORE_RUN: begin
        if (hold_core) begin
          core_state_next = CORE_DRAIN;
        end
      end
      default: begin
        if (!frame_open_q) begin
          core_state_next = CORE_STOPPED;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_state_q <= CORE_WAIT;
      waiting_q <= 1'b1;
      stopped_q <= 1'b0;
      if (waiting_q) begin
        rd_binary_q <= '0;
        rd_gray_q <= '0;
      end
      frame_open_q <= 1'b0;
    end else begin
      core_state_q <= core_state_next;
      waiting_q <= core_state_next == CORE_WAIT;
      stopped_q <= core_state_next == CORE_STOPPED;
      if (core_state_next == CORE_STOPPED && core_state_q != CORE_STOPPED) begin
        rd_binary_q <= '0;
        rd_gray_q <= '0;
      end else if (pop) begin
        rd_binary_q <= rd_binary_q + 4'd1;
        rd_gray_q <= (rd_binary_q + 4'd1) ^ ((rd_binary_q + 4'd1) >> 1);
      end
      if (pop) begin
        frame_open_q <= ~head[ENTRY_W-2];
      end else if (abort) begin
        frame_open_q <= 1'b0;
      end
    end
  end

  // output register; an interrupted frame is closed with an error beat
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      valid_q <= 1'b0;
      keep_q <= '0;
      last_q <= 1'b0;
      user_q <= 1'b0;
    end else begin
      valid_q <= pop | abort;
      if (pop) begin
        keep_q <= head[BEAT_W +: KEEP_W];
        last_q <= head[ENTRY_W-2];
        user_q <= head[ENTRY_W-1];
      end else if (abort) begin
        keep_q <= '1;
        last_q <= 1'b1;
        user_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop) begin
      data_q <= head[BEAT_W-1:0];
    end else if (abort) begin
      data_q <= '0;
    end
  end

  assign rd_valid = valid_q;
  assign rd_data = data_q;
  assign rd_keep = keep_q;
  assign rd_last = last_q;
  assign rd_user = user_q;
  assign busy = (core_state_q == CORE_RUN && !empty) || core_state_q == CORE_DRAIN || valid_q;

endmodule
