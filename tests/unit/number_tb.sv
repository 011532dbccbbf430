module number_tb;

  localparam int DETECTIONS = 130;

  logic clk = 0;
  always #1 clk = ~clk;

  logic rst_n = 0;
  logic [255:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  eufaula_doa dut (.*);

  int received = 0;
  int errors = 0;

  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
  end

  // snapshot packets of zero samples, so that every detection finds no source and gives one beat
  initial begin
    @(posedge rst_n);
    for (int detection = 0; detection < DETECTIONS; detection++) begin
      for (int beat = 0; beat < 32; beat++) begin
        @(negedge clk);
        s_axis_tvalid = 1;
        s_axis_tuser = beat == 0 ? 3'(2 * (detection % 4)) : 3'd0;
        s_axis_tlast = beat == 31;
        @(posedge clk);
        while (!s_axis_tready) @(posedge clk);
      end
      @(negedge clk);
      s_axis_tvalid = 0;
    end
  end

  // number fields of every beat against the detection index modulo 128
  initial begin
    logic [63:0] expected;

    @(posedge rst_n);
    forever begin
      @(negedge clk);
      if (m_axis_tvalid && m_axis_tready) begin
        expected = '0;
        expected[63:60] = 4'(received);
        expected[55:54] = 2'(received % 4);
        expected[15:13] = 3'(received >> 4);
        if (m_axis_tdata !== expected || m_axis_tlast !== 1'b1) begin
          errors++;
          if (errors < 10) $display("detection %0d: beat %h tlast %b, want %h tlast 1 (number bits 63:60 %0d, 15:13 %0d)",
                                    received, m_axis_tdata, m_axis_tlast, expected, expected[63:60], expected[15:13]);
        end
        received++;
      end
    end
  end

  initial begin
    @(posedge rst_n);
    while (received < DETECTIONS) @(negedge clk);
    repeat (100) @(negedge clk);
    if (m_axis_tvalid) errors++;
    if (errors == 0) $display("PASS number %0d detections, the last numbered %0d after the wrap at 128", received, (received - 1) % 128);
    else $display("FAIL number %0d errors in %0d of %0d detections", errors, received, DETECTIONS);
    $finish;
  end

  initial begin
    #8000000;
    $display("FAIL number watchdog at %0d of %0d detections", received, DETECTIONS);
    $finish;
  end
endmodule
