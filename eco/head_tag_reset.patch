# ===========================================================================
# head_tag_reset.patch : release 1.3 head-tag reset, RTL and testbench
# ===========================================================================

--- a/rtl/top/cfe_input_port.sv
+++ b/rtl/top/cfe_input_port.sv
@@ -49,9 +49,12 @@
   end
 
   // The head's tag has a register of its own, so the distributor's tag
-  // compares start at a flop rather than behind the entry select.
+  // compares start at a flop rather than behind the entry select. It clears
+  // with the pointers, so an empty buffer presents tag 0 and not the last.
   always_ff @(posedge clk) begin
-    if (pop && (count_q == 2'd2)) begin
+    if (core_reset) begin
+      head_tag_q <= 16'd0;
+    end else if (pop && (count_q == 2'd2)) begin
       head_tag_q <= entry_tag_q[!read_index_q];
     end else if (push && ((count_q == 2'd0) || (pop && (count_q == 2'd1)))) begin
       head_tag_q <= est_tag;
--- a/tb/cfe_tb.sv
+++ b/tb/cfe_tb.sv
@@ -1784,6 +1784,92 @@
   endtask
 
   // ==========================================================================
+  // Test: head tag after core resets in mid-traffic
+  // ==========================================================================
+  // Each round cuts a subcarrier after 0 to 3 of its beats, with the next
+  // beat withheld or offered on edge 0, and holds beat 0 of a whole
+  // subcarrier through the reset, so that it is the first beat taken, on
+  // edge p + 9. That subcarrier repeats the cut tag (the last committed one
+  // when no beat was cut), carries tag 0 or a new tag, and a noise read of
+  // its pair is held through the reset beside it.
+  task automatic test_head_tag();
+    localparam int ROUNDS = 24;
+    run_t run;
+    int   previous;
+    int   cut;
+    int   next;
+    int   zero_source = -1;
+    int   first_beats;
+    start_pool_mode();
+    for (int source = 0; source < POOL_CASES; source++) begin
+      if (case_tag(source)[15:8] == 8'h00) begin
+        zero_source = source;
+        break;
+      end
+    end
+    if (zero_source < 0) begin
+      error("bench: no pool case in resource-block pair 0");
+      return;
+    end
+
+    for (int round = 0; round < ROUNDS; round++) begin
+      int offset  = round % 4;
+      bit offered = (round / 4) % 2;
+      int kind    = round / 8;
+      int length  = 16 + random_below(9);
+      push_pool(3 + random_below(8));
+      previous = take_pool_case();
+      push_case(previous);
+
+      // Subcarrier cut by the reset
+      cut = (offset == 0 && !offered) ? previous : take_pool_case();
+      if (offered) begin
+        run = make_run(cut, 0, offset + 1);
+        run.reset_column = offset;
+        run.reset_mode   = RESET_OFFERED;
+        run.reset_length = length;
+        push_run(run);
+      end else if (offset > 0) begin
+        push_run(make_run(cut, 0, offset));
+      end
+
+      // First subcarrier after the reset
+      case (kind)
+        0:       next = cut;
+        1:       next = zero_source;
+        default: next = take_pool_case();
+      endcase
+      run = make_run(next, 0, 4);
+      if (kind == 1) begin
+        run.tag = 16'h0000;
+      end
+      if (!offered) begin
+        run.reset_column = 0;
+        run.reset_mode   = RESET_GAP;
+        run.reset_length = length;
+      end
+      push_run(run);
+      push_pool(4);
+
+      first_beats = core_first_beats;
+      wait_core_low();
+      wait_edges(random_below(8));
+      void'(post_read({2'b00, run.tag[15:8], 2'b00}));
+      wait_idle($sformatf("head tag round %0d", round));
+      if (core_first_beats != first_beats + 1) begin
+        error($sformatf("head tag round %0d: beat 0 of %04h not taken on edge p + 9", round, run.tag));
+      end
+      check_registers($sformatf("head tag round %0d", round));
+    end
+    for (int offset = 0; offset < 4; offset++) begin
+      if (reset_offsets[offset] == 0) begin
+        error($sformatf("head tag: no reset met a subcarrier at beat offset %0d", offset));
+      end
+    end
+    require_first_transfers("head tag", 1'b1, 1'b0);
+  endtask
+
+  // ==========================================================================
   // Test: lost, repeated and duplicated beats
   // ==========================================================================
   task automatic test_framing();
@@ -2281,6 +2367,7 @@
       "backpressure": test_backpressure();
       "fill":         test_fill();
       "resets":       test_resets();
+      "head_tag":     test_head_tag();
       "framing":      test_framing();
       "reset_phase":  test_reset_phase();
       "reset_min":    test_reset_min();
--- /dev/null
+++ b/tb/cfe_head_tag_check.sv
@@ -0,0 +1,108 @@
+// ============================================================================
+// cfe_head_tag_check.sv : input port head tag, bound into the RTL
+// ============================================================================
+
+// No port of cfe_top shows the head tag while the buffer is empty, so this
+// checker is bound into the input port and reads its beat_tag output, which
+// is head_tag_q. It keeps its own copy of the buffered tags from the port's
+// handshakes and is armed by the first core reset.
+module cfe_head_tag_check (
+  input logic        clk,
+  input logic        core_reset,
+  input logic        est_valid,
+  input logic        est_ready,
+  input logic [15:0] est_tag,
+  input logic        beat_valid,
+  input logic        beat_ready,
+  input logic [15:0] beat_tag
+);
+
+  logic [15:0] held_tags [$];
+  bit          armed      = 1'b0;
+  bit          in_reset   = 1'b0;
+  bit          cleared    = 1'b0;
+  bit          reported   = 1'b0;
+  int          resets     = 0;
+  int          checks     = 0;
+  int          failures   = 0;
+  int          first_edge = 0;
+  int          edge_count = 0;
+
+  // ---------------------------------------------------------------------------
+  // Expected state after each edge
+  // ---------------------------------------------------------------------------
+
+  always @(posedge clk) begin
+    edge_count++;
+    if (core_reset === 1'b1) begin
+      if (!in_reset) begin
+        resets++;
+        reported = 1'b0;
+      end
+      armed    = 1'b1;
+      in_reset = 1'b1;
+      cleared  = 1'b1;
+      held_tags.delete();
+    end else if (armed) begin
+      in_reset = 1'b0;
+      if (beat_valid === 1'b1 && beat_ready === 1'b1 && held_tags.size() > 0) begin
+        void'(held_tags.pop_front());
+      end
+      if (est_valid === 1'b1 && est_ready === 1'b1) begin
+        held_tags.push_back(est_tag);
+        cleared = 1'b0;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Checks
+  // ---------------------------------------------------------------------------
+
+  function automatic void fail(input string text);
+    failures++;
+    if (failures == 1) begin
+      first_edge = edge_count;
+    end
+    if (!reported) begin
+      $display("HEAD TAG FAIL: clk edge %0d, core reset %0d: %s", edge_count, resets, text);
+      $error("head tag check failed");
+      reported = 1'b1;
+    end
+  endfunction
+
+  always @(negedge clk) begin
+    if (armed) begin
+      if (held_tags.size() > 0) begin
+        if (beat_valid !== 1'b1 || beat_tag !== held_tags[0]) begin
+          fail($sformatf("beat_valid %b, head tag %h, oldest buffered tag %h",
+                         beat_valid, beat_tag, held_tags[0]));
+        end
+      end else if (beat_valid !== 1'b0) begin
+        fail("beat_valid high with the buffer empty");
+      end else if (cleared) begin
+        checks++;
+        if (beat_tag !== 16'h0000) begin
+          fail($sformatf("head tag %h after the core reset, 0000 expected", beat_tag));
+        end
+      end
+    end
+  end
+
+  final begin
+    $display("HEAD TAG COUNT %m: resets %0d checks %0d failures %0d first %0d",
+             resets, checks, failures, first_edge);
+  end
+
+endmodule
+
+bind cfe_input_port cfe_head_tag_check u_head_tag_check (
+  .clk        (clk),
+  .core_reset (core_reset),
+  .est_valid  (est_valid),
+  .est_ready  (est_ready),
+  .est_tag    (est_tag),
+  .beat_valid (beat_valid),
+  .beat_ready (beat_ready),
+  .beat_tag   (beat_tag)
+);
