module loopback_channel #(
  parameter int DELAY_CYCLES = 60
) (
  input  logic         mac_clk,
  input  logic         mac_tx_tvalid,
  output logic         mac_tx_tready,
  input  logic [127:0] mac_tx_tdata,
  input  logic [15:0]  mac_tx_tkeep,
  input  logic         mac_tx_tlast,
  input  logic         mac_tx_tuser,
  output logic         mac_rx_tvalid,
  output logic [127:0] mac_rx_tdata,
  output logic [15:0]  mac_rx_tkeep,
  output logic         mac_rx_tlast,
  output logic         mac_rx_tuser
);

  typedef struct packed {
    logic user;
    logic last;
    logic [15:0] keep;
    logic [127:0] data;
  } beat_t;

  // sequence number of the next data frame to drop, or -1 for none
  int drop_sequence = -1;
  int frames_dropped = 0;
  int frames_passed = 0;

  beat_t frame [$];
  beat_t line [$];
  longint release_cycle [$];
  longint cycle = 0;
  int emitting = 0;

  initial begin
    mac_tx_tready = 1'b1;
    mac_rx_tvalid = 1'b0;
    mac_rx_tdata = '0;
    mac_rx_tkeep = '0;
    mac_rx_tlast = 1'b0;
    mac_rx_tuser = 1'b0;
  end

  function automatic bit is_data(beat_t header);
    return header.data[112 + 3] == 1'b1;
  endfunction

  // capture whole frames from the transmit side
  always @(posedge mac_clk) begin
    cycle <= cycle + 1;
    if (mac_tx_tvalid) begin
      beat_t beat;
      beat.data = mac_tx_tdata;
      beat.keep = mac_tx_tkeep;
      beat.last = mac_tx_tlast;
      beat.user = mac_tx_tuser;
      frame.push_back(beat);
      if (mac_tx_tlast) begin
        if (frame.size() >= 2 && is_data(frame[0]) && int'(frame[1].data[11:0]) == drop_sequence) begin
          frames_dropped++;
          drop_sequence = -1;
        end else begin
          frames_passed++;
          foreach (frame[index]) begin
            line.push_back(frame[index]);
            release_cycle.push_back(cycle + DELAY_CYCLES);
          end
        end
        frame.delete();
      end
    end
  end

  // replay onto the receive side, each frame without gaps
  always @(negedge mac_clk) begin
    if (line.size() > 0 && (emitting != 0 || release_cycle[0] <= cycle)) begin
      beat_t beat;
      beat = line.pop_front();
      void'(release_cycle.pop_front());
      mac_rx_tvalid = 1'b1;
      mac_rx_tdata = beat.data;
      mac_rx_tkeep = beat.keep;
      mac_rx_tlast = beat.last;
      mac_rx_tuser = beat.user && beat.last;
      emitting = beat.last ? 0 : 1;
    end else begin
      mac_rx_tvalid = 1'b0;
      mac_rx_tdata = '0;
      mac_rx_tkeep = '0;
      mac_rx_tlast = 1'b0;
      mac_rx_tuser = 1'b0;
    end
  end

endmodule
