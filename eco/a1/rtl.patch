diff --git a/rtl/cuyo_rou.sv b/rtl/cuyo_rou.sv
index 607a46e..7d205b2 100644
--- a/rtl/cuyo_rou.sv
+++ b/rtl/cuyo_rou.sv
@@ -77,6 +77,7 @@ module cuyo_rou import rou_pkg::*; (
 
   // stamp ingress and dispatch
   logic                  ingress_enable;
+  logic                  ingress_stop;
   logic                  ingress_open;
   logic                  key_pending;
   logic [INDEX_BITS-1:0] hash_key;
@@ -102,7 +103,7 @@ module cuyo_rou import rou_pkg::*; (
     .raster_stamp_x   (raster_stamp_x),
     .raster_stamp_y   (raster_stamp_y),
     .raster_quad_mask (raster_quad_mask),
-    .ingress_enable   (ingress_enable),
+    .ingress_enable   (ingress_enable && !ingress_stop),
     .ingress_open     (ingress_open),
     .key_pending      (key_pending),
     .hash_key         (hash_key),
@@ -235,6 +236,7 @@ module cuyo_rou import rou_pkg::*; (
     .status_error_kind (status_error_kind),
     .status_error_slot (status_error_slot),
     .ingress_enable    (ingress_enable),
+    .ingress_stop      (ingress_stop),
     .key_pending       (key_pending),
     .hash_key          (hash_key),
     .hold_limit        (hold_limit)
diff --git a/rtl/top_reg_core.sv b/rtl/top_reg_core.sv
index 555ea79..ea3f059 100644
--- a/rtl/top_reg_core.sv
+++ b/rtl/top_reg_core.sv
@@ -26,12 +26,13 @@ module top_reg_core import rou_pkg::*; (
 
   // controls
   output logic                  ingress_enable,
+  output logic                  ingress_stop,
   output logic                  key_pending,
   output logic [INDEX_BITS-1:0] hash_key,
   output logic [7:0]            hold_limit
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h524F_5501;
+  localparam logic [31:0] BLOCK_ID = 32'h524F_5502;
 
   localparam logic [9:0] ID = 10'd0;
   localparam logic [9:0] CTRL = 10'd1;
@@ -73,18 +74,21 @@ module top_reg_core import rou_pkg::*; (
 
   // control registers
   logic                  count_enable;
+  logic                  error_stop;
   logic [INDEX_BITS-1:0] key_written;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ingress_enable <= 1'b1;
       count_enable <= 1'b1;
+      error_stop <= 1'b0;
       key_written <= '0;
       hold_limit <= 8'hFF;
     end else if (write) begin
       if (access_word == CTRL && access_strobe[0]) begin
         ingress_enable <= access_data[0];
         count_enable <= access_data[1];
+        error_stop <= access_data[2];
       end
       if (access_word == HASH_KEY && access_strobe[0]) begin
         key_written[7:0] <= access_data[7:0];
@@ -171,13 +175,18 @@ module top_reg_core import rou_pkg::*; (
     end
   end
 
+  // Stop ingress while a rejected retire is recorded and ERROR_STOP is set.
+  // The stop gates the hub's ingress enable, which reaches raster_ready one
+  // edge later.
+  assign ingress_stop = error_stop && error_seen;
+
   // read data, held until the next access
   logic [31:0] read_value;
 
   always_comb begin
     case (access_word)
       ID: read_value = BLOCK_ID;
-      CTRL: read_value = {30'd0, count_enable, ingress_enable};
+      CTRL: read_value = {29'd0, error_stop, count_enable, ingress_enable};
       HASH_KEY: read_value = {21'd0, key_written};
       HOLD_LIMIT: read_value = {24'd0, hold_limit};
       STATUS: read_value = {6'd0, status_live, 12'd0, hold, key_pending, idle, tables_ready};
