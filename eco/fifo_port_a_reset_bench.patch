diff --git a/tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv b/tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
index 6544eb7..76d74e0 100644
--- a/tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
+++ b/tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
@@ -172,4 +172,40 @@ module RM_IHPSG13_2P_256x32_c2_bm_bist (
   assign A_DOUT = {array_dout_a[31:1], array_dout_a[0] | victim_read_a};
   assign B_DOUT = {array_dout_b[31:1], array_dout_b[0] | victim_read_b};
 
+  // port A hold check
+  // the window is the largest hold of A_MEN, A_WEN, A_ADDR and A_DIN in the macro's Liberty over
+  // its three corners (A_ADDR, slow corner, slowest slews). runs have no delays, so the wrapper's
+  // registers move in the time step of the edge and only a later change is a violation
+  localparam realtime A_HOLD = 1.381;
+
+  bit      a_accessed = 1'b0;
+  realtime a_access_at = 0;
+
+  always @(posedge A_CLK) begin
+    if (A_MEN && !A_BIST_EN) begin
+      a_accessed = 1'b1;
+      a_access_at = $realtime;
+    end
+  end
+
+  function automatic bit in_a_hold();
+    return a_accessed && !A_BIST_EN && $realtime > a_access_at && $realtime < a_access_at + A_HOLD;
+  endfunction
+
+  always @(A_MEN) begin
+    if (in_a_hold()) $error("%m: A_MEN changed at %0.3f ns, inside the %0.3f ns hold window of the access at %0.3f ns", $realtime, A_HOLD, a_access_at);
+  end
+
+  always @(A_WEN) begin
+    if (in_a_hold()) $error("%m: A_WEN changed at %0.3f ns, inside the %0.3f ns hold window of the access at %0.3f ns", $realtime, A_HOLD, a_access_at);
+  end
+
+  always @(A_ADDR) begin
+    if (in_a_hold()) $error("%m: A_ADDR changed at %0.3f ns, inside the %0.3f ns hold window of the access at %0.3f ns", $realtime, A_HOLD, a_access_at);
+  end
+
+  always @(A_DIN) begin
+    if (in_a_hold()) $error("%m: A_DIN changed at %0.3f ns, inside the %0.3f ns hold window of the access at %0.3f ns", $realtime, A_HOLD, a_access_at);
+  end
+
 endmodule
diff --git a/tb/niihau_cdr_tb.sv b/tb/niihau_cdr_tb.sv
index df835cb..ba0be90 100644
--- a/tb/niihau_cdr_tb.sv
+++ b/tb/niihau_cdr_tb.sv
@@ -2,7 +2,7 @@ module niihau_cdr_tb;
 
   localparam int PINS = 32;
   localparam int RECORD_BITS = 48;
-  localparam int HISTORY = 32768;
+  localparam int HISTORY = 81920;
   localparam int SESSIONS = 128;
   localparam real OUT_PERIOD = 10.0;
   localparam real RING_PERIOD = 50.0;
@@ -92,12 +92,14 @@ module niihau_cdr_tb;
   real     out_period;
   realtime ring_stretch;
 
-  // a stopped core clock stays low and restarts on its own grid
+  // a stopped core clock stays low and restarts on its own grid of rising edges
   task automatic run_core_clock();
     core_clk = 0;
     forever begin
       #(core_half);
-      if (core_clk || !core_stop) core_clk = ~core_clk;
+      core_clk = !core_stop;
+      #(core_half);
+      core_clk = 0;
     end
   endtask
 
@@ -178,6 +180,21 @@ module niihau_cdr_tb;
     return core_first_rise + (periods + phase) * 2.0 * core_half;
   endfunction
 
+  // time since the last rising core_clk edge
+  function automatic real core_offset(realtime t);
+    return fraction((t - core_first_rise) / (2.0 * core_half)) * 2.0 * core_half;
+  endfunction
+
+  // rst_n falls at least this long after a core_clk edge. it clears the FIFO's port A registers
+  // without a clock, and the macro model reports a change inside its 1.38 ns hold window after a write
+  localparam real RESET_CLEARANCE = 1.5;
+
+  function automatic realtime clear_of_core_edge(realtime t);
+    real offset;
+    offset = core_offset(t);
+    return offset < RESET_CLEARANCE ? t + RESET_CLEARANCE - offset : t;
+  endfunction
+
   // reporting
   task automatic finish_bench();
     if (finished) return;
@@ -928,6 +945,9 @@ module niihau_cdr_tb;
         ring_load = 1;
         if (ring_at > $realtime + RING_PERIOD / 2) ring_stretch = ring_at - ($realtime + RING_PERIOD / 2);
         @(posedge ring_clk);
+        if (ring_at > 0 && ($realtime < ring_at - 0.001 || $realtime > ring_at + 0.001)) begin
+          fail($sformatf("ring load edge at %0.3f ns, planned at %0.3f ns", $realtime, ring_at));
+        end
         on_load(ring_value);
         status_fresh = 1;
       end
@@ -1082,6 +1102,7 @@ module niihau_cdr_tb;
   endtask
 
   task automatic chip_reset(realtime at);
+    at = clear_of_core_edge(at > $realtime ? at : $realtime);
     if (at > $realtime) #(at - $realtime);
     rst_n = 0;
     close_session(0, "rst_n");
@@ -1543,7 +1564,7 @@ module niihau_cdr_tb;
         value[OUT_RESET] = 1;
       end
       if (which == "reset_all" && round % 4 < 2) begin
-        at = place_edge($realtime + 20.0, core_target, out_target);
+        at = clear_of_core_edge(place_edge($realtime + 20.0, core_target, out_target));
         $display("t=%0.1f ns: rst_n low (%s, %s)", at, armed ? "armed" : "disarmed", phase_text(at));
         ready_mode = READY_HIGH;
 
@@ -1574,7 +1595,7 @@ module niihau_cdr_tb;
         frame = {$urandom, $urandom, $urandom};
         frame[9:0] = value;
         ring_shift(frame, status);
-        at = place_edge($realtime + RING_PERIOD + 0.5, core_target, out_target);
+        at = place_edge($realtime + 1.5 * RING_PERIOD + 0.5, core_target, out_target);
         $display("t=%0.1f ns: %s set (%s, %s)", at, which, armed ? "armed" : "disarmed", phase_text(at));
         ring_load_at(value, at);
         value[CORE_RESET] = 0;
@@ -1582,7 +1603,7 @@ module niihau_cdr_tb;
         frame = {$urandom, $urandom, $urandom};
         frame[9:0] = value;
         ring_shift(frame, status);
-        at = place_edge($realtime + RING_PERIOD + 0.5, 1.0 - core_target, fraction(out_target + 0.5));
+        at = place_edge($realtime + 1.5 * RING_PERIOD + 0.5, 1.0 - core_target, fraction(out_target + 0.5));
         ready_mode = READY_HIGH;
         ring_load_at(value, at);
         $display("t=%0.1f ns: released (%s)", at, phase_text(at));
@@ -1612,6 +1633,48 @@ module niihau_cdr_tb;
     report_pins();
   endtask
 
+  // soft core resets while records stream, loaded shortly after core_clk edges so that some land
+  // inside the FIFO macros' hold window after a write, which happens in about one cycle in twelve.
+  // seven in eight load 0.02 to 0.3 ns after an edge, the rest spread over the cycle
+  localparam int WRITE_RESETS = 64;
+
+  task automatic test_reset_writes();
+    logic [95:0] status;
+    loss_allowed = 1;
+    ready_mode = READY_HIGH;
+    arm_capture();
+    for (int round = 0; round < WRITE_RESETS; round++) begin
+      logic [9:0] value;
+      logic [95:0] frame;
+      real offset;
+      realtime at;
+      if (round % 8 == 7) offset = 0.3 + (round / 8 + 0.5) / (WRITE_RESETS / 8) * (2.0 * core_half - 0.3);
+      else offset = 0.02 + 0.28 * (round % 8) / 6.0;
+
+      // every pin streaming, so the framer writes the FIFO
+      wait_records(1, ACQUISITION_CYCLES, $sformatf("stream before core reset %0d", round));
+
+      // load edge at least one and a half ring periods after the shift, where the host can place it
+      value = control;
+      value[CORE_RESET] = 1;
+      frame = {$urandom, $urandom, $urandom};
+      frame[9:0] = value;
+      ring_shift(frame, status);
+      at = core_phase_time($realtime + 1.5 * RING_PERIOD + 1.0, offset / (2.0 * core_half));
+      $display("t=%0.3f ns: core reset %0d loads %0.3f ns after a core_clk edge", at, round, core_offset(at));
+      ring_load_at(value, at);
+
+      // released, and the part re-arms with arm still 1
+      value[CORE_RESET] = 0;
+      ring_write(value);
+    end
+    wait_records(1, ACQUISITION_CYCLES, "stream after the last core reset");
+    disarm_capture();
+    wait_drain();
+    check_session_end(sessions - 1);
+    report_pins();
+  endtask
+
   // with margin 19, epoch X of every lane 0 pin holds 19 edges at phase 2 and one at phase 3, so
   // T[2] = 20 = T[4] + margin and that close locks without a step. one more edge at phase 2 in epoch
   // X + 1 gives T[2] = 21 on even pins, which must step from phase 0 to 7 with an insert, while the best
@@ -2110,6 +2173,9 @@ module niihau_cdr_tb;
   // rst_n rises 22 ns before the ring edge that takes bit 0 of a 96-bit shift
   task automatic reset_into_shift(logic [95:0] pattern, output logic [95:0] returned);
     logic [95:0] old;
+    realtime at;
+    at = clear_of_core_edge($realtime);
+    if (at > $realtime) #(at - $realtime);
     rst_n = 0;
     close_session(0, "rst_n");
     out_reset_begin();
@@ -2452,7 +2518,7 @@ module niihau_cdr_tb;
     join_none
 
     fork
-      watchdog(test_name == "resets" ? 2700000.0 :
+      watchdog(test_name == "resets" ? 4500000.0 :
                test_name == "arming" ? 1500000.0 :
                test_name == "overflow" ? 1200000.0 :
                test_name == "ring" || test_name == "reset_fetch" ? 600000.0 :
@@ -2499,6 +2565,7 @@ module niihau_cdr_tb;
         test_resets("reset_core");
         test_resets("reset_out");
         test_resets("reset_all");
+        test_reset_writes();
       end
       "overflow": begin
         test_backpressure();
