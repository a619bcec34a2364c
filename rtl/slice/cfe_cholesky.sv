// ============================================================================
// cfe_cholesky.sv : Cholesky engine with ten interleaved slots
// ============================================================================

module cfe_cholesky (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [351:0] load_matrix,
  input  logic [15:0]  load_tag,
  input  logic [4:0]   load_exponent,
  output logic         record_valid,
  output logic [351:0] record_data
);

  localparam int SLOTS = 10;
  localparam int WORDS = 16;
  localparam int ROWS  = 4;

  localparam logic [3:0] FREE_STEP  = 4'd0;
  localparam logic [3:0] FIRST_STEP = 4'd1;
  localparam logic [3:0] LAST_STEP  = 4'd11;
  localparam logic [3:0] DONE_STEP  = 4'd12;

  // ==========================================================================
  // Program
  // ==========================================================================

  // Slot words 0 to 3 hold the diagonal entries. Complex entry c (01, 02,
  // 03, 12, 13, 23) holds its real part in word 4 + 2c and its imaginary
  // part in word 5 + 2c, as in the load port.
  typedef struct packed {
    logic       root;
    logic [1:0] row;
    logic       stored_root;
    logic       unity;
    logic [2:0] scale_entry;
    logic       scale_write;
    logic       left_scaled;
    logic [2:0] left_entry;
    logic       update_write;
    logic       target_diagonal;
    logic [2:0] target_index;
  } operation_t;

  // Steps without a scale pass their right operand through the scale unit
  // with the factor 2^16 (unity), so the product always takes its right
  // operand from the scale unit.
  function automatic operation_t decode(input logic [3:0] step);
    operation_t op;
    op = '0;
    case (step)
      4'd1 : begin
        op.root            = 1'b1;
        op.row             = 2'd0;
        op.scale_entry     = 3'd0;
        op.scale_write     = 1'b1;
        op.left_scaled     = 1'b1;
        op.update_write    = 1'b1;
        op.target_diagonal = 1'b1;
        op.target_index    = 3'd1;
      end
      4'd2 : begin
        op.row             = 2'd0;
        op.stored_root     = 1'b1;
        op.scale_entry     = 3'd1;
        op.scale_write     = 1'b1;
        op.left_entry      = 3'd0;
        op.update_write    = 1'b1;
        op.target_index    = 3'd3;
      end
      4'd3 : begin
        op.row             = 2'd0;
        op.stored_root     = 1'b1;
        op.scale_entry     = 3'd2;
        op.scale_write     = 1'b1;
        op.left_entry      = 3'd0;
        op.update_write    = 1'b1;
        op.target_index    = 3'd4;
      end
      4'd4 : begin
        op.row             = 2'd0;
        op.unity           = 1'b1;
        op.scale_entry     = 3'd1;
        op.left_entry      = 3'd1;
        op.update_write    = 1'b1;
        op.target_diagonal = 1'b1;
        op.target_index    = 3'd2;
      end
      4'd5 : begin
        op.row             = 2'd0;
        op.unity           = 1'b1;
        op.scale_entry     = 3'd2;
        op.left_entry      = 3'd1;
        op.update_write    = 1'b1;
        op.target_index    = 3'd5;
      end
      4'd6 : begin
        op.row             = 2'd0;
        op.unity           = 1'b1;
        op.scale_entry     = 3'd2;
        op.left_entry      = 3'd2;
        op.update_write    = 1'b1;
        op.target_diagonal = 1'b1;
        op.target_index    = 3'd3;
      end
      4'd7 : begin
        op.root            = 1'b1;
        op.row             = 2'd1;
        op.scale_entry     = 3'd3;
        op.scale_write     = 1'b1;
        op.left_scaled     = 1'b1;
        op.update_write    = 1'b1;
        op.target_diagonal = 1'b1;
        op.target_index    = 3'd2;
      end
      4'd8 : begin
        op.row             = 2'd1;
        op.stored_root     = 1'b1;
        op.scale_entry     = 3'd4;
        op.scale_write     = 1'b1;
        op.left_entry      = 3'd3;
        op.update_write    = 1'b1;
        op.target_index    = 3'd5;
      end
      4'd9 : begin
        op.row             = 2'd1;
        op.unity           = 1'b1;
        op.scale_entry     = 3'd4;
        op.left_entry      = 3'd4;
        op.update_write    = 1'b1;
        op.target_diagonal = 1'b1;
        op.target_index    = 3'd3;
      end
      4'd10 : begin
        op.root            = 1'b1;
        op.row             = 2'd2;
        op.scale_entry     = 3'd5;
        op.scale_write     = 1'b1;
        op.left_scaled     = 1'b1;
        op.update_write    = 1'b1;
        op.target_diagonal = 1'b1;
        op.target_index    = 3'd3;
      end
      4'd11 : begin
        op.root            = 1'b1;
        op.row             = 2'd3;
      end
      default : begin
        op = '0;
      end
    endcase
    return op;
  endfunction

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  // The slots rotate through ten register positions. The slot whose turn it
  // is sits at position 0, moves to position 9 and then down by one each
  // cycle, so the instruction in stage j finds its own slot at position
  // (11 - j) mod 10 and no slot multiplexer is needed.
  typedef struct packed {
    logic [WORDS-1:0][21:0] word;
    logic [17:0]            mantissa;
    logic [3:0]             shift;
    logic [ROWS-1:0][15:0]  inverse;
    logic [15:0]            tag;
    logic [4:0]             exponent;
    logic [ROWS-1:0]        clamp;
  } slot_t;

  localparam int SCALE_POSITION  = 6;
  localparam int LEFT_POSITION   = 4;
  localparam int TARGET_POSITION = 1;

  slot_t      slot      [SLOTS];
  logic [3:0] slot_step [SLOTS];

  // ==========================================================================
  // Action of the next turn
  // ==========================================================================

  operation_t next_op;

  assign next_op = decode(slot_step[1]);

  logic       ready_q;
  logic       issue_q;
  logic       handoff_q;
  logic [3:0] select_pivot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      issue_q   <= 1'b0;
      handoff_q <= 1'b0;
    end
    else begin
      ready_q   <= (slot_step[1] == FREE_STEP);
      issue_q   <= (slot_step[1] >= FIRST_STEP) && (slot_step[1] <= LAST_STEP);
      handoff_q <= (slot_step[1] == DONE_STEP);
    end
  end

  always_ff @(posedge clk) begin
    select_pivot_q <= 4'b0001 << next_op.row;
  end

  // Both handshakes are closed in every cycle of reset, its first included,
  // so no matrix is taken or record offered while the slots are cleared.
  logic load_take;

  assign load_ready = ready_q && rst_n;
  assign load_take  = load_valid && load_ready;

  // ==========================================================================
  // Stage 1: pivot select and clamp
  // ==========================================================================

  logic [21:0] pivot_word;

  always_comb begin
    pivot_word = '0;
    for (int r = 0; r < ROWS; r++) begin
      pivot_word |= slot[0].word[r] & {22{select_pivot_q[r]}};
    end
  end

  // A pivot that is not positive is replaced by 1 and flagged.
  logic        clamp;
  logic [19:0] pivot;

  assign clamp = pivot_word[21] || (pivot_word == 22'd0);
  assign pivot = clamp ? 20'd1 : pivot_word[19:0];

  logic [17:0] root_mantissa;
  logic [3:0]  root_shift;

  cfe_isr u_isr (
    .clk           (clk),
    .pivot         (pivot),
    .root_mantissa (root_mantissa),
    .root_shift    (root_shift)
  );

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // Stage registers are numbered by the stage that writes them, so the
  // instruction in register j issued j cycles ago.
  logic        stage_valid    [1:9];
  logic [3:0]  stage_step     [1:9];
  logic        stage_clamp    [1:9];
  logic [17:0] stage_mantissa [5:9];
  logic [3:0]  stage_shift    [5:9];

  logic [17:0] mantissa_select;
  logic [3:0]  shift_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 1; j <= 9; j++) begin
        stage_valid[j] <= 1'b0;
      end
    end
    else begin
      stage_valid[1] <= issue_q;
      for (int j = 2; j <= 9; j++) begin
        stage_valid[j] <= stage_valid[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_step[1]  <= slot_step[0];
    stage_clamp[1] <= clamp;
    for (int j = 2; j <= 9; j++) begin
      stage_step[j]  <= stage_step[j-1];
      stage_clamp[j] <= stage_clamp[j-1];
    end
    stage_mantissa[5] <= mantissa_select;
    stage_shift[5]    <= shift_select;
    for (int j = 6; j <= 9; j++) begin
      stage_mantissa[j] <= stage_mantissa[j-1];
      stage_shift[j]    <= stage_shift[j-1];
    end
  end

  // ==========================================================================
  // Stage 5: root select, scale factor and scale operands
  // ==========================================================================

  operation_t  op_stage5;
  slot_t       scale_slot;
  logic [21:0] scale_pivot_word;
  logic [43:0] scale_entry_word;

  assign op_stage5  = decode(stage_step[4]);
  assign scale_slot = slot[SCALE_POSITION];

  always_comb begin
    if (op_stage5.root) begin
      mantissa_select = root_mantissa;
      shift_select    = root_shift;
    end
    else if (op_stage5.unity) begin
      mantissa_select = 18'd65536;
      shift_select    = 4'd0;
    end
    else begin
      mantissa_select = scale_slot.mantissa;
      shift_select    = scale_slot.shift;
    end
  end

  always_comb begin
    scale_pivot_word = scale_slot.word[op_stage5.row];
    scale_entry_word = {scale_slot.word[5 + 2 * op_stage5.scale_entry], scale_slot.word[4 + 2 * op_stage5.scale_entry]};
  end

  logic [26:0] scale_factor_q5;
  logic [21:0] scale_pivot_q5;
  logic [43:0] scale_entry_q5;
  logic        left_scaled_q5;

  always_ff @(posedge clk) begin
    scale_factor_q5 <= {9'd0, mantissa_select} << shift_select;
    scale_pivot_q5  <= stage_clamp[4] ? 22'd1 : scale_pivot_word;
    scale_entry_q5  <= scale_entry_word;
    left_scaled_q5  <= op_stage5.left_scaled;
  end

  // ==========================================================================
  // Stages 6 to 10: scale, product and update
  // ==========================================================================

  operation_t  op_stage7;
  slot_t       left_slot;
  logic [43:0] left_word;

  assign op_stage7 = decode(stage_step[6]);
  assign left_slot = slot[LEFT_POSITION];
  assign left_word = {left_slot.word[5 + 2 * op_stage7.left_entry], left_slot.word[4 + 2 * op_stage7.left_entry]};

  operation_t  op_stage10;
  slot_t       target_slot;
  logic [43:0] target_word;

  assign op_stage10  = decode(stage_step[9]);
  assign target_slot = slot[TARGET_POSITION];

  always_comb begin
    if (op_stage10.target_diagonal) begin
      target_word = {22'd0, target_slot.word[op_stage10.target_index[1:0]]};
    end
    else begin
      target_word = {target_slot.word[5 + 2 * op_stage10.target_index], target_slot.word[4 + 2 * op_stage10.target_index]};
    end
  end

  logic [21:0] scaled_pivot;
  logic [43:0] scaled_entry;
  logic [43:0] updated;

  cfe_scale_update u_scale_update (
    .clk          (clk),
    .scale_factor (scale_factor_q5),
    .pivot        (scale_pivot_q5),
    .entry        (scale_entry_q5),
    .left_scaled  (left_scaled_q5),
    .left_operand (left_word),
    .target       (target_word),
    .scaled_pivot (scaled_pivot),
    .scaled_entry (scaled_entry),
    .updated      (updated)
  );

  // ==========================================================================
  // Stage 10: write-back
  // ==========================================================================

  logic [21:0]      back_word [WORDS];
  logic [WORDS-1:0] back_enable;
  logic [ROWS-1:0]  back_row;
  logic [12:0]      inverse_round;
  logic [15:0]      inverse_field;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      back_row[r]    = stage_valid[9] && op_stage10.root && (op_stage10.row == 2'(r));
      back_word[r]   = back_row[r] ? scaled_pivot : updated[21:0];
      back_enable[r] = back_row[r] || (stage_valid[9] && op_stage10.update_write && op_stage10.target_diagonal && (op_stage10.target_index == 3'(r)));
    end
    for (int c = 0; c < 6; c++) begin
      for (int part = 0; part < 2; part++) begin
        if (op_stage10.scale_write && (op_stage10.scale_entry == 3'(c))) begin
          back_word[4 + 2 * c + part]   = scaled_entry[22 * part +: 22];
          back_enable[4 + 2 * c + part] = stage_valid[9];
        end
        else begin
          back_word[4 + 2 * c + part]   = updated[22 * part +: 22];
          back_enable[4 + 2 * c + part] = stage_valid[9] && op_stage10.update_write && !op_stage10.target_diagonal && (op_stage10.target_index == 3'(c));
        end
      end
    end
  end

  // Reciprocal diagonal field, min(rshr(y, 5), 4095) under the shift
  assign inverse_round = 13'((stage_mantissa[9] + 18'd16) >> 5);
  assign inverse_field = {stage_shift[9], inverse_round[12] ? 12'd4095 : inverse_round[11:0]};

  slot_t returning_slot;

  always_comb begin
    returning_slot = target_slot;
    for (int w = 0; w < WORDS; w++) begin
      if (back_enable[w]) begin
        returning_slot.word[w] = back_word[w];
      end
    end
    if (stage_valid[9] && op_stage10.root) begin
      returning_slot.mantissa = stage_mantissa[9];
      returning_slot.shift    = stage_shift[9];
    end
    for (int r = 0; r < ROWS; r++) begin
      if (back_row[r]) begin
        returning_slot.inverse[r] = inverse_field;
        returning_slot.clamp[r]   = stage_clamp[9];
      end
    end
  end

  // ==========================================================================
  // Slot rotation
  // ==========================================================================

  // The write-back merges into the move from position 1 to position 0 and
  // the load into the move from position 0 to position 9, so the two ports
  // never meet on one slot.
  slot_t loaded_slot;

  always_comb begin
    loaded_slot          = slot[0];
    loaded_slot.word     = load_matrix;
    loaded_slot.tag      = load_tag;
    loaded_slot.exponent = load_exponent;
    loaded_slot.clamp    = '0;
  end

  always_ff @(posedge clk) begin
    slot[0] <= returning_slot;
    for (int p = 1; p < SLOTS - 1; p++) begin
      slot[p] <= slot[p+1];
    end
    slot[SLOTS-1] <= load_take ? loaded_slot : slot[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < SLOTS; p++) begin
        slot_step[p] <= FREE_STEP;
      end
    end
    else begin
      slot_step[0] <= slot_step[1];
      for (int p = 1; p < SLOTS - 1; p++) begin
        slot_step[p] <= slot_step[p+1];
      end
      if (load_take) begin
        slot_step[SLOTS-1] <= FIRST_STEP;
      end
      else if (issue_q) begin
        slot_step[SLOTS-1] <= slot_step[0] + 4'd1;
      end
      else if (handoff_q) begin
        slot_step[SLOTS-1] <= FREE_STEP;
      end
      else begin
        slot_step[SLOTS-1] <= slot_step[0];
      end
    end
  end

  // ==========================================================================
  // Record hand-off
  // ==========================================================================

  // The record is formed from position 0 in the hand-off turn and is valid
  // in that cycle only.
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      record_data[16 * w +: 16] = round_field(slot[0].word[w]);
    end
    for (int r = 0; r < ROWS; r++) begin
      record_data[256 + 16 * r +: 16] = slot[0].inverse[r];
    end
    record_data[335:320] = slot[0].tag;
    record_data[347:336] = {{7{slot[0].exponent[4]}}, slot[0].exponent};
    record_data[351:348] = slot[0].clamp;
  end

  assign record_valid = handoff_q && rst_n;

  // R field, sat(rshr(x, 5), 16)
  function automatic logic [15:0] round_field(input logic [21:0] value);
    logic [22:0] sum;
    sum = {value[21], value} + 23'd16;
    if (sum[22:20] != {3{sum[22]}}) begin
      round_field = {sum[22], {15{~sum[22]}}};
    end
    else begin
      round_field = sum[20:5];
    end
  endfunction

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Slot numbers and the turn count exist for the checks below only.
  //
  // The checks hold from the first reset on. Before it, the slice's state
  // is whatever power-up gave (a gate-level run starts at random or all
  // ones, and at the top the slice reset arrives some cycles after the
  // top's own), so a check armed only by rst_n being high could fire on
  // that state. reset_seen starts at 0 by its declaration, which a
  // simulation keeps however it fills the other variables, and rises once
  // rst_n has been sampled low. It feeds only the checks, so synthesis,
  // which reads no assertions, drops it with the other check registers.
  logic       reset_seen = 1'b0;
  logic [3:0] turn_index;
  logic [3:0] slot_number [SLOTS];
  logic [3:0] stage_slot  [1:9];

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_index <= 4'd0;
      for (int p = 0; p < SLOTS; p++) begin
        slot_number[p] <= 4'(p);
      end
    end
    else begin
      turn_index <= (turn_index == 4'(SLOTS - 1)) ? 4'd0 : turn_index + 4'd1;
      slot_number[SLOTS-1] <= slot_number[0];
      for (int p = 0; p < SLOTS - 1; p++) begin
        slot_number[p] <= slot_number[p+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1] <= slot_number[0];
    for (int j = 2; j <= 9; j++) begin
      stage_slot[j] <= stage_slot[j-1];
    end
  end

  // Slot t mod 10 has its turn in cycle t.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    slot_number[0] == turn_index);

  // Every stage holds the instruction of the slot whose turn was that many
  // cycles ago, so no two instructions share a stage or a slot.
  for (genvar j = 1; j <= 9; j++) begin : g_stage_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      stage_valid[j] |-> (5'(stage_slot[j]) == (5'(turn_index) + 5'(SLOTS - j)) % 5'(SLOTS)));
  end

  // Stages 5, 7 and 10 read their operands from the positions of their own
  // slot, and stage 10 writes back to the slot that issued nine cycles
  // before, whose next turn follows.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    stage_valid[4] |-> (slot_number[SCALE_POSITION] == stage_slot[4]));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    stage_valid[6] |-> (slot_number[LEFT_POSITION] == stage_slot[6]));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    stage_valid[9] |-> (slot_number[TARGET_POSITION] == stage_slot[9]) && (stage_slot[9] == $past(turn_index, 9)));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    stage_valid[9] == $past(issue_q, 9));

  // A turn loads, issues or hands off, never two of them, and a record
  // leaves in the cycle after its last instruction wrote back.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0({load_take, issue_q, handoff_q}));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    handoff_q |-> $past(stage_valid[9] && (stage_step[9] == LAST_STEP)));

  // Block scaling keeps every pivot below 2^20, and the updates only lower it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (issue_q && decode(slot_step[0]).root && !clamp) |-> !pivot_word[20]);

endmodule
