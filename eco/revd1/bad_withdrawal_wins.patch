Deliberate test bug: a withdrawal in the cycle of the fd commit holds the
commit back, so the withdrawal wins where the issue must. Applied over the
patched top by make bench-revd1-bad.

--- a/rtl/top/gde_sequencer.sv
+++ b/rtl/top/gde_sequencer.sv
@@ -104,7 +104,7 @@
   // Commits
   // ==========================================================================
 
-  assign fd_issue = arm & ~td_wait & ~commit_busy & ~in_occasion & beat_idle & ~any_dirty;
+  assign fd_issue = arm & ~arm_clear & ~td_wait & ~commit_busy & ~in_occasion & beat_idle & ~any_dirty;
   assign td_issue = (fd_issue & (td_delay == 16'd0)) | (td_wait & (td_count == 16'd0));
 
   // a new arm in the cycle of the fd commit starts the next pair, a withdrawal there is too late
