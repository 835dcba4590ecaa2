diff --git a/rtl/shiraz_awg.sv b/rtl/shiraz_awg.sv
index a3fa753..6ce763d 100644
--- a/rtl/shiraz_awg.sv
+++ b/rtl/shiraz_awg.sv
@@ -79,6 +79,8 @@ module shiraz_awg
 
   // control and status
   logic        enable;
+  logic        offset_binary;
+  logic [1:0]  clip;
   logic [31:0] load_value;
   logic [31:0] timebase;
   logic        timebase_loaded;
@@ -270,6 +272,7 @@ module shiraz_awg
     .acknowledge_rdata   (acknowledge_rdata),
     .acknowledge_error   (acknowledge_error),
     .enable              (enable),
+    .offset_binary       (offset_binary),
     .load_value          (load_value),
     .timebase            (timebase),
     .late_add            (late_add),
@@ -278,6 +281,7 @@ module shiraz_awg
     .underrun            (underrun),
     .engine_active       (engine_active),
     .queue_not_empty     (queue_not_empty),
+    .clip                (clip),
     .reg_desc_request    (reg_desc_request),
     .reg_desc_write      (reg_desc_write),
     .reg_desc_index      (reg_desc_index),
@@ -516,12 +520,14 @@ module shiraz_awg
     .clk            (clk_core),
     .rst_n          (core_rst_n),
     .enable         (enable),
+    .offset_binary  (offset_binary),
     .engine0_valid  (gain_valid[0]),
     .engine0_sample (gain_sample[0]),
     .engine1_valid  (gain_valid[1]),
     .engine1_sample (gain_sample[1]),
     .dac_data       (dac_data),
-    .dac_valid      (dac_valid)
+    .dac_valid      (dac_valid),
+    .clip           (clip)
   );
 
 endmodule
diff --git a/rtl/shiraz_mix.sv b/rtl/shiraz_mix.sv
index 88d7202..27035bd 100644
--- a/rtl/shiraz_mix.sv
+++ b/rtl/shiraz_mix.sv
@@ -2,12 +2,14 @@ module shiraz_mix (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        enable,
+  input  logic        offset_binary,
   input  logic [1:0]  engine0_valid,
   input  logic [31:0] engine0_sample,
   input  logic [1:0]  engine1_valid,
   input  logic [31:0] engine1_sample,
   output logic [31:0] dac_data,
-  output logic        dac_valid
+  output logic        dac_valid,
+  output logic [1:0]  clip
 );
 
   logic signed [15:0] engine0_term [2];
@@ -16,6 +18,8 @@ module shiraz_mix (
   logic        [15:0] limit [2];
   logic        [15:0] mixed [2];
   logic               output_on;
+  logic        [1:0]  saturated;
+  logic        [31:0] sign_flip;
 
   // per lane sum with saturation
   always_comb begin
@@ -24,13 +28,25 @@ module shiraz_mix (
       engine1_term[l] = engine1_valid[l] ? $signed(engine1_sample[16*l +: 16]) : 16'sd0;
       total[l] = 17'(engine0_term[l]) + 17'(engine1_term[l]);
       limit[l] = total[l][16] ? 16'h8000 : 16'h7fff;
-      mixed[l] = (total[l][16] != total[l][15]) ? limit[l] : total[l][15:0];
+      saturated[l] = total[l][16] != total[l][15];
+      mixed[l] = saturated[l] ? limit[l] : total[l][15:0];
+    end
+  end
+
+  // clip flags, registered here before they cross to the register file
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip <= 2'b0;
+    end else begin
+      clip <= saturated;
     end
   end
 
   // DAC port register
   // dac_data has no reset and takes zero through the mux while in reset or disabled.
+  // The sign bits are inverted after that mux, so zero reads in the selected format.
   assign output_on = rst_n && enable;
+  assign sign_flip = {offset_binary, 15'b0, offset_binary, 15'b0};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -41,7 +57,7 @@ module shiraz_mix (
   end
 
   always_ff @(posedge clk) begin
-    dac_data <= output_on ? {mixed[1], mixed[0]} : '0;
+    dac_data <= (output_on ? {mixed[1], mixed[0]} : '0) ^ sign_flip;
   end
 
 endmodule
diff --git a/rtl/shiraz_regs.sv b/rtl/shiraz_regs.sv
index da1afe9..af3b9ed 100644
--- a/rtl/shiraz_regs.sv
+++ b/rtl/shiraz_regs.sv
@@ -17,6 +17,7 @@ module shiraz_regs
   output logic                  acknowledge_error,
 
   output logic                  enable,
+  output logic                  offset_binary,
   output logic [31:0]           load_value,
   input  logic [31:0]           timebase,
   input  logic [3:0]            late_add,
@@ -25,6 +26,7 @@ module shiraz_regs
   input  logic                  underrun,
   input  logic [1:0]            engine_active,
   input  logic                  queue_not_empty,
+  input  logic [1:0]            clip,
 
   output logic                  reg_desc_request,
   output logic                  reg_desc_write,
@@ -60,6 +62,7 @@ module shiraz_regs
   localparam int REGISTER_TIMEBASE_LOAD = 6;
   localparam int REGISTER_TIMEBASE = 7;
   localparam int REGISTER_PARAMS = 8;
+  localparam int REGISTER_CLIP_COUNT = 9;
 
   localparam logic [31:0] PARAMS_VALUE = {8'(LOOKAHEAD), 8'(MIN_LEAD), 8'(MATCH_LATENCY), 8'(TAPS)};
 
@@ -93,15 +96,17 @@ module shiraz_regs
 
   logic [31:0] desc_staging;
   logic [31:0] shape_staging;
-  logic [3:0]  status_sticky;
-  logic [3:0]  status_event;
-  logic [3:0]  status_clear;
+  logic [4:0]  status_sticky;
+  logic [4:0]  status_event;
+  logic [4:0]  status_clear;
   logic [15:0] late_count;
   logic [15:0] collision_count;
   logic [15:0] bad_count;
+  logic [15:0] clip_count;
   logic        late_clear;
   logic        collision_clear;
   logic        bad_clear;
+  logic        clip_clear;
 
   // request capture
   // A request is taken only while the port is out of reset, and only after the
@@ -130,7 +135,7 @@ module shiraz_regs
   // address decode
   assign aligned = access_address[1:0] == 2'b00;
   assign register_index = access_address[5:2];
-  assign select_register = aligned && access_address[15:6] == '0 && register_index <= 4'(REGISTER_PARAMS);
+  assign select_register = aligned && access_address[15:6] == '0 && register_index <= 4'(REGISTER_CLIP_COUNT);
   assign select_desc = aligned && access_address[15:10] == 6'b000100;
   assign select_coef = aligned && access_address[15:9] == 7'b0010000 && access_address[4:2] < 3'(TAPS);
   assign select_shape = aligned && access_address[15:14] == 2'b10;
@@ -145,14 +150,15 @@ module shiraz_regs
   always_comb begin
     case (register_index)
       4'(REGISTER_ID): register_rdata = ID_VALUE | 32'(TAPS);
-      4'(REGISTER_CTRL): register_rdata = {31'b0, enable};
-      4'(REGISTER_STATUS): register_rdata = {21'b0, queue_not_empty, engine_active, 4'b0, status_sticky};
+      4'(REGISTER_CTRL): register_rdata = {30'b0, offset_binary, enable};
+      4'(REGISTER_STATUS): register_rdata = {21'b0, queue_not_empty, engine_active, 3'b0, status_sticky};
       4'(REGISTER_LATE_COUNT): register_rdata = {16'b0, late_count};
       4'(REGISTER_COLLISION_COUNT): register_rdata = {16'b0, collision_count};
       4'(REGISTER_BAD_COUNT): register_rdata = {16'b0, bad_count};
       4'(REGISTER_TIMEBASE_LOAD): register_rdata = load_value;
       4'(REGISTER_TIMEBASE): register_rdata = timebase;
       4'(REGISTER_PARAMS): register_rdata = PARAMS_VALUE;
+      4'(REGISTER_CLIP_COUNT): register_rdata = {16'b0, clip_count};
       default: register_rdata = '0;
     endcase
   end
@@ -333,9 +339,20 @@ module shiraz_regs
     end
   end
 
+  // DAC sample format
+  // Only a power-up, with both resets asserted, clears the format, so that a reset
+  // of one domain never switches the DAC from offset binary to two's complement.
+  always_ff @(posedge clk) begin
+    if (!rst_n && !axi_rst_n) begin
+      offset_binary <= 1'b0;
+    end else if (rst_n && register_write && register_index == 4'(REGISTER_CTRL)) begin
+      offset_binary <= access_wdata[1];
+    end
+  end
+
   // sticky status, a new event wins over a clear
-  assign status_event = {underrun, bad_add, collision_add, late_add != '0};
-  assign status_clear = register_write && register_index == 4'(REGISTER_STATUS) ? access_wdata[3:0] : 4'b0;
+  assign status_event = {clip != '0, underrun, bad_add, collision_add, late_add != '0};
+  assign status_clear = register_write && register_index == 4'(REGISTER_STATUS) ? access_wdata[4:0] : 5'b0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -349,6 +366,7 @@ module shiraz_regs
   assign late_clear = register_write && register_index == 4'(REGISTER_LATE_COUNT);
   assign collision_clear = register_write && register_index == 4'(REGISTER_COLLISION_COUNT);
   assign bad_clear = register_write && register_index == 4'(REGISTER_BAD_COUNT);
+  assign clip_clear = register_write && register_index == 4'(REGISTER_CLIP_COUNT);
 
   function automatic logic [15:0] saturating_add(logic [15:0] count, logic clear, logic [3:0] increment);
     logic [16:0] sum;
@@ -361,10 +379,12 @@ module shiraz_regs
       late_count <= '0;
       collision_count <= '0;
       bad_count <= '0;
+      clip_count <= '0;
     end else begin
       late_count <= saturating_add(late_count, late_clear, late_add);
       collision_count <= saturating_add(collision_count, collision_clear, {3'b0, collision_add});
       bad_count <= saturating_add(bad_count, bad_clear, {3'b0, bad_add});
+      clip_count <= saturating_add(clip_count, clip_clear, 4'(clip[0]) + 4'(clip[1]));
     end
   end
 
