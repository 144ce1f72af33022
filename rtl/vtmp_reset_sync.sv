// Reset synchronizer: asynchronous active-low pin in, synchronous active-high reset out.
// Both flops are plain scan flops without an asynchronous reset, because the
// ASAP7 scan flops have none. The pin is sampled like any asynchronous input, so
// the first flop can go metastable when the pin rises near an edge; the second
// flop gives it one cycle to settle before the reset reaches the logic. The
// reset therefore asserts two edges after the pin falls and releases two edges
// after it rises, and the pin must stay low for at least four clock cycles.
module vtmp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic sampled;

  always_ff @(posedge clk) begin
    sampled <= ~rst_n;
    reset <= sampled;
  end

endmodule
