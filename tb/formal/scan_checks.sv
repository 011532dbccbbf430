module scan_checks (
  input logic       clk,
  input logic       reset,
  input logic       start,
  input logic [2:0] state,
  input logic       power_pending,
  input logic       vector_valid,
  input logic [2:0] vector_index
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (reset);

    // nothing is left for the clear at start to remove
    if (started && !reset && state == 3'd0 && start)
      assert (!power_pending && !(vector_valid && vector_index == 3'd4));
  end

endmodule

bind doa_scan scan_checks u_checks (
  .clk          (clk),
  .reset        (reset),
  .start        (start),
  .state        (state),
  .power_pending(power_pending),
  .vector_valid (vector_valid),
  .vector_index (vector_index)
);
