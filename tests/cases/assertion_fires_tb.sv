// Known-bad input for the units' assertions: a second hit_start to the fill
// unit while it collects. With +legal the bench sends one start only and
// must pass from a random start state.
module assertion_fires_tb;
  import pastelle_pkg::*;

  logic            clk = 1'b0;
  logic            rst_n;
  logic            hit_start;
  logic [1:0][2:0] hit_lane;
  logic            ready;
  logic            index_write;
  logic [6:0]      index_write_address;
  logic [62:0]     index_write_data;
  logic            fill_done;
  logic [3:0]      fill_slot;
  logic [2:0]      fill_empty;

  always #1 clk = ~clk;

  pastelle_fill u_fill (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .hit_start           (hit_start),
    .hit_slot            (4'd0),
    .hit_valid           (1'b0),
    .hit_point           (9'd0),
    .hit_lane            ('0),
    .hit_done            (1'b0),
    .ready               (ready),
    .index_write         (index_write),
    .index_write_address (index_write_address),
    .index_write_data    (index_write_data),
    .fill_done           (fill_done),
    .fill_slot           (fill_slot),
    .fill_empty          (fill_empty)
  );

  initial begin
    rst_n = 1'b0;
    hit_start = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    hit_start = 1'b1;
    @(negedge clk);
    hit_start = $test$plusargs("legal") ? 1'b0 : 1'b1;
    @(negedge clk);
    hit_start = 1'b0;
    repeat (4) @(negedge clk);
    $display("ASSERTION BENCH DONE");
    $finish;
  end
endmodule
