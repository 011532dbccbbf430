package clock_gate_check;
  bit idle = 1'b0;
  int gates = 0;
  int violations = 0;
endpackage

// the kit cell's function alone, so the testbench of release 1.1 must fail for want of a checked gate
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
