module loopback_frame_monitor (
  input  logic         core_clk,
  input  logic         mac_clk,
  input  logic         tvalid,
  input  logic         tready,
  input  logic [127:0] tdata,
  input  logic         tlast,
  input  logic         tuser
);

  // Serials are the ones that loopback_peer_switch puts in address bits 23 to 10.
  typedef struct {
    longint first_cycle;
    longint last_cycle;
    int index;
    bit nak;
    bit restart;
    bit answer;
    bit data;
    int seq;
    int ack;
    int number;
    int tlps;
    int first_serial;
    int last_serial;
  } frame_t;

  frame_t frames [$];
  longint cycle = 0;
  int beats = 0;
  int aborted = 0;
  frame_t frame;
  int tlp_beats_left = 0;
  int length = 0;

  always @(negedge core_clk) begin
    cycle++;
  end

  // TLP beats follow the two header beats, each TLP from a beat boundary
  always @(posedge mac_clk) begin
    if (tvalid && tready) begin
      if (beats == 0) begin
        frame.first_cycle = cycle;
        frame.index = int'(tdata[127:120]);
        frame.nak = tdata[112];
        frame.restart = tdata[113];
        frame.answer = tdata[114];
        frame.data = tdata[115];
        frame.tlps = 0;
        frame.first_serial = -1;
        frame.last_serial = -1;
        tlp_beats_left = 0;
      end else if (beats == 1) begin
        frame.seq = int'(tdata[11:0]);
        frame.ack = int'(tdata[23:12]);
        frame.number = int'(tdata[98:91]);
        length = int'(tdata[75:69]);
      end else if (beats < length) begin
        if (tlp_beats_left == 0) begin
          int serial;
          serial = int'(tdata[87:74]);
          tlp_beats_left = (3 + ((tdata[9:0] == 10'd0) ? 1024 : int'(tdata[9:0])) + 3) / 4;
          if (frame.tlps == 0) begin
            frame.first_serial = serial;
          end
          frame.last_serial = serial;
          frame.tlps++;
        end
        tlp_beats_left--;
      end
      if (tlast) begin
        frame.last_cycle = cycle;
        if (tuser) begin
          aborted++;
        end else if (beats >= 1) begin
          frames.push_back(frame);
        end
        beats = 0;
      end else begin
        beats++;
      end
    end
  end

endmodule
