module teb_clock_div2 (
  input  logic clk,
  input  logic rst,
  output logic clk_out
);

  logic toggle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= ~toggle_q;
    end
  end

  // the generated clock is defined on this cell's output, never on the flop
  BUFx4_ASAP7_75t_L u_cell (
    .A (toggle_q),
    .Y (clk_out)
  );

endmodule
