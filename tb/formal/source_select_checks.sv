module source_select_checks (
  input logic             clk,
  input logic             reset,
  input logic             start,
  input logic [1:0]       state,
  input logic             eigen_valid,
  input logic [4:0]       eigen_index,
  input logic             candidate_valid,
  input logic             candidate_above,
  input logic [4:0]       candidate_index,
  input logic [3:0]       rank_valid,
  input logic [3:0][4:0]  rank_index
);

  logic       started = 1'b0;
  logic       taken;
  logic [4:0] last_index;

  always_ff @(posedge clk) started <= 1'b1;

  always_ff @(posedge clk) begin
    if (reset || (state == 2'd0 && start)) begin
      taken <= 1'b0;
    end else if (state == 2'd1 && eigen_valid) begin
      taken <= 1'b1;
      last_index <= eigen_index;
    end
  end

  always_comb begin
    if (!started) assume (reset);

    // the eigenvalue pass sends its rows in rising order
    if (started && state == 2'd1 && eigen_valid && taken) assume (eigen_index > last_index);

    // every ranked entry has a lower index than the candidate, so the index term of beaten is never true
    if (started && candidate_valid && candidate_above) begin
      for (int r = 0; r < 4; r++) begin
        assert (!rank_valid[r] || candidate_index > rank_index[r]);
      end
    end
  end

endmodule

bind doa_source_select source_select_checks u_checks (
  .clk            (clk),
  .reset          (reset),
  .start          (start),
  .state          (state),
  .eigen_valid    (eigen_valid),
  .eigen_index    (eigen_index),
  .candidate_valid(candidate_valid),
  .candidate_above(candidate_above),
  .candidate_index(candidate_index),
  .rank_valid     (rank_valid),
  .rank_index     (rank_index)
);
