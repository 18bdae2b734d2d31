// Scan shift through all eight chains of the routed netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 64;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  int         length [CHAINS];
  bit         invert [CHAINS];
  int         compared [CHAINS];
  int         errors [CHAINS];
  bit         done [CHAINS];

  always #0.46875 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  pastelle_sa dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (1'b1),
    .ring_rst_n   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .inst_id      (4'd0),
    .bc_in_data   ('0),
    .bc_in_valid  (1'b0),
    .bc_in_type   ('0),
    .bc_out_data  (),
    .bc_out_valid (),
    .bc_out_type  (),
    .rc_in_data   ('0),
    .rc_in_valid  (1'b0),
    .rc_in_id     ('0),
    .rc_out_data  (),
    .rc_out_valid (),
    .rc_out_id    (),
    .cr_in_data   (1'b0),
    .cr_in_frame  (1'b0),
    .cr_out_data  (),
    .cr_out_frame (),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN SHIFT FAIL: no length or inversion given for chain %0d", chain);
        $fatal(1);
      end
    end
  end

  // Each chain takes a new bit after every falling edge of its clock and,
  // once full, must return the bit sent length cycles earlier
  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    wire shift_clock = (chain == 7) ? ring_clk : clk;
    bit  sent [$];

    initial begin
      @(negedge shift_clock);
      for (int cycle = 0; cycle < length[chain] + EXTRA_CYCLES; cycle++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        sent.push_back(1'($urandom));
        scan_in[chain] = sent[cycle];
        @(negedge shift_clock);
      end
      done[chain] = 1'b1;
    end
  end : shift

  initial begin
    int failed;
    wait (done.and() == 1'b1);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < 16) failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains shift their pattern through", CHAINS);
    end
    $finish;
  end

endmodule
