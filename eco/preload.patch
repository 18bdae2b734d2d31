--- a/rtl/pastelle_bcast.sv
+++ b/rtl/pastelle_bcast.sv
@@ -31,6 +31,10 @@
   output logic [1:0]   weight_write_scale,
   output logic [5:0]   weight_write_row,
   output logic [255:0] weight_write_data,
+  output logic         weight_beat,
+  output logic         weight_beat_high,
+  output logic [1:0]   weight_beat_scale,
+  output logic [5:0]   weight_beat_row,
   output logic         arrival_valid,
   output logic [7:0]   arrival_tag,
   output logic [15:0]  arrival_x,
@@ -258,6 +262,12 @@
 
   assign weight_write_data = {stage2_data, weight_low};
 
+  // Half row taken in this cycle, one cycle ahead of its row write
+  assign weight_beat = take_weight;
+  assign weight_beat_high = weight_high;
+  assign weight_beat_scale = weight_scale;
+  assign weight_beat_row = weight_row[5:0];
+
   // Centroids
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/pastelle_mlp.sv
+++ b/rtl/pastelle_mlp.sv
@@ -16,6 +16,10 @@
   input  logic [1:0]             weight_write_scale,
   input  logic [5:0]             weight_write_row,
   input  logic [255:0]           weight_write_data,
+  input  logic                   weight_beat,
+  input  logic                   weight_beat_high,
+  input  logic [1:0]             weight_beat_scale,
+  input  logic [5:0]             weight_beat_row,
 
   input  logic                   neighbour_valid,
   input  neighbour_t             neighbour,
@@ -250,7 +254,10 @@
     .bias1_release (delay_bias1[2]),
     .m1_release    (m1_release),
     .bias2_release (delay_bias2[2]),
-    .weight_write  (weight_write),
+    .weight_beat       (weight_beat),
+    .weight_beat_high  (weight_beat_high),
+    .weight_beat_scale (weight_beat_scale),
+    .weight_beat_row   (weight_beat_row),
     .mac_read      (job_active),
     .mac_scale     (scale_id),
     .preload_read  (preload_read),
--- a/rtl/pastelle_parameters.sv
+++ b/rtl/pastelle_parameters.sv
@@ -1,7 +1,9 @@
 // Bias and multiplier registers of one scale and their preload from the weight
 // RAM of that scale. The twelve rows are read in the order bias1, m1, bias2, m2,
 // each group only once the running scale has released it; m2 goes into the bank
-// that the running scale does not use. Any weight write restarts the preload.
+// that the running scale does not use. A weight half row of the held scale at
+// the parameter rows restarts the preload, and a write to the held scale's RAM
+// holds it for that cycle.
 module pastelle_parameters
   import pastelle_pkg::*;
 (
@@ -15,7 +17,10 @@
   input  logic                              bias1_release,
   input  logic                              m1_release,
   input  logic                              bias2_release,
-  input  logic                              weight_write,
+  input  logic                              weight_beat,
+  input  logic                              weight_beat_high,
+  input  logic [1:0]                        weight_beat_scale,
+  input  logic [5:0]                        weight_beat_row,
   input  logic                              mac_read,
   input  logic [1:0]                        mac_scale,
 
@@ -73,8 +78,30 @@
   logic       store_valid;
   logic [3:0] store_step;
 
-  assign restart = weight_write || (loaded_scale != wanted_scale) || (!loading && !loaded);
-  assign blocked = mac_read && mac_scale == loaded_scale;
+  // Weight half rows, decoded a cycle ahead so that the weight RAMs' chip
+  // enable sees only registers. The scale of the next cycle is loaded_scale or
+  // wanted_scale, so a match with either stands for the held scale: a match
+  // with wanted_scale alone comes with a restart that is due anyway.
+  logic beat_held_scale;
+  logic parameter_beat;
+  logic held_write;
+
+  assign beat_held_scale = weight_beat && (weight_beat_scale == loaded_scale || weight_beat_scale == wanted_scale);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parameter_beat <= 1'b0;
+      held_write <= 1'b0;
+    end else begin
+      parameter_beat <= beat_held_scale && weight_beat_row >= 6'(ROW_BIAS1) && weight_beat_row <= 6'(ROW_MULT2 + 1);
+      held_write <= beat_held_scale && weight_beat_high;
+    end
+  end
+
+  // The write takes the RAM's single port and would return the old row, so
+  // the preload neither reads nor steps in that cycle.
+  assign restart = parameter_beat || (loaded_scale != wanted_scale) || (!loading && !loaded);
+  assign blocked = (mac_read && mac_scale == loaded_scale) || held_write;
 
   always_comb begin
     if (step < 4'd4) begin
--- a/rtl/pastelle_sa.sv
+++ b/rtl/pastelle_sa.sv
@@ -79,6 +79,10 @@
   logic [1:0]   weight_write_scale;
   logic [5:0]   weight_write_row;
   logic [255:0] weight_write_data;
+  logic         weight_beat;
+  logic         weight_beat_high;
+  logic [1:0]   weight_beat_scale;
+  logic [5:0]   weight_beat_row;
   logic         arrival_valid;
   logic [7:0]   arrival_tag;
   logic [15:0]  arrival_x;
@@ -109,6 +113,10 @@
     .weight_write_scale    (weight_write_scale),
     .weight_write_row      (weight_write_row),
     .weight_write_data     (weight_write_data),
+    .weight_beat           (weight_beat),
+    .weight_beat_high      (weight_beat_high),
+    .weight_beat_scale     (weight_beat_scale),
+    .weight_beat_row       (weight_beat_row),
     .arrival_valid         (arrival_valid),
     .arrival_tag           (arrival_tag),
     .arrival_x             (arrival_x),
@@ -309,6 +317,10 @@
     .weight_write_scale (weight_write_scale),
     .weight_write_row   (weight_write_row),
     .weight_write_data  (weight_write_data),
+    .weight_beat        (weight_beat),
+    .weight_beat_high   (weight_beat_high),
+    .weight_beat_scale  (weight_beat_scale),
+    .weight_beat_row    (weight_beat_row),
     .neighbour_valid    (neighbour_valid),
     .neighbour          (neighbour),
     .neighbour_ready    (neighbour_ready),
