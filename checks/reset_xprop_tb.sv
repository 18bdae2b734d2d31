// Four-state reset check: after both resets, with idle inputs, no control output may be unknown.
`timescale 1ns/1ps
module reset_xprop_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] bc_in_data = '0;
  logic         bc_in_valid;
  logic [3:0]   bc_in_type = '0;
  logic [63:0]  rc_in_data = '0;
  logic         rc_in_valid = 1'b0;
  logic [3:0]   rc_in_id = '0;
  logic         cr_in_data = 1'b0;
  logic         cr_in_frame = 1'b0;
  logic [127:0] bc_out_data;
  logic         bc_out_valid;
  logic [3:0]   bc_out_type;
  logic [63:0]  rc_out_data;
  logic         rc_out_valid;
  logic [3:0]   rc_out_id;
  logic         cr_out_data;
  logic         cr_out_frame;
  logic [7:0]   scan_out;
  int           unknown_cycles = 0;

  always #0.46875 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  pastelle_sa dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .inst_id      (4'd3),
    .bc_in_data   (bc_in_data),
    .bc_in_valid  (bc_in_valid),
    .bc_in_type   (bc_in_type),
    .bc_out_data  (bc_out_data),
    .bc_out_valid (bc_out_valid),
    .bc_out_type  (bc_out_type),
    .rc_in_data   (rc_in_data),
    .rc_in_valid  (rc_in_valid),
    .rc_in_id     (rc_in_id),
    .rc_out_data  (rc_out_data),
    .rc_out_valid (rc_out_valid),
    .rc_out_id    (rc_out_id),
    .cr_in_data   (cr_in_data),
    .cr_in_frame  (cr_in_frame),
    .cr_out_data  (cr_out_data),
    .cr_out_frame (cr_out_frame),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // A known-bad input: an unknown valid on the broadcast chain must show up
  initial begin
    if ($test$plusargs("unknown_valid")) begin
      bc_in_valid = 1'bx;
    end else begin
      bc_in_valid = 1'b0;
    end
  end

  // Resets at their minimum lengths, both together
  initial begin
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Control outputs, from the sixth cycle after release on
  initial begin
    wait (rst_n && ring_rst_n);
    repeat (6) @(posedge clk);
    repeat (400) begin
      @(negedge clk);
      if ($isunknown({bc_out_valid, rc_out_valid, cr_out_frame, cr_out_data, scan_out})) begin
        unknown_cycles++;
        $display("unknown control output at %0t: bc_out_valid=%b rc_out_valid=%b cr_out_frame=%b cr_out_data=%b scan_out=%b",
                 $time, bc_out_valid, rc_out_valid, cr_out_frame, cr_out_data, scan_out);
      end
    end
    if (unknown_cycles != 0) begin
      $error("RESET X CHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end else begin
      $display("RESET X CHECK PASS");
    end
    $finish;
  end

endmodule
