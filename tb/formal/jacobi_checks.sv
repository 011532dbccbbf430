module jacobi_checks (
  input logic        clk,
  input logic        reset,
  input logic [3:0]  pair,
  input logic [3:0]  next_pair,
  input logic        pair_end,
  input logic        pass_end,
  input logic        init_write,
  input logic [4:0]  init_row,
  input logic [2:0]  init_word,
  input logic        row_read,
  input logic [4:0]  row_read_index,
  input logic [2:0]  row_read_word,
  input logic        vec1_read_enable,
  input logic [6:0]  vec1_read_address,
  input logic        vec1_write_enable,
  input logic [6:0]  vec1_write_address,
  input logic [63:0] vec1_write_data
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (reset);

    // matrix build and the scan address rows 0 to 17 and words 0 to 4 only
    if (init_write) assume (init_row < 5'd18 && init_word < 3'd5);
    if (row_read) assume (row_read_index < 5'd18 && row_read_word < 3'd5);

    if (started) begin
      // the pair-pass arm of next_pair gives the same value in every state
      assert (next_pair == (pass_end ? 4'd0 : (pair_end ? pair + 4'd1 : pair)));

      // vec1 word 0 is never used, and an idle vec1 port writes zero there
      assert (!(vec1_read_enable && vec1_read_address == 7'd0));
      assert (!(vec1_write_enable && vec1_write_address == 7'd0));
      assert (vec1_write_enable || (vec1_write_address == 7'd0 && vec1_write_data == 64'd0));
    end
  end

endmodule

bind doa_jacobi jacobi_checks u_checks (
  .clk               (clk),
  .reset             (reset),
  .pair              (pair),
  .next_pair         (next_pair),
  .pair_end          (pair_end),
  .pass_end          (pass_end),
  .init_write        (init_write),
  .init_row          (init_row),
  .init_word         (init_word),
  .row_read          (row_read),
  .row_read_index    (row_read_index),
  .row_read_word     (row_read_word),
  .vec1_read_enable  (vec_read_enable_all[1]),
  .vec1_read_address (vec_read_address_all[1]),
  .vec1_write_enable (vec_write_enable[1]),
  .vec1_write_address(vec_write_address[1]),
  .vec1_write_data   (vec_write_data[1])
);
