--- a/rtl/top/qce_apb.sv
+++ b/rtl/top/qce_apb.sv
@@ -163,6 +163,7 @@
   logic [FLAGS-1:0]  set_flags;
   logic [FLAGS-1:0]  clear_flags;
   logic              clear_done;
+  logic              drops_held;
 
   assign decode       = psel && (!penable || !pready);
   assign access_write = psel && penable && pready && pwrite && write_allowed_q;
@@ -419,6 +420,9 @@
     clear_done               = access_write && (word == WORD_ERR) && pwdata[ERR_CMD_DONE];
   end
 
+  // A drop flag that stays set past this cycle's write holds ERR_QID
+  assign drops_held = |(err_flags[ERR_REPLAY_DROP:ERR_DB_DISABLED] & ~clear_flags[ERR_REPLAY_DROP:ERR_DB_DISABLED]);
+
   // A flag set in the cycle of its clearing write stays set
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -428,7 +432,7 @@
     end else begin
       err_flags <= (err_flags & ~clear_flags) | set_flags;
       err_done  <= (err_done && !clear_done) || command_done;
-      if (error_take && error_qid_valid) begin
+      if (error_take && error_qid_valid && !drops_held) begin
         err_qid <= error_qid;
       end
     end
