diff -ru a/rtl/jdet.sv b/rtl/jdet.sv
--- a/rtl/jdet.sv
+++ b/rtl/jdet.sv
@@ -60,7 +60,7 @@
 
   // Register slave and configuration copy
   logic        enable;
-  logic [10:0] config_copy;
+  logic [11:0] config_copy;
   logic [4:0]  status;
   logic [15:0] frames;
   logic [15:0] drops;
@@ -96,7 +96,7 @@
   // Sample intake
   logic        open_load;
   logic [11:0] open_header;
-  logic [10:0] open_config;
+  logic [11:0] open_config;
   logic        commit;
   logic        filled;
   logic [1:0]  dropped;
diff -ru a/rtl/jdet_ahb.sv b/rtl/jdet_ahb.sv
--- a/rtl/jdet_ahb.sv
+++ b/rtl/jdet_ahb.sv
@@ -24,7 +24,7 @@
   input  logic        clk,
   input  logic        rst_n,
   output logic        enable,
-  output logic [10:0] config_copy,
+  output logic [11:0] config_copy,
   input  logic [4:0]  status,
   input  logic [15:0] frames,
   input  logic [15:0] drops,
@@ -43,7 +43,7 @@
   logic        config_request;
   logic        config_ack;
   logic        config_ack_sync;
-  logic [11:0] config_hold;
+  logic [12:0] config_hold;
   logic        status_request;
   logic [2:0]  status_select;
   logic        status_ack;
@@ -96,11 +96,13 @@
 
   // Registers
   logic        ctrl_enable;
+  logic        ctrl_soft_signed;
   logic [3:0]  in_shift;
   logic [3:0]  bm_shift;
   logic [2:0]  so_shift;
   logic        abandoned;
   logic        ctrl_enable_next;
+  logic        ctrl_soft_signed_next;
   logic [3:0]  in_shift_next;
   logic [3:0]  bm_shift_next;
   logic [2:0]  so_shift_next;
@@ -110,6 +112,7 @@
 
   always_comb begin
     ctrl_enable_next = ctrl_enable;
+    ctrl_soft_signed_next = ctrl_soft_signed;
     in_shift_next = in_shift;
     bm_shift_next = bm_shift;
     so_shift_next = so_shift;
@@ -119,6 +122,7 @@
       case (write_index)
         CTRL_INDEX: begin
           ctrl_enable_next = hwdata[0];
+          ctrl_soft_signed_next = hwdata[1];
           config_write = 1'b1;
         end
         SCALE_INDEX: begin
@@ -139,12 +143,14 @@
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       ctrl_enable <= 1'b0;
+      ctrl_soft_signed <= 1'b0;
       in_shift <= 4'd8;
       bm_shift <= 4'd8;
       so_shift <= 3'd2;
       abandoned <= 1'b0;
     end else begin
       ctrl_enable <= ctrl_enable_next;
+      ctrl_soft_signed <= ctrl_soft_signed_next;
       in_shift <= in_shift_next;
       bm_shift <= bm_shift_next;
       so_shift <= so_shift_next;
@@ -195,7 +201,7 @@
   // The holding register has no reset, so an hresetn during a refresh cannot change it.
   always_ff @(posedge hclk) begin
     if (config_start) begin
-      config_hold <= {so_shift_next, bm_shift_next, in_shift_next, ctrl_enable_next};
+      config_hold <= {ctrl_soft_signed_next, so_shift_next, bm_shift_next, in_shift_next, ctrl_enable_next};
     end
   end
 
@@ -246,7 +252,7 @@
 
   always_comb begin
     case (index)
-      CTRL_INDEX: register_value = {31'd0, ctrl_enable_next};
+      CTRL_INDEX: register_value = {30'd0, ctrl_soft_signed_next, ctrl_enable_next};
       SCALE_INDEX: register_value = {13'd0, so_shift_next, 4'd0, bm_shift_next, 4'd0, in_shift_next};
       BUS_STATUS_INDEX: register_value = {29'd0, config_dirty_next | config_request, core_in_reset, abandoned_next};
       ID_INDEX: register_value = ID_VALUE;
@@ -316,12 +322,12 @@
     if (!rst_n) begin
       config_ack <= 1'b0;
       enable <= 1'b0;
-      config_copy <= {3'd2, 4'd6, 4'd8};
+      config_copy <= {1'b0, 3'd2, 4'd6, 4'd8};
     end else begin
       if (config_request_sync && !config_ack) begin
         config_ack <= 1'b1;
         enable <= config_hold[0];
-        config_copy <= config_hold[11:1];
+        config_copy <= config_hold[12:1];
       end else if (!config_request_sync && config_ack) begin
         config_ack <= 1'b0;
       end
diff -ru a/rtl/jdet_ctrl.sv b/rtl/jdet_ctrl.sv
--- a/rtl/jdet_ctrl.sv
+++ b/rtl/jdet_ctrl.sv
@@ -13,7 +13,7 @@
   // Intake
   input  logic         open_load,
   input  logic [11:0]  open_header,
-  input  logic [10:0]  open_config,
+  input  logic [11:0]  open_config,
   input  logic         commit,
   input  logic         filled,
   input  logic [1:0]   dropped,
@@ -106,7 +106,7 @@
   // Descriptors
   stage_t      stage [3];
   logic [11:0] header [3];
-  logic [10:0] settings [3];
+  logic [11:0] settings [3];
   logic [15:0] stamp [3];
   logic        parity [3];
   logic        buffer [3];
@@ -332,7 +332,7 @@
 
   // Output stage view of the frame in the output buffer
   assign out_ready = stage[out_pointer] == TRACED && due[out_pointer][0];
-  assign out_header = {2'b00, header[out_pointer][5:0]};
+  assign out_header = {settings[out_pointer][11], 1'b0, header[out_pointer][5:0]};
   assign out_mod = header[out_pointer][5];
   assign out_overdue = due[out_pointer][3];
 
diff -ru a/rtl/jdet_intake.sv b/rtl/jdet_intake.sv
--- a/rtl/jdet_intake.sv
+++ b/rtl/jdet_intake.sv
@@ -19,7 +19,7 @@
   input  logic [2:0]  smp_itsc,
   output logic        smp_ready,
 
-  input  logic [10:0] config_copy,
+  input  logic [11:0] config_copy,
   input  logic        start_ok,
   input  logic        start_ok_next,
   input  logic        hold_last,
@@ -27,7 +27,7 @@
 
   output logic        open_load,
   output logic [11:0] open_header,
-  output logic [10:0] open_config,
+  output logic [11:0] open_config,
   output logic        commit,
   output logic        filled,
   output logic [1:0]  dropped,
@@ -53,7 +53,7 @@
   logic [23:0] in_i;
   logic [23:0] in_q;
   logic [11:0] in_header;
-  logic [10:0] in_config;
+  logic [11:0] in_config;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/jdet_output.sv b/rtl/jdet_output.sv
--- a/rtl/jdet_output.sv
+++ b/rtl/jdet_output.sv
@@ -102,20 +102,39 @@
   end
 
   // Port registers. The late bit is set when a header reaches the port after its release cycle.
+  // The header's bit 7 gives the frame's soft format, which the port keeps for the frame's
+  // soft words: each byte {hard, 0, rel} becomes +rel for hard 0 and -rel for hard 1.
   logic header_late;
+  logic frame_signed;
+  logic [31:0] signed_word;
 
   assign header_late = queue_head[33] & frame_overdue;
 
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      signed_word[8 * b +: 8] = queue_head[8 * b + 7] ? 8'd0 - {2'b00, queue_head[8 * b +: 6]}
+                                                      : {2'b00, queue_head[8 * b +: 6]};
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       res_valid <= 1'b0;
       res_last <= 1'b0;
       res_data <= 32'd0;
+      frame_signed <= 1'b0;
     end else if (load) begin
       res_valid <= queue_count != 2'd0;
       if (pop) begin
         res_last <= queue_head[32];
-        res_data <= {queue_head[31:7], queue_head[6] | header_late, queue_head[5:0]};
+        if (queue_head[33]) begin
+          frame_signed <= queue_head[7];
+          res_data <= {queue_head[31:7], queue_head[6] | header_late, queue_head[5:0]};
+        end else if (frame_signed) begin
+          res_data <= signed_word;
+        end else begin
+          res_data <= queue_head[31:0];
+        end
       end
     end
   end
