--- a/design.json
+++ b/design.json
@@ -63,6 +63,7 @@
       "+test=latency",
       "+test=reset_compute",
       "+test=reset_register",
+      "+test=abandon",
       "+test=registers",
       "+test=framing",
       "+test=overload",
--- a/model/acq_model_pkg.sv
+++ b/model/acq_model_pkg.sv
@@ -18,11 +18,14 @@
   localparam logic [7:0] REG_PILOT = 8'h04;
   localparam logic [7:0] REG_CORR_THRESHOLD = 8'h05;
   localparam logic [7:0] REG_PEAK_THRESHOLD = 8'h06;
+  localparam logic [7:0] REG_REVISION = 8'h07;
   localparam logic [7:0] REG_LAYOUT0 = 8'h08;
   localparam logic [7:0] REG_DROPPED_BEATS = 8'h10;
   localparam logic [7:0] REG_ERROR_HEADERS = 8'h11;
   localparam logic [7:0] REG_BURST_HEADERS = 8'h12;
 
+  localparam logic [31:0] REVISION = 32'h0000_0102;
+
   localparam int FRAME_SATURATION = (1 << 19) - 1;
 
   typedef logic [31:0] window_t [1024];
--- a/tb/laudar_acq_tb.sv
+++ b/tb/laudar_acq_tb.sv
@@ -203,6 +203,8 @@
     bit reg_acked = 1'b0;
     bit reg_req_previous = 1'b0;
     int reg_acks = 0;
+    longint clk_rise_ps = -1;               // last rising clk edge
+    longint clk_period_ps = 0;
 
     bit butterfly_active = 1'b0;            // the unit has no reset, so it is judged only in its own run
     butterfly_op_t butterfly_stimulus [$];
@@ -844,8 +846,18 @@
     endtask
 
     // CLOCK DOMAIN
+    // The time is copied to a real variable before it is scaled, because in an expression the
+    // simulator reads $realtime as a whole number of nanoseconds.
     task automatic clock_rise();
+      real now_ns;
+      longint now;
       cycle++;
+      now_ns = $realtime;
+      now = longint'(now_ns * 1000.0 + 0.5);
+      if (clk_rise_ps >= 0) begin
+        clk_period_ps = now - clk_rise_ps;
+      end
+      clk_rise_ps = now;
       if (cycle > watchdog_cycles) begin
         $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
         $finish;
@@ -1037,6 +1049,16 @@
       return picoseconds >= 0 && picoseconds % 4000 == 0 && vif.reg_clk == 1'b0;
     endfunction
 
+    // Offset of the next rising reg_clk edge from the last rising clk edge, taken at a falling
+    // reg_clk edge. A clk edge at this very time counts whether or not clock_rise has seen it yet.
+    function automatic int register_phase();
+      real now_ns;
+      longint now;
+      now_ns = $realtime;
+      now = longint'(now_ns * 1000.0 + 0.5);
+      return int'((now + longint'(REG_HALF_PERIOD * 1000.0) - clk_rise_ps) % clk_period_ps);
+    endfunction
+
     task automatic reg_start(bit write, logic [7:0] address, logic [31:0] data);
       if (!at_reg_falling_edge()) begin
         @(negedge vif.reg_clk);
@@ -2289,9 +2311,9 @@
       reg_write(REG_DROPPED_BEATS, 32'h5, 1'b1);
       reg_write(REG_ERROR_HEADERS, 32'h5, 1'b1);
       reg_write(REG_BURST_HEADERS, 32'h5, 1'b1);
-      reg_write(8'h07, 32'h5, 1'b1);
+      reg_write(REG_REVISION, 32'h5, 1'b1);
       reg_write(8'h13, 32'h5, 1'b1);
-      reg_check(8'h07, 32'h0, 1'b1);
+      reg_check(REG_REVISION, REVISION, 1'b0);
       reg_check(8'h13, 32'h0, 1'b1);
       reg_check(8'h80, 32'h0, 1'b1);
       reg_check(8'hff, 32'h0, 1'b1);
@@ -2806,6 +2828,171 @@
       check_counters();
     endtask
 
+    // The clocks drift by about 1 ps every two reg_clk cycles, and consecutive reg_clk edges lie
+    // about half a clk cycle apart. Each trial therefore starts at the first falling reg_clk edge
+    // whose phase bin still has a case left, and the sweep ends when every bin has had every hold
+    // with both follow-ups.
+    task automatic test_abandon();
+      localparam int PHASE_BINS = 8;
+      localparam int LONGEST_HOLD = 8;
+      localparam int QUIET_CYCLES = 30;
+      bit tried [PHASE_BINS][LONGEST_HOLD + 1][2];
+      int shortest [PHASE_BINS];
+      int longest [PHASE_BINS];
+      int abandoned [PHASE_BINS];
+      int remaining;
+      int phase;
+      int bin;
+      int hold;
+      bit at_once;                          // next request raised in the first cycle allowed
+      int acked_at;
+      int late;
+      int trials;
+      longint give_up;
+      logic [31:0] value;
+      logic [31:0] data;
+      bit error;
+      burst_record rec;
+      watchdog_cycles = 80000;
+      remaining = PHASE_BINS * LONGEST_HOLD * 2;
+      for (int b = 0; b < PHASE_BINS; b++) begin
+        shortest[b] = LONGEST_HOLD + 1;
+        longest[b] = 0;
+        abandoned[b] = 0;
+        for (int h = 0; h <= LONGEST_HOLD; h++) begin
+          tried[b][h] = '{1'b0, 1'b0};
+        end
+      end
+
+      // unlocked, idle engine
+      reg_write(REG_CONTROL, 32'h0, 1'b0);
+      give_up = cycle + 60000;
+      trials = 0;
+      while (remaining > 0) begin
+        @(negedge vif.reg_clk);
+        if (cycle > give_up) begin
+          fail($sformatf("%0d of %0d cases of phase, hold and follow-up not reached", remaining, PHASE_BINS * LONGEST_HOLD * 2));
+          break;
+        end
+
+        // pick a case for this edge
+        phase = register_phase();
+        bin = phase * PHASE_BINS / int'(clk_period_ps);
+        hold = 0;
+        for (int h = 1; h <= LONGEST_HOLD; h++) begin
+          for (int g = 0; g < 2; g++) begin
+            if (hold == 0 && !tried[bin][h][g]) begin
+              hold = h;
+              at_once = g[0];
+            end
+          end
+        end
+        if (hold == 0) begin
+          continue;
+        end
+        trials++;
+
+        // write held for the chosen number of cycles
+        value = random_word();
+        if (value == shadow.peak_threshold) begin
+          value = ~value;
+        end
+        vif.reg_we = 1'b1;
+        vif.reg_addr = REG_PEAK_THRESHOLD;
+        vif.reg_wdata = value;
+        vif.reg_req = 1'b1;
+        acked_at = 0;
+        for (int i = 1; i <= hold && acked_at == 0; i++) begin
+          @(negedge vif.reg_clk);
+          if (vif.reg_ack === 1'b1) begin
+            acked_at = i;
+          end
+        end
+
+        // completed before the hold ran out
+        if (acked_at > 0) begin
+          if (vif.reg_err !== 1'b0 || vif.reg_rdata !== '0) begin
+            fail($sformatf("write of %h held %0d reg_clk cycles, phase %0d ps: reg_err %b reg_rdata %h",
+                           value, hold, phase, vif.reg_err, vif.reg_rdata));
+          end
+          vif.reg_req = 1'b0;
+          while (vif.reg_ack !== 1'b0) begin
+            @(negedge vif.reg_clk);
+          end
+          shortest[bin] = (acked_at < shortest[bin]) ? acked_at : shortest[bin];
+          longest[bin] = (acked_at > longest[bin]) ? acked_at : longest[bin];
+          remaining -= !tried[bin][hold][0] + !tried[bin][hold][1];
+          tried[bin][hold] = '{1'b1, 1'b1};
+        end
+
+        // abandoned, then a read of UW_LOW
+        // With at_once the read is raised at the next falling edge, so reg_req is low at exactly
+        // one rising edge. A late acknowledge would then land on the read.
+        else begin
+          vif.reg_req = 1'b0;
+          late = 0;
+          if (at_once) begin
+            @(negedge vif.reg_clk);
+            while (vif.reg_ack !== 1'b0 && late < QUIET_CYCLES) begin
+              late++;
+              @(negedge vif.reg_clk);
+            end
+            vif.reg_we = 1'b0;
+            vif.reg_addr = REG_UW_LOW;
+            vif.reg_req = 1'b1;
+            reg_wait_ack(data, error);
+          end
+          else begin
+            repeat (QUIET_CYCLES) begin
+              @(negedge vif.reg_clk);
+              late += (vif.reg_ack !== 1'b0);
+            end
+            reg_access(1'b0, REG_UW_LOW, '0, data, error);
+          end
+          if (late > 0) begin
+            fail($sformatf("write of %h abandoned after %0d reg_clk cycles, phase %0d ps: reg_ack high at %0d falling reg_clk edges with reg_req low",
+                           value, hold, phase, late));
+          end
+          if (data !== shadow.uw[31:0] || error !== 1'b0) begin
+            fail($sformatf("read of UW_LOW raised %0d reg_clk cycles after a write of %h abandoned after %0d, phase %0d ps: %h reg_err %b, expected %h",
+                           at_once ? late + 1 : QUIET_CYCLES + 1, value, hold, phase, data, error, shadow.uw[31:0]));
+          end
+          abandoned[bin] = (hold > abandoned[bin]) ? hold : abandoned[bin];
+          remaining--;
+          tried[bin][hold][at_once] = 1'b1;
+        end
+
+        // the write was performed either way
+        reg_read(REG_PEAK_THRESHOLD, data);
+        if (data !== value) begin
+          fail($sformatf("write of %h held %0d reg_clk cycles, phase %0d ps: read back %h, old value %h",
+                         value, hold, phase, data, shadow.peak_threshold));
+        end
+        shadow.peak_threshold = data;
+      end
+
+      // coverage of the sweep
+      // Holds from 1 up to the acknowledge put the abandon in every cycle before it.
+      $display("abandon: %0d trials by cycle %0d", trials, cycle);
+      for (int b = 0; b < PHASE_BINS; b++) begin
+        if (shortest[b] > LONGEST_HOLD) begin
+          fail($sformatf("phase %0d to %0d ps: no reg_ack within %0d reg_clk cycles, so no hold reached it",
+                         b * clk_period_ps / PHASE_BINS, (b + 1) * clk_period_ps / PHASE_BINS - 1, LONGEST_HOLD));
+        end
+        else begin
+          $display("phase %0d to %0d ps: reg_ack after %0d to %0d reg_clk cycles, abandoned after 1 to %0d", b * clk_period_ps / PHASE_BINS,
+                   (b + 1) * clk_period_ps / PHASE_BINS - 1, shortest[b], longest[b], abandoned[b]);
+        end
+      end
+
+      // service after the sweep
+      configure();
+      reg_write(REG_CONTROL, 32'h1, 1'b0);
+      simple_burst(21, 6, 256, 1, random_shape(), rec);
+      wait_quiet(4000);
+      check_counters();
+    endtask
+
     // MAIN
     task automatic run();
       if (!$value$plusargs("test=%s", test_name)) begin
@@ -2830,6 +3017,7 @@
         "edges": test_edges();
         "thresholds": test_thresholds();
         "butterfly": test_butterfly();
+        "abandon": test_abandon();
         default: fail("unknown test");
       endcase
       wait_quiet(20000);
