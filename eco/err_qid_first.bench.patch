--- a/tb/qce_bench.sv
+++ b/tb/qce_bench.sv
@@ -726,7 +726,7 @@
       model.err_must[ERR_DB_DISABLED]  = 1'b1;
       model.err_must[ERR_FD_DISABLED]  = 1'b1;
       model.err_must[ERR_CPL_DISABLED] = 1'b1;
-      model.drop_qid.push_back(q);
+      model.note_drop(q, 1'b1);
     endfunction
 
     function void release_sample();
@@ -1023,7 +1023,7 @@
         fail($sformatf("%s: apb_irq is %0d with ERR %08h and IRQ_EN %08h", where, watch.apb_irq, value, irq_en_shadow));
       if (model.drop_qid.size() != 0 || (value & 32'h0000_00FC) != 0) begin
         apb_read(REG_ERR_QID, qid_value);
-        model.check_err_qid(11'(qid_value), where);
+        model.check_err_qid(11'(qid_value), value, where);
         if ((value & ~(model.err_must | model.err_may)) != 0)
           note($sformatf("%s: ERR_QID reads %03h", where, qid_value));
       end
@@ -1034,6 +1034,8 @@
           fail($sformatf("%s: ERR reads %08h after writing 1 to every set bit", where, value));
       end
       model.forget_err();
+      if (value == 0)
+        model.err_cleared();
     endtask
 
     // Waits until the three input ports are ready after a core reset
@@ -1123,7 +1125,7 @@
     function void bench_apb_reset();
       irq_en_shadow = '0;
       stage_known   = 1'b0;
-      model.forget_err();
+      model.apb_reset();
     endfunction
 
     // ==========================================================================
@@ -1227,7 +1229,11 @@
         "resets":       test_resets();
         "reset_sweep":  test_reset_sweep();
         "model_cases":  test_model_cases();
-        "errors":       test_errors();
+        "errors":       begin
+                          test_errors();
+                          test_err_qid();
+                        end
+        "err_qid":      test_err_qid();
         "random":       test_random();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
--- a/tb/qce_ref_model.sv
+++ b/tb/qce_ref_model.sv
@@ -115,7 +115,20 @@
     // Logged events
     bit [31:0] err_must;
     bit [31:0] err_may;
-    bit [10:0] drop_qid [$];
+
+    // Drops of ERR bits 2 to 7 since ERR was last cleared, each with its
+    // group and whether it is logged for certain. Drops of a later group are
+    // logged after every drop of an earlier one.
+    bit [10:0] drop_qid   [$];
+    bit        drop_sure  [$];
+    int        drop_group [$];
+    int        group_now;
+
+    // Bits 2 to 7 of ERR were 0 when these drops began, and the values that
+    // ERR_QID may hold from before them (empty when unknown)
+    bit        drops_clear;
+    bit [10:0] qid_before [$];
+    bit        qid_seen;
 
     function new();
       errors = 0;
@@ -123,6 +136,7 @@
       reset_core();
       err_must = '0;
       err_may  = '0;
+      apb_reset();
     endfunction
 
     function void fail(input string text);
@@ -205,7 +219,7 @@
         err_may[ERR_REPLAY_DROP] = 1'b1;
         if (!word[107])
           err_may[ERR_CPL_DISABLED] = 1'b1;
-        drop_qid.push_back(q);
+        note_drop(q, 1'b0);
       end
     endfunction
 
@@ -213,10 +227,23 @@
     // Logged events
     // ------------------------------------------------------------------------
 
+    function void note_drop(input bit [10:0] q, input bit sure);
+      drop_qid.push_back(q);
+      drop_sure.push_back(sure);
+      drop_group.push_back(group_now);
+      qid_seen = 1'b0;
+    endfunction
+
     function void log_drop(input int bit_number, input bit [10:0] q);
       err_must[bit_number] = 1'b1;
       if (bit_number >= 2 && bit_number <= 7)
-        drop_qid.push_back(q);
+        note_drop(q, 1'b1);
+    endfunction
+
+    // Drops noted from now on are logged after every drop noted so far
+    function void settle_drops();
+      if (drop_qid.size() != 0 && drop_group[drop_group.size() - 1] == group_now)
+        group_now++;
     endfunction
 
     // Compares a read of ERR with the expected events and forgets them
@@ -229,20 +256,100 @@
         fail($sformatf("%s: ERR reads %08h, expected %08h (optional %08h)", where, value, err_must, err_may));
     endfunction
 
-    function void check_err_qid(input bit [10:0] value, input string where);
-      bit found;
-      found = 0;
+    // ERR_QID takes the qid of a drop only when no bit 2 to 7 of ERR stays
+    // set from before it, so after a clear it holds a drop of the first
+    // group that is logged for certain, or one logged before it.
+    function void expected_qids(input bit [31:0] err_value, output bit [10:0] allowed [$], output bit known);
+      int first_sure;
+      allowed.delete();
+      known = 1'b1;
+      first_sure = -1;
       foreach (drop_qid[i])
-        if (drop_qid[i] == value)
-          found = 1;
-      if (drop_qid.size() != 0 && !found)
-        fail($sformatf("%s: ERR_QID reads %03h, not among the logged drops", where, value));
+        if (drop_sure[i] && (first_sure < 0 || drop_group[i] < first_sure))
+          first_sure = drop_group[i];
+      if (err_value[7:2] == 0 && drops_clear) begin
+        allowed = qid_before;
+      end else if (drops_clear && drop_qid.size() != 0) begin
+        foreach (drop_qid[i])
+          if (first_sure < 0 || drop_group[i] <= first_sure)
+            allowed.push_back(drop_qid[i]);
+      end else if (drops_clear) begin
+        known = 1'b0;
+      end else begin
+        allowed = qid_before;
+        foreach (drop_qid[i])
+          allowed.push_back(drop_qid[i]);
+      end
+      if (allowed.size() == 0)
+        known = 1'b0;
     endfunction
 
+    function void check_err_qid(input bit [10:0] value, input bit [31:0] err_value, input string where);
+      bit [10:0] allowed [$];
+      bit        known;
+      bit        found;
+      bit        single;
+      expected_qids(err_value, allowed, known);
+      if (known) begin
+        found  = 0;
+        single = 1;
+        foreach (allowed[i]) begin
+          if (allowed[i] == value)
+            found = 1;
+          if (allowed[i] != allowed[0])
+            single = 0;
+        end
+        if (single && !found)
+          fail($sformatf("%s: ERR_QID reads %03h, expected %03h", where, value, allowed[0]));
+        else if (!found)
+          fail($sformatf("%s: ERR_QID reads %03h, not among the drops that it may hold (%p)", where, value, allowed));
+      end
+      qid_read(value);
+    endfunction
+
+    // ERR_QID was read as this value
+    function void qid_read(input bit [10:0] value);
+      qid_before.delete();
+      qid_before.push_back(value);
+      qid_seen = 1'b1;
+    endfunction
+
+    // Forgets the expected events. Unread drops may have loaded ERR_QID, and
+    // whether bits 2 to 7 are 0 now is up to the caller.
     function void forget_err();
+      if (!qid_seen) begin
+        if (qid_before.size() != 0)
+          foreach (drop_qid[i])
+            qid_before.push_back(drop_qid[i]);
+      end
       err_must = '0;
       err_may  = '0;
       drop_qid.delete();
+      drop_sure.delete();
+      drop_group.delete();
+      group_now   = 0;
+      drops_clear = 1'b0;
+    endfunction
+
+    // ERR was read as 0 after its clear
+    function void err_cleared();
+      drops_clear = 1'b1;
+    endfunction
+
+    // The APB reset sets ERR and ERR_QID to 0. Drops still on their way may
+    // be logged after it.
+    function void apb_reset();
+      bit [10:0] pending [$];
+      pending = drop_qid;
+      qid_seen = 1'b1;
+      forget_err();
+      qid_before.delete();
+      qid_before.push_back('0);
+      if (pending.size() == 0)
+        drops_clear = 1'b1;
+      else
+        foreach (pending[i])
+          qid_before.push_back(pending[i]);
     endfunction
 
     // ------------------------------------------------------------------------
--- a/tb/qce_tb_tests.svh
+++ b/tb/qce_tb_tests.svh
@@ -966,6 +966,16 @@
       read_back(qb, "merge");
       check_errors("merge");
 
+      // Congestion again with valid doorbells only, so the reports to the
+      // disabled queue pair are the only drops and ERR_QID holds it
+      traffic_on = 1'b1;
+      wait_core_cycles(100);
+      for (int k = 0; k < 600; k++)
+        fd_directed.push_back(make_fetch_done(qid_in_slice(3, 30), 1));
+      wait_core_cycles(1200);
+      drain_all("valid doorbells in congestion");
+      check_errors("valid doorbells in congestion");
+
       active_q.delete();
       for (int s = 0; s < 8; s++)
         flood_slice(s);
@@ -1557,8 +1567,6 @@
       bit [127:0] word;
       bit [31:0]  value;
       bit         done;
-      int         dropped;
-      dropped = 0;
       q      = qid_in_slice(1, 60);
       idle_q = qid_in_slice(1, 61);
       busy_q = qid_in_slice(1, 62);
@@ -1589,9 +1597,11 @@
         wait_command("report and re-enable, disable", done);
         model.write_context(q, word);
         model.err_must[ERR_CMD_DONE] = 1'b1;
-        // the report met the old context or the disabled one
+        // the report met the old context or the disabled one, after the
+        // reports ahead of it in the slice
         model.err_may[ERR_FD_DISABLED] = 1'b1;
-        model.drop_qid.push_back(q);
+        model.settle_drops();
+        model.note_drop(q, 1'b0);
 
         setup_queue(q, 3, 3, 1'b0, 1'b0);
         push_tail(q, 2);
@@ -1601,13 +1611,9 @@
         fetch_jobs.delete();
         fd_shadow[q].delete();
         read_back(q, "report and re-enable");
-        apb_read(REG_ERR_QID, value);
-        if (value[10:0] == q)
-          dropped++;
         check_errors("report and re-enable");
         fd_auto = 1'b1;
       end
-      note($sformatf("report and re-enable: the report met the disabled queue pair at %0d of 12 instants", dropped));
     endtask
 
     // Protocol model, parked completion written into the next incarnation of
@@ -1724,7 +1730,7 @@
         fail($sformatf("%s: an old completion reached the new queue", where));
       model.err_must[ERR_CPL_DISABLED] = 1'b1;
       model.err_may[ERR_REPLAY_DROP]   = !park_full;
-      model.drop_qid.push_back(qa);
+      model.note_drop(qa, 1'b1);
       check_errors(where);
 
       // the new queue starts at index 0 with phase 1
@@ -1818,7 +1824,7 @@
         fail($sformatf("%s: an old completion reached the new queue", where));
       model.err_must[ERR_CPL_DISABLED] = 1'b1;
       model.err_may[ERR_REPLAY_DROP]   = 1'b1;
-      model.drop_qid.push_back(qa);
+      model.note_drop(qa, 1'b1);
       check_errors(where);
 
       // the new queue starts at index 0 with phase 1
@@ -2113,7 +2119,7 @@
       if (model.drop_qid.size() != 0) begin
         bit [31:0] qid_value;
         apb_read(REG_ERR_QID, qid_value);
-        model.check_err_qid(11'(qid_value), where);
+        model.check_err_qid(11'(qid_value), value, where);
       end
       if (watch.apb_irq !== 1'b0)
         fail($sformatf("%s: apb_irq high with IRQ_EN 0", where));
@@ -2145,6 +2151,7 @@
       irq_en_shadow = 32'h0;
       apb_write(REG_IRQ_EN, irq_en_shadow);
       model.forget_err();
+      model.err_cleared();
     endtask
 
     task test_errors();
@@ -2224,7 +2231,7 @@
       push_tail(off, 1);
       push_head(off, 0);
       model.err_must[ERR_DB_DISABLED] = 1'b1;
-      model.drop_qid.push_back(off);
+      model.note_drop(off, 1'b1);
       wait_inputs_taken("DB_DISABLED");
       check_error_bit(ERR_DB_DISABLED, "DB_DISABLED");
 
@@ -2321,16 +2328,509 @@
       model.err_must[ERR_CMD_ABORT] = 1'b1;
       check_error_bit(ERR_CMD_ABORT, "CMD_ABORT");
 
-      // Last drop in ERR_QID, over several queue pairs in turn
+      // First drop in ERR_QID, over several queue pairs in turn
       for (int i = 0; i < 4; i++) begin
         bit [10:0] target;
         target = qid_of(20 + i, i);
         push_tail(target, 1);
         wait_inputs_taken("ERR_QID");
         wait_ns(150.0);
-        apb_expect(REG_ERR_QID, 32'(target), 32'h7FF, "ERR_QID last drop");
+        model.settle_drops();
+        apb_expect(REG_ERR_QID, 32'(qid_of(20, 0)), 32'h7FF, "ERR_QID first drop");
       end
       model.err_must[ERR_DB_DISABLED] = 1'b1;
       check_errors("ERR_QID");
     endtask
 
+
+    // ==========================================================================
+    // ERR_QID and the first drop
+    // ==========================================================================
+
+    bit      irq_watch;
+    realtime irq_times  [$];
+    bit      irq_levels [$];
+
+    // Samples apb_irq just after every APB rising edge
+    task watch_irq();
+      while (irq_watch) begin
+        @(posedge watch.apb_pclk);
+        #0.2;
+        irq_times.push_back($realtime - 0.2);
+        irq_levels.push_back(watch.apb_irq === 1'b1);
+      end
+    endtask
+
+    // A drop to a disabled queue pair: DB_DISABLED, FD_DISABLED or CPL_DISABLED
+    task inject_drop(input int port, input bit [10:0] q);
+      case (port)
+        DB_PORT:  push_tail(q, 1);
+        FD_PORT:  fd_directed.push_back(make_fetch_done(q, 1));
+        default:  push_completions(q, 1);
+      endcase
+    endtask
+
+    task settle_errors(input string where);
+      wait_inputs_taken(where);
+      wait_ns(150.0);
+      model.settle_drops();
+    endtask
+
+    task expect_err(input bit [31:0] value, input string where);
+      apb_expect(REG_ERR, value, 32'h0000_01FF, where);
+    endtask
+
+    task expect_qid(input bit [10:0] q, input string where);
+      apb_expect(REG_ERR_QID, 32'(q), 32'hFFFF_FFFF, $sformatf("%s: ERR_QID", where));
+      model.qid_read(q);
+    endtask
+
+    // Clears every ERR bit outside the model's own check
+    task clear_err(input string where);
+      bit [31:0] value;
+      apb_read(REG_ERR, value);
+      apb_write(REG_ERR, value);
+      apb_expect(REG_ERR, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: ERR after the clear", where));
+      model.forget_err();
+      model.err_cleared();
+    endtask
+
+    // A drop of qb at a swept distance from the write that clears the last
+    // set bit of qa's drop. With other_bit, qa's drop sets DB_DISABLED and
+    // apb_irq, enabled for FD_DISABLED alone, rises at the edge that logs qb.
+    // Otherwise both set FD_DISABLED, and apb_irq stays high only when the
+    // write and the logging fall on one edge.
+    task clearing_write_sweep(input bit other_bit, input bit [10:0] qa, input bit [10:0] qb,
+                              input int earliest, input int latest, output int met);
+      bit [31:0] clear_mask;
+      string     kind;
+      realtime   write_edge;
+      realtime   log_edge;
+      bit        went_low;
+      bit        ends_low;
+      bit        same;
+      bit        first;
+      string     where;
+      met        = 0;
+      clear_mask = other_bit ? 32'(1) << ERR_DB_DISABLED : 32'(1) << ERR_FD_DISABLED;
+      if (other_bit)
+        kind = "another bit";
+      else
+        kind = "the same bit";
+      for (int offset = earliest; offset <= latest; offset++) begin
+        where = $sformatf("write clearing %s at offset %0d", kind, offset);
+        inject_drop(other_bit ? DB_PORT : FD_PORT, qa);
+        settle_errors(where);
+        expect_err(clear_mask, $sformatf("%s, first drop", where));
+        expect_qid(qa, $sformatf("%s, first drop", where));
+        irq_en_shadow = 32'(1) << ERR_FD_DISABLED;
+        apb_write(REG_IRQ_EN, irq_en_shadow);
+
+        irq_times.delete();
+        irq_levels.delete();
+        irq_watch = 1'b1;
+        fork
+          watch_irq();
+        join_none
+        @(negedge watch.apb_pclk);
+        fork
+          begin
+            repeat (offset < 0 ? -offset : 0)
+              @(negedge watch.apb_pclk);
+            inject_drop(FD_PORT, qb);
+          end
+        join_none
+        repeat (offset > 0 ? offset : 0)
+          @(negedge watch.apb_pclk);
+        apb_write(REG_ERR, clear_mask);
+        write_edge = apb_edge_time;
+        settle_errors(where);
+        irq_watch = 1'b0;
+        wait_ns(20.0);
+
+        // Order of the write and the logging from the apb_irq samples
+        log_edge = 0.0;
+        went_low = 1'b0;
+        ends_low = 1'b0;
+        first    = 1'b1;
+        foreach (irq_levels[i]) begin
+          if (other_bit && irq_levels[i] && first) begin
+            log_edge = irq_times[i];
+            first    = 1'b0;
+          end
+          if (!irq_levels[i])
+            went_low = 1'b1;
+          ends_low = !irq_levels[i];
+        end
+        if (other_bit) begin
+          if (first)
+            fail($sformatf("%s: apb_irq never rose for the second drop", where));
+          same = !first && write_edge > log_edge - 1.0 && write_edge < log_edge + 1.0;
+          expect_err(32'(1) << ERR_FD_DISABLED, where);
+          expect_qid(write_edge < log_edge + 1.0 ? qb : qa, where);
+        end else begin
+          same = !went_low;
+          expect_err(ends_low ? 32'h0 : 32'(1) << ERR_FD_DISABLED, where);
+          expect_qid(ends_low ? qa : qb, where);
+        end
+        if (same)
+          met++;
+        if (other_bit)
+          note($sformatf("%s: write at %0.1f ns, drop logged at %0.1f ns", where, write_edge, log_edge));
+        else if (ends_low)
+          note($sformatf("%s: write at %0.1f ns, drop logged before it", where, write_edge));
+        else if (went_low)
+          note($sformatf("%s: write at %0.1f ns, drop logged after it", where, write_edge));
+        else
+          note($sformatf("%s: write at %0.1f ns, drop logged in its cycle", where, write_edge));
+
+        irq_en_shadow = 32'h0;
+        apb_write(REG_IRQ_EN, irq_en_shadow);
+        clear_err(where);
+      end
+    endtask
+
+    // APB reset alone, with the model's error state cleared
+    task apb_reset_pulse(input string where);
+      model.forget_err();
+      off_edge();
+      apb_reset_expected = 1'b1;
+      drive.apb_presetn = 1'b0;
+      bench_apb_reset();
+      #10.0;
+      drive.apb_presetn = 1'b1;
+      apb_reset_expected = 1'b0;
+      apb_first_access(where);
+    endtask
+
+    // Several drops logged together at a swept distance from the write that
+    // clears DB_DISABLED, the only set bit of 2 to 7. A DB_VALUE doorbell
+    // starts a transfer to the APB domain first, so the drops of three slices
+    // that follow it are collected into the next transfer.
+    task several_drops_sweep(input bit [10:0] qa, input int earliest, input int latest, output int met);
+      bit [10:0] several [$];
+      bit [31:0] qid_value;
+      realtime   write_edge;
+      realtime   log_edge;
+      bit        first;
+      bit        found;
+      bit        write_first;
+      string     where;
+      met     = 0;
+      several = '{qid_in_slice(2, 47), qid_in_slice(4, 48), qid_in_slice(6, 49)};
+      for (int offset = earliest; offset <= latest; offset++) begin
+        where = $sformatf("write clearing the set bit at several drops, offset %0d", offset);
+        inject_drop(DB_PORT, qa);
+        settle_errors(where);
+        expect_err(32'(1) << ERR_DB_DISABLED, $sformatf("%s, first drop", where));
+        expect_qid(qa, $sformatf("%s, first drop", where));
+        irq_en_shadow = 32'(1) << ERR_FD_DISABLED;
+        apb_write(REG_IRQ_EN, irq_en_shadow);
+
+        irq_times.delete();
+        irq_levels.delete();
+        irq_watch = 1'b1;
+        fork
+          watch_irq();
+        join_none
+        @(negedge watch.apb_pclk);
+        db_directed.push_back(make_doorbell(qa, 1'b0, 32'd5000));
+        foreach (several[i])
+          inject_drop(FD_PORT, several[i]);
+        repeat (offset)
+          @(negedge watch.apb_pclk);
+        apb_write(REG_ERR, (32'(1) << ERR_DB_DISABLED) | (32'(1) << ERR_DB_VALUE));
+        write_edge = apb_edge_time;
+        settle_errors(where);
+        irq_watch = 1'b0;
+        wait_ns(20.0);
+
+        first    = 1'b1;
+        log_edge = 0.0;
+        foreach (irq_levels[i])
+          if (irq_levels[i] && first) begin
+            log_edge = irq_times[i];
+            first    = 1'b0;
+          end
+        if (first)
+          fail($sformatf("%s: apb_irq never rose for the drops", where));
+        write_first = write_edge < log_edge + 1.0;
+        if (!first && write_edge > log_edge - 1.0 && write_edge < log_edge + 1.0)
+          met++;
+
+        // DB_VALUE may still be set if it was logged after the write
+        apb_expect(REG_ERR, 32'(1) << ERR_FD_DISABLED, 32'h0000_01FD, where);
+        apb_read(REG_ERR_QID, qid_value);
+        found = 1'b0;
+        foreach (several[i])
+          if (qid_value[10:0] == several[i])
+            found = 1'b1;
+        if (write_first && (!found || qid_value[31:11] != 0))
+          fail($sformatf("%s: ERR_QID reads %08h, expected one of %p", where, qid_value, several));
+        if (!write_first && qid_value != 32'(qa))
+          fail($sformatf("%s: ERR_QID reads %08h, expected %03h", where, qid_value, qa));
+        model.qid_read(qid_value[10:0]);
+        note($sformatf("%s: write at %0.1f ns, drops logged at %0.1f ns, ERR_QID %03h", where, write_edge, log_edge, qid_value));
+
+        irq_en_shadow = 32'h0;
+        apb_write(REG_IRQ_EN, irq_en_shadow);
+        clear_err(where);
+      end
+    endtask
+
+    // A PLL control change with the input ports idle
+    task divider_change(input int divider, input string where);
+      pll_change = 1'b1;
+      apb_write(REG_PLL_CTRL, 32'(divider));
+      wait_ports_closed(where, 2000.0);
+      bench_core_reset();
+      arm_release(where, 1'b0);
+      wait_core_ready(where, 60000.0);
+      expected_div = divider;
+      pll_change   = 1'b0;
+      apb_expect(REG_STATUS, 32'h3, 32'hF, where);
+    endtask
+
+    // Core reset at a swept delay after a drop is accepted, while ERR is 0
+    // and ERR_QID holds another queue pair. The drop is logged with its qid
+    // or lost with it, never one without the other.
+    task reset_in_crossing_sweep(input bit [10:0] qa, input bit [10:0] qb, output int logged);
+      bit [10:0] held;
+      bit [10:0] target;
+      bit [31:0] value;
+      bit [31:0] qid_value;
+      string     where;
+      logged = 0;
+      held   = qa;
+      for (int delay = 0; delay <= 60; delay += 4) begin
+        target = (held == qa) ? qb : qa;
+        where  = $sformatf("core reset %0d ns after a drop", delay);
+        push_tail(target, 1);
+        wait_inputs_taken(where);
+        wait_ns(real'(delay));
+        pulse_core_reset(10.0, where);
+        wait_ns(150.0);
+        apb_read(REG_ERR, value);
+        apb_read(REG_ERR_QID, qid_value);
+        if (value == 32'(1) << ERR_DB_DISABLED && qid_value == 32'(target)) begin
+          logged++;
+          held = target;
+          note($sformatf("%s: logged", where));
+        end else if (value == 32'h0 && qid_value == 32'(held)) begin
+          note($sformatf("%s: lost", where));
+        end else begin
+          fail($sformatf("%s: ERR %08h and ERR_QID %08h, expected 00000004 and %03h, or 0 and %03h",
+                         where, value, qid_value, target, held));
+        end
+        model.qid_read(qid_value[10:0]);
+        clear_err(where);
+      end
+    endtask
+
+    task test_err_qid();
+      bit [10:0] qa;
+      bit [10:0] qb;
+      bit [10:0] qc;
+      bit [10:0] qd;
+      bit [10:0] qe;
+      bit [10:0] qf;
+      bit [10:0] live;
+      bit [63:0] doorbell;
+      int        met;
+      int        logged;
+      watchdog_ns = 150000.0;
+      set_defaults();
+      qa   = qid_in_slice(1, 40);
+      qb   = qid_in_slice(2, 41);
+      qc   = qid_in_slice(3, 42);
+      qd   = qid_in_slice(4, 43);
+      qe   = qid_in_slice(5, 44);
+      qf   = qid_in_slice(6, 45);
+      live = qid_in_slice(7, 46);
+
+      // Reset value, then the first drop loads
+      apb_reset_pulse("start");
+      expect_qid(11'h000, "after the APB reset");
+      inject_drop(DB_PORT, qa);
+      settle_errors("first drop");
+      expect_err(32'h0000_0004, "first drop");
+      expect_qid(qa, "first drop");
+
+      // A burst keeps the first drop
+      inject_drop(FD_PORT, qb);
+      settle_errors("burst, second drop");
+      expect_qid(qa, "burst, second drop");
+      inject_drop(CPL_PORT, qc);
+      settle_errors("burst, third drop");
+      expect_qid(qa, "burst, third drop");
+      inject_drop(DB_PORT, qd);
+      settle_errors("burst, fourth drop");
+      expect_err(32'h0000_0054, "burst");
+      expect_qid(qa, "burst, fourth drop");
+      check_errors("burst");
+
+      // Clearing every bit leaves ERR_QID as it was
+      expect_qid(qa, "after the clear");
+
+      // DB_RANGE, DB_VALUE and CMD_ABORT neither load nor hold
+      doorbell = make_doorbell(qb, 1'b0, 32'd1);
+      doorbell[47:32] = 16'h0FFC;
+      db_directed.push_back(doorbell);
+      db_directed.push_back(make_doorbell(qb, 1'b0, 32'd4096));
+      settle_errors("DB_RANGE and DB_VALUE");
+      stage_context(random_context(live, 16, 4, 1'b0));
+      apb_write(REG_CMD, command_word(live, 1'b0));
+      wait_ns(3.0);
+      pulse_core_reset(10.0, "CMD_ABORT");
+      wait_ns(150.0);
+      expect_err(32'h0000_0103, "DB_RANGE, DB_VALUE and CMD_ABORT");
+      expect_qid(qa, "DB_RANGE, DB_VALUE and CMD_ABORT");
+      inject_drop(CPL_PORT, qe);
+      settle_errors("drop over DB_RANGE, DB_VALUE and CMD_ABORT");
+      expect_err(32'h0000_0143, "drop over DB_RANGE, DB_VALUE and CMD_ABORT");
+      expect_qid(qe, "drop over DB_RANGE, DB_VALUE and CMD_ABORT");
+      clear_err("DB_RANGE, DB_VALUE and CMD_ABORT");
+
+      // DB_RANGE and DB_VALUE beside a drop that carries a qid. The first
+      // event starts a transfer to the APB domain, so the other two are
+      // likely to be logged together.
+      db_directed.push_back(make_doorbell(qb, 1'b1, 32'd5000));
+      doorbell[47:32] = 16'h1100;
+      db_directed.push_back(doorbell);
+      push_tail(qf, 2);
+      settle_errors("DB_RANGE and DB_VALUE beside DB_DISABLED");
+      expect_err(32'h0000_0007, "DB_RANGE and DB_VALUE beside DB_DISABLED");
+      check_errors("DB_RANGE and DB_VALUE beside DB_DISABLED");
+      expect_qid(qf, "DB_RANGE and DB_VALUE beside DB_DISABLED");
+
+      // Writes that clear some of the set bits
+      inject_drop(DB_PORT, qa);
+      settle_errors("partial clears, first drop");
+      inject_drop(FD_PORT, qb);
+      settle_errors("partial clears, second drop");
+      inject_drop(CPL_PORT, qc);
+      settle_errors("partial clears, third drop");
+      expect_err(32'h0000_0054, "partial clears");
+      expect_qid(qa, "partial clears");
+      apb_write(REG_ERR, 32'h0000_0004);
+      expect_err(32'h0000_0050, "DB_DISABLED cleared");
+      expect_qid(qa, "DB_DISABLED cleared");
+      inject_drop(DB_PORT, qd);
+      settle_errors("drop with FD_DISABLED and CPL_DISABLED set");
+      expect_err(32'h0000_0054, "drop with FD_DISABLED and CPL_DISABLED set");
+      expect_qid(qa, "drop with FD_DISABLED and CPL_DISABLED set");
+      apb_write(REG_ERR, 32'h0000_0050);
+      expect_err(32'h0000_0004, "FD_DISABLED and CPL_DISABLED cleared");
+      expect_qid(qa, "FD_DISABLED and CPL_DISABLED cleared");
+      inject_drop(FD_PORT, qe);
+      settle_errors("drop with DB_DISABLED set");
+      expect_err(32'h0000_0014, "drop with DB_DISABLED set");
+      expect_qid(qa, "drop with DB_DISABLED set");
+      apb_write(REG_ERR, 32'h0000_0014);
+      expect_err(32'h0000_0000, "every bit cleared");
+      expect_qid(qa, "every bit cleared");
+      inject_drop(CPL_PORT, qf);
+      settle_errors("drop after every bit cleared");
+      expect_err(32'h0000_0040, "drop after every bit cleared");
+      expect_qid(qf, "drop after every bit cleared");
+      clear_err("partial clears");
+
+      // A bit masked in IRQ_EN holds ERR_QID as an enabled one does
+      irq_en_shadow = 32'(1) << ERR_FD_DISABLED;
+      apb_write(REG_IRQ_EN, irq_en_shadow);
+      inject_drop(DB_PORT, qb);
+      settle_errors("masked DB_DISABLED");
+      expect_err(32'h0000_0004, "masked DB_DISABLED");
+      expect_qid(qb, "masked DB_DISABLED");
+      if (watch.apb_irq !== 1'b0)
+        fail("masked DB_DISABLED: apb_irq is high");
+      inject_drop(FD_PORT, qc);
+      settle_errors("drop over a masked bit");
+      expect_err(32'h0000_0014, "drop over a masked bit");
+      expect_qid(qb, "drop over a masked bit");
+      if (watch.apb_irq !== 1'b1)
+        fail("drop over a masked bit: apb_irq is low");
+      irq_en_shadow = 32'h0;
+      apb_write(REG_IRQ_EN, irq_en_shadow);
+      clear_err("masked bit");
+
+      // CMD_DONE neither loads nor holds
+      program_context(live, random_context(live, 16, 4, 1'b0));
+      apb_expect(REG_ERR, 32'h8000_0000, 32'hFFFF_FFFF, "CMD_DONE");
+      expect_qid(qb, "CMD_DONE");
+      inject_drop(CPL_PORT, qd);
+      settle_errors("drop with CMD_DONE set");
+      apb_expect(REG_ERR, 32'h8000_0040, 32'hFFFF_FFFF, "drop with CMD_DONE set");
+      expect_qid(qd, "drop with CMD_DONE set");
+      clear_err("CMD_DONE");
+
+      // Drops at once in every slice and port: which one loads is free
+      for (int s = 0; s < 8; s++)
+        inject_drop(DB_PORT, qid_in_slice(s, 50 + s));
+      inject_drop(FD_PORT, qid_in_slice(0, 60));
+      inject_drop(CPL_PORT, qid_in_slice(1, 61));
+      settle_errors("drops at once");
+      check_errors("drops at once");
+
+      // The drop and the clearing write in one cycle
+      clearing_write_sweep(1'b1, qa, qb, -3, 4, met);
+      note($sformatf("a write clearing another bit met the drop's logging at %0d of 8 offsets", met));
+      if (met == 0)
+        fail("the sweep never put the write clearing another bit in the cycle that logs the drop");
+      clearing_write_sweep(1'b0, qc, qd, -3, 4, met);
+      note($sformatf("a write clearing the same bit met the drop's logging at %0d of 8 offsets", met));
+      if (met == 0)
+        fail("the sweep never put the write clearing the same bit in the cycle that logs the drop");
+      several_drops_sweep(qa, 4, 12, met);
+      note($sformatf("a write clearing every set bit met the logging of several drops at %0d of 9 offsets", met));
+      if (met == 0)
+        fail("the sweep never put the write clearing every set bit in the cycle that logs several drops");
+
+      // Core reset and PLL control changes keep ERR and ERR_QID, and the bits
+      // still set hold ERR_QID across them
+      inject_drop(DB_PORT, qa);
+      settle_errors("before the divider change");
+      expect_err(32'h0000_0004, "before the divider change");
+      expect_qid(qa, "before the divider change");
+      divider_change(4, "divider 4 with DB_DISABLED set");
+      expect_err(32'h0000_0004, "after the divider change");
+      expect_qid(qa, "after the divider change");
+      inject_drop(FD_PORT, qb);
+      settle_errors("drop after the divider change");
+      expect_err(32'h0000_0014, "drop after the divider change");
+      expect_qid(qa, "drop after the divider change");
+      divider_change(8, "divider 8 with DB_DISABLED and FD_DISABLED set");
+      pulse_core_reset(10.0, "core reset with DB_DISABLED and FD_DISABLED set");
+      wait_ns(150.0);
+      expect_err(32'h0000_0014, "after the core reset");
+      expect_qid(qa, "after the core reset");
+      inject_drop(CPL_PORT, qc);
+      settle_errors("drop after the core reset");
+      expect_err(32'h0000_0054, "drop after the core reset");
+      expect_qid(qa, "drop after the core reset");
+      clear_err("core reset");
+      inject_drop(DB_PORT, qd);
+      settle_errors("drop after the core reset and the clear");
+      expect_err(32'h0000_0004, "drop after the core reset and the clear");
+      expect_qid(qd, "drop after the core reset and the clear");
+      clear_err("drop after the core reset and the clear");
+
+      // Core reset while a drop crosses to the APB domain
+      reset_in_crossing_sweep(qd, qe, logged);
+      note($sformatf("a core reset after a drop let it be logged at %0d of 16 delays", logged));
+      if (logged == 0 || logged == 16)
+        fail("the sweep never put a core reset both before and after a drop's logging");
+
+      // APB reset
+      inject_drop(DB_PORT, qe);
+      settle_errors("before the APB reset");
+      expect_qid(qe, "before the APB reset");
+      apb_reset_pulse("APB reset");
+      apb_expect(REG_ERR, 32'h0, 32'hFFFF_FFFF, "APB reset");
+      expect_qid(11'h000, "APB reset");
+      inject_drop(FD_PORT, qf);
+      settle_errors("drop after the APB reset");
+      expect_err(32'h0000_0010, "drop after the APB reset");
+      check_errors("drop after the APB reset");
+      expect_qid(qf, "drop after the APB reset");
+    endtask
