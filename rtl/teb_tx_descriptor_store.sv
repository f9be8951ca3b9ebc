module teb_tx_descriptor_store
  import teb_pkg::*;
(
  input  logic                    clk_t,
  input  logic                    rst_t,

  input  logic                    write_valid,
  input  logic [PEER_W-1:0]       write_peer,
  input  logic [3:0]              write_slot,
  input  logic [DESCRIPTOR_W-1:0] write_descriptor,

  input  logic [PEER_W-1:0]       read_peer,
  input  logic [3:0]              read_index,
  output logic [DESCRIPTOR_W-1:0] read_descriptor,

  output logic                    busy
);

  // write register, so that every slot enable decodes from flops
  logic write_valid_q;
  logic [PEER_W-1:0] write_peer_q;
  logic [3:0] write_slot_q;
  logic [DESCRIPTOR_W-1:0] write_descriptor_q;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk_t) begin
    if (write_valid) begin
      write_peer_q <= write_peer;
      write_slot_q <= write_slot;
      write_descriptor_q <= write_descriptor;
    end
  end

  // slots, one bank gate each
  logic [DESCRIPTOR_W-1:0] slot [PEERS][RING_DEPTH];

  always_ff @(posedge clk_t) begin
    for (int p = 0; p < PEERS; p++) begin
      for (int s = 0; s < RING_DEPTH; s++) begin
        if (write_valid_q && write_peer_q == PEER_W'(p) && write_slot_q == 4'(s)) begin
          slot[p][s] <= write_descriptor_q;
        end
      end
    end
  end

  // slot mux inside each peer's group, then the peer mux
  logic [DESCRIPTOR_W-1:0] peer_descriptor [PEERS];

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      peer_descriptor[p] = slot[p][read_index];
    end
  end

  // A lookup in the cycle after a close takes the descriptor from the write register, since its slot loads
  // only at the end of that cycle.
  logic write_hit;

  assign write_hit = write_valid_q && write_peer_q == read_peer && write_slot_q == read_index;
  assign read_descriptor = write_hit ? write_descriptor_q : peer_descriptor[read_peer];

  assign busy = write_valid_q;

endmodule
