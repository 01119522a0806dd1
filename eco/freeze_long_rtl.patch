--- a/rtl/nlpt.sv
+++ b/rtl/nlpt.sv
@@ -64,11 +64,13 @@
   logic [LANES-1:0]                       tile_scan_out;
   logic [TAPS-1:0][ACC_WIDTH-1:0]         accumulators;
   logic                                   freeze;
+  logic                                   freeze_long;
   logic [TAPS-1:0][3:0]                   step;
   logic [TAPS-1:0][4:0]                   leak;
   logic                                   req;
   logic                                   req_seen;
   logic [9:0]                             control;
+  logic                                   control_freeze_long;
   logic [3:0]                             index;
   logic                                   tap_write;
   logic [ACC_WIDTH-1:0]                   tap_value;
@@ -172,6 +174,7 @@
     .scan_en        (scan_en),
     .chain_end      (chain[LANES]),
     .freeze         (freeze),
+    .freeze_long    (freeze_long),
     .step           (step),
     .leak           (leak),
     .loading        (loading),
@@ -190,6 +193,7 @@
     .apb_reset     (apb_reset_clk),
     .req           (req),
     .control       (control),
+    .control_freeze_long (control_freeze_long),
     .index         (index),
     .tap_write     (tap_write),
     .tap_value     (tap_value),
@@ -197,6 +201,7 @@
     .req_seen      (req_seen),
     .hold          (hold),
     .freeze        (freeze),
+    .freeze_long   (freeze_long),
     .step          (step),
     .leak          (leak),
     .loading       (loading),
@@ -221,6 +226,7 @@
     .hold          (hold),
     .req           (req),
     .control       (control),
+    .freeze_long   (control_freeze_long),
     .index         (index),
     .tap_write     (tap_write),
     .tap_value     (tap_value)
--- a/rtl/nlpt_apb_regs.sv
+++ b/rtl/nlpt_apb_regs.sv
@@ -17,6 +17,7 @@
   input  logic [ACC_WIDTH-1:0] hold,
   output logic                 req,
   output logic [9:0]           control,
+  output logic                 freeze_long,
   output logic [3:0]           index,
   output logic                 tap_write,
   output logic [ACC_WIDTH-1:0] tap_value
@@ -63,7 +64,7 @@
   assign tap_access = state == IDLE && !refresh && access && !apb_pwrite && tap_word && !compute_reset;
   assign tap_load = state == IDLE && !refresh && access && apb_pwrite && tap_word && !compute_reset;
 
-  assign control_data = {19'd0, control[9:5], control[4:1], 3'd0, control[0]};
+  assign control_data = {19'd0, control[9:5], control[4:1], 2'd0, freeze_long, control[0]};
   assign status_data = {20'd0, 4'(SHORT_HALF_LENGTH), 7'd0, compute_reset};
   assign hold_data = 32'($signed(hold));
 
@@ -88,8 +89,10 @@
   always_ff @(posedge control_clk) begin
     if (apb_reset) begin
       control <= {5'd0, 4'd8, 1'b0};
+      freeze_long <= 1'b0;
     end else begin
       control <= {apb_pwdata[12:8], apb_pwdata[7:4], apb_pwdata[0]};
+      freeze_long <= apb_pwdata[1];
     end
   end
 
--- a/rtl/nlpt_config_sync.sv
+++ b/rtl/nlpt_config_sync.sv
@@ -6,6 +6,7 @@
   input  logic                           apb_reset,
   input  logic                           req,
   input  logic [9:0]                     control,
+  input  logic                           control_freeze_long,
   input  logic [3:0]                     index,
   input  logic                           tap_write,
   input  logic [ACC_WIDTH-1:0]           tap_value,
@@ -13,6 +14,7 @@
   output logic                           req_seen,
   output logic [ACC_WIDTH-1:0]           hold,
   output logic                           freeze,
+  output logic                           freeze_long,
   output logic [TAPS-1:0][3:0]           step,
   output logic [TAPS-1:0][4:0]           leak,
   output logic                           loading,
@@ -49,10 +51,12 @@
   always_ff @(posedge clk) begin
     if (compute_reset) begin
       freeze <= 1'b0;
+      freeze_long <= 1'b0;
       step <= {TAPS{4'd8}};
       leak <= '0;
     end else if (apply) begin
       freeze <= control[0];
+      freeze_long <= control_freeze_long;
       step <= {TAPS{control[4:1]}};
       leak <= {TAPS{control[9:5]}};
     end
--- a/rtl/nlpt_lms.sv
+++ b/rtl/nlpt_lms.sv
@@ -6,6 +6,7 @@
   input  logic                                  scan_en,
   input  logic [CHAIN_WIDTH-1:0]                chain_end,
   input  logic                                  freeze,
+  input  logic                                  freeze_long,
   input  logic [TAPS-1:0][3:0]                  step,
   input  logic [TAPS-1:0][4:0]                  leak,
   input  logic                                  loading,
@@ -84,12 +85,13 @@
     .gated_clk   (accumulator_clk)
   );
 
-  // a tap write, or the hold while frozen, in place of the update
+  // a tap write, or the hold while frozen, in place of the update; the
+  // long taps also hold while freeze_long is set
   always_comb begin
     for (int tap = 0; tap < TAPS; tap++) begin
       accumulator_update[tap] = reset ? '0 : accumulator_next[tap];
       accumulator_held[tap] = load[tap] ? load_value : accumulators[tap];
-      held[tap] = !reset && (load[tap] || freeze);
+      held[tap] = !reset && (load[tap] || freeze || (tap >= SHORT_TAPS && freeze_long));
     end
   end
 
