module teb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Stands in for teb_sync in the crossing tests. A bit that changed within WINDOW_PS
  // before an edge may be taken one edge late, as a first stage that went metastable
  // and settled on the old value would, so a multi-bit jump can arrive torn.
  localparam longint WINDOW_PS = 200;

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] settled;
  logic [WIDTH-1:0] previous;
  longint changed_at [WIDTH];

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = 0;
    end
    settled = '0;
    previous = '0;
  end

  // the value before the latest change of each bit
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != settled[i]) begin
        previous[i] = settled[i];
        settled[i] = d[i];
        changed_at[i] = $time;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if ($time - changed_at[i] < WINDOW_PS && $urandom_range(1) == 1) begin
          stage1_q[i] <= previous[i];
        end else begin
          stage1_q[i] <= d[i];
        end
      end
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
