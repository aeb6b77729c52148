--- a/rtl/top/gde_regfile.sv
+++ b/rtl/top/gde_regfile.sv
@@ -23,6 +23,7 @@
 
   // sequencer
   output logic        arm_set,
+  output logic        arm_clear,
   input  logic        arm,
   input  logic        pending,
   output logic [23:0] seq_offset,
@@ -106,7 +107,7 @@
   localparam logic [9:0] ADDR_TONE_ADDR      = 10'h082;
   localparam logic [9:0] ADDR_TONE_DATA      = 10'h083;
 
-  localparam logic [31:0] ID_VALUE = 32'h4744_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4744_0002;
 
   logic [4:0]  status;
   logic [3:0]  void_reasons;
@@ -270,6 +271,7 @@
   // ==========================================================================
 
   assign arm_set = write_ok & (reg_addr == ADDR_COMMIT) & reg_wdata[0];
+  assign arm_clear = write_ok & (reg_addr == ADDR_COMMIT) & ~reg_wdata[0];
 
   // The antenna of a measurement is kept while a window is open, because the
   // engine ignores a start then and cfg_seed_* must stay on its antenna.
--- a/rtl/top/gde_sequencer.sv
+++ b/rtl/top/gde_sequencer.sv
@@ -14,6 +14,7 @@
 
   // commit arm
   input  logic        arm_set,
+  input  logic        arm_clear,
   output logic        arm,
   output logic        pending,
 
@@ -106,12 +107,12 @@
   assign fd_issue = arm & ~td_wait & ~commit_busy & ~in_occasion & beat_idle & ~any_dirty;
   assign td_issue = (fd_issue & (td_delay == 16'd0)) | (td_wait & (td_count == 16'd0));
 
-  // a new arm in the cycle of the fd commit starts the next pair
+  // a new arm in the cycle of the fd commit starts the next pair, a withdrawal there is too late
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       arm <= 1'b0;
     end else begin
-      arm <= (arm & ~fd_issue) | arm_set;
+      arm <= (arm & ~fd_issue & ~arm_clear) | arm_set;
     end
   end
 
--- a/rtl/top/gde_top.sv
+++ b/rtl/top/gde_top.sv
@@ -84,6 +84,7 @@
   logic [7:0]  seq_period;
   logic [15:0] td_delay;
   logic        arm_set;
+  logic        arm_clear;
   logic        arm;
   logic        pending;
 
@@ -214,6 +215,7 @@
     .track_enable  (track_enable),
     .frac_time     (frac_time),
     .arm_set       (arm_set),
+    .arm_clear     (arm_clear),
     .arm           (arm),
     .pending       (pending),
     .seq_offset    (seq_offset),
@@ -324,6 +326,7 @@
     .seq_period  (seq_period),
     .td_delay    (td_delay),
     .arm_set     (arm_set),
+    .arm_clear   (arm_clear),
     .arm         (arm),
     .pending     (pending),
     .beat_idle   (beat_idle),
