// ============================================================================
// cfe_invariants.sv : invariants behind the mutant survivors, bound into RTL
// ============================================================================
//
// Simulation-only checkers, bound into every instance of the slice's
// Cholesky engine, block scaler and landing, for runs of the top-level
// testbench (tests/invariants/run_invariants.py). Each states a property
// of the design's internal state that a mutant survivor's reason in the
// run records rests on; the ports alone cannot show these. Every check
// runs at the falling clock edge, when the registers written at the rising
// edge and the logic after them have settled, and is armed only after a
// reset of at least MIN_RESET cycles has ended. A failed check prints a
// line that starts with "INVARIANT FAIL" and raises $error; the final
// block prints how often each check was evaluated, so that a run in which
// a check never applied can be told from one in which it held.

// ----------------------------------------------------------------------------
// Reset tracking shared by the checkers
// ----------------------------------------------------------------------------

// armed is high from the end of the first reset that lasted MIN_RESET
// cycles, and low again during any reset and after a shorter one.
module cfe_invariant_arm #(parameter int MIN_RESET = 10) (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);
  int reset_cycles = 0;
  initial armed = 1'b0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      armed = 1'b0;
    end
    else if (reset_cycles > 0) begin
      armed = (reset_cycles >= MIN_RESET);
      reset_cycles = 0;
    end
  end
endmodule

// ----------------------------------------------------------------------------
// Cholesky engine
// ----------------------------------------------------------------------------

module cfe_cholesky_invariants (
  input logic        clk,
  input logic        rst_n,
  input logic        stage_valid [1:9],
  input logic [3:0]  stage_step  [1:9],
  input logic [3:0]  slot_step   [10],
  input logic [3:0]  select_pivot_q,
  input logic [21:0] pivot_word,
  input logic [3:0]  back_row,
  input logic [21:0] scaled_pivot
);
  // The specification's first and last instruction steps of a slot.
  localparam logic [3:0] FIRST_STEP = 4'd1;
  localparam logic [3:0] LAST_STEP  = 4'd11;
  // Below both the positive saturation value 0x1FFFFF and the value
  // 0x1FFBFF that a stuck bit in the saturation gives.
  localparam logic [21:0] PIVOT_CEILING = 22'h180000;

  logic armed;
  cfe_invariant_arm u_arm (.clk(clk), .rst_n(rst_n), .armed(armed));

  longint stage_checks = 0;
  longint pivot_checks = 0;
  longint back_checks  = 0;
  logic [21:0] largest_back = '0;

  always @(negedge clk) begin
    if (armed && rst_n === 1'b1) begin
      // A stage register is valid exactly when it carries an instruction
      // step: 1 to 11. Steps 0 (free) and 12 (done) enable no write.
      for (int j = 1; j <= 9; j++) begin
        stage_checks++;
        if (stage_valid[j] !== ((stage_step[j] >= FIRST_STEP) && (stage_step[j] <= LAST_STEP))) begin
          $display("INVARIANT FAIL %m: stage_valid[%0d] = %b with stage_step[%0d] = %0d at %0t",
                   j, stage_valid[j], j, stage_step[j], $time);
          $error("invariant stage_valid");
        end
      end
      // The row-0 pivot of step 1, the scaled G(0,0), is never negative.
      if (slot_step[0] == FIRST_STEP && select_pivot_q[0]) begin
        pivot_checks++;
        if (pivot_word[21] !== 1'b0) begin
          $display("INVARIANT FAIL %m: row-0 pivot of step 1 is %h at %0t", pivot_word, $time);
          $error("invariant pivot sign");
        end
      end
      // A scaled pivot written back stays far from the 22-bit saturation.
      if (back_row != 4'd0) begin
        back_checks++;
        if (scaled_pivot > largest_back) largest_back = scaled_pivot;
        if (!(scaled_pivot < PIVOT_CEILING)) begin
          $display("INVARIANT FAIL %m: scaled pivot %h written back at %0t", scaled_pivot, $time);
          $error("invariant scaled pivot");
        end
      end
    end
  end

  final begin
    $display("INVARIANT COUNT %m stage_valid %0d pivot_sign %0d scaled_pivot %0d largest_scaled_pivot %0d",
             stage_checks, pivot_checks, back_checks, largest_back);
  end
endmodule

// ----------------------------------------------------------------------------
// Block scaler: working store and load register
// ----------------------------------------------------------------------------

module cfe_block_scale_invariants (
  input logic clk,
  input logic rst_n,
  input logic working_full,
  input logic load_valid
);
  logic armed;
  cfe_invariant_arm u_arm (.clk(clk), .rst_n(rst_n), .armed(armed));

  longint checks = 0;
  longint working_cycles = 0;
  longint load_cycles = 0;

  always @(negedge clk) begin
    if (armed && rst_n === 1'b1) begin
      checks++;
      if (working_full === 1'b1) working_cycles++;
      if (load_valid === 1'b1) load_cycles++;
      // The working store is never full while the load register is.
      if (working_full !== 1'b0 && load_valid !== 1'b0) begin
        $display("INVARIANT FAIL %m: working store and load register full together at %0t", $time);
        $error("invariant working store");
      end
    end
  end

  final begin
    $display("INVARIANT COUNT %m full_together %0d working_full_cycles %0d load_valid_cycles %0d",
             checks, working_cycles, load_cycles);
  end
endmodule

// ----------------------------------------------------------------------------
// Landing: the beats that the top level sends a slice
// ----------------------------------------------------------------------------

module cfe_landing_invariants (
  input logic clk,
  input logic rst_n,
  input logic beat_valid,
  input logic beat_first,
  input logic assembling,
  input logic commit
);
  logic armed;
  cfe_invariant_arm u_arm (.clk(clk), .rst_n(rst_n), .armed(armed));

  logic   commit_before = 1'b0;
  longint beat_checks = 0;
  longint after_commit_checks = 0;

  always @(negedge clk) begin
    if (armed && rst_n === 1'b1) begin
      if (beat_valid === 1'b1) begin
        beat_checks++;
        // A beat other than beat 0 comes only while a subcarrier assembles.
        if (beat_first !== 1'b1 && assembling !== 1'b1) begin
          $display("INVARIANT FAIL %m: beat without beat 0 at %0t", $time);
          $error("invariant stray beat");
        end
      end
      if (commit_before) begin
        after_commit_checks++;
        // No beat 0 reaches the slice in the cycle after its own commit.
        if (beat_valid === 1'b1 && beat_first === 1'b1) begin
          $display("INVARIANT FAIL %m: beat 0 in the cycle after a commit at %0t", $time);
          $error("invariant beat after commit");
        end
      end
      commit_before = (commit === 1'b1);
    end
    else begin
      commit_before = 1'b0;
    end
  end

  final begin
    $display("INVARIANT COUNT %m beats %0d after_commit %0d", beat_checks, after_commit_checks);
  end
endmodule

// ----------------------------------------------------------------------------
// Bindings
// ----------------------------------------------------------------------------

bind cfe_cholesky cfe_cholesky_invariants u_invariants (
  .clk            (clk),
  .rst_n          (rst_n),
  .stage_valid    (stage_valid),
  .stage_step     (stage_step),
  .slot_step      (slot_step),
  .select_pivot_q (select_pivot_q),
  .pivot_word     (pivot_word),
  .back_row       (back_row),
  .scaled_pivot   (scaled_pivot)
);

bind cfe_block_scale cfe_block_scale_invariants u_invariants (
  .clk          (clk),
  .rst_n        (rst_n),
  .working_full (working_full),
  .load_valid   (load_valid)
);

bind cfe_landing cfe_landing_invariants u_invariants (
  .clk        (clk),
  .rst_n      (rst_n),
  .beat_valid (beat_valid),
  .beat_first (beat_first),
  .assembling (assembling),
  .commit     (commit)
);
