--- a/rtl/hpf.sv
+++ b/rtl/hpf.sv
@@ -81,6 +81,7 @@
   logic                       prv_sync_error;
   logic                       status_busy;
   logic                       frame_done;
+  logic                       saturated_taken;
 
   logic                       source_valid;
   logic                       source_first;
@@ -137,6 +138,7 @@
     .sen_sync_error (sen_sync_error),
     .prv_sync_error (prv_sync_error),
     .frame_done     (frame_done),
+    .saturated_taken(saturated_taken),
     .cfg_enable     (cfg_enable),
     .cfg_temporal   (cfg_temporal),
     .cfg_width      (cfg_width),
@@ -298,6 +300,9 @@
     .frame_done             (frame_done)
   );
 
+  // saturated center taken from the result port
+  assign saturated_taken = res_valid && res_ready && res_data[RESULT_W-1];
+
   // image bus
   hpf_image_pipe u_image_pipe (
     .clk           (clk),
--- a/rtl/hpf_ahb_regs.sv
+++ b/rtl/hpf_ahb_regs.sv
@@ -30,6 +30,7 @@
   input  logic                    sen_sync_error,
   input  logic                    prv_sync_error,
   input  logic                    frame_done,
+  input  logic                    saturated_taken,
   output logic                    cfg_enable,
   output logic                    cfg_temporal,
   output logic [WIDTH_W-1:0]      cfg_width,
@@ -45,11 +46,13 @@
   localparam logic [3:0] REG_FRAME_SIZE = 4'd3;
   localparam logic [3:0] REG_THRESHOLD = 4'd4;
   localparam logic [3:0] REG_FRAME_COUNT = 4'd5;
+  localparam logic [3:0] REG_SAT_COUNT = 4'd6;
 
   localparam logic [31:0] ID_VALUE = 32'h4850_4601;
   localparam logic [WIDTH_W-1:0] WIDTH_RESET = 8'd160;
   localparam logic [HEIGHT_W-1:0] HEIGHT_RESET = 12'd120;
   localparam logic [WEIGHT_W-1:0] WEIGHT_RESET = 5'd16;
+  localparam int SAT_COUNT_W = 20;
 
   typedef enum logic [1:0] {
     BUS_IDLE,
@@ -81,6 +84,8 @@
   logic        sen_error;
   logic        prv_error;
   logic [31:0] frame_count;
+  logic [SAT_COUNT_W-1:0] saturated_running;
+  logic [SAT_COUNT_W-1:0] saturated_count;
   logic [31:0] register_value;
   logic [31:0] read_data;
   logic        response_error;
@@ -119,7 +124,7 @@
 
   // decode the address phase
   assign address_phase = hsel && htrans[1] && hready;
-  assign address_mapped = haddr[11:6] == 6'd0 && haddr[5:3] != 3'b011;
+  assign address_mapped = haddr[11:6] == 6'd0 && haddr[5:2] != 4'b0111;
   assign address_legal = address_mapped && haddr[1:0] == 2'b00 && hsize == 3'b010;
   assign transfer_open = bus_state == BUS_IDLE && address_phase && address_legal && !core_in_reset;
 
@@ -311,6 +316,20 @@
     end
   end
 
+  // Count saturated centers as they are taken, and show a frame's count together with its
+  // FRAME_COUNT update. The next frame's first result can be taken in the update cycle.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      saturated_running <= '0;
+      saturated_count <= '0;
+    end else if (frame_done) begin
+      saturated_running <= SAT_COUNT_W'(saturated_taken);
+      saturated_count <= saturated_running;
+    end else if (saturated_taken) begin
+      saturated_running <= saturated_running + SAT_COUNT_W'(1);
+    end
+  end
+
   // select the read value
   always_comb begin
     register_value = '0;
@@ -337,6 +356,10 @@
       REG_FRAME_COUNT: begin
         register_value = frame_count;
       end
+      REG_SAT_COUNT: begin
+        register_value[SAT_COUNT_W-1:0] = saturated_count;
+        register_value[31:24] = frame_count[7:0];
+      end
       default: begin
         if (hold_index[3]) begin
           for (int n = 0; n < 4; n++) begin
