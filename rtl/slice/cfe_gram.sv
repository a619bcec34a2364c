// ============================================================================
// cfe_gram.sv : Gram MAC array with its schedule
// ============================================================================

module cfe_gram #(
  parameter int GRAM_COLUMNS = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             entry_valid,
  input  logic [4:0]       entry_index,
  input  logic [15:0]      entry_tag,
  input  logic [31:0]      entry_noise,
  output logic             entry_take,
  output logic             entry_release,

  output logic [3:0]       read_enable,
  output logic [3:0][6:0]  read_address,
  input  logic [3:0][63:0] read_data,

  input  logic             record_space,
  output logic             record_reserve,

  output logic             load_valid,
  input  logic             load_ready,
  output logic [351:0]     load_matrix,
  output logic [15:0]      load_tag,
  output logic [4:0]       load_exponent
);

  localparam int ROWS         = (GRAM_COLUMNS == 3) ? 27 : 40;
  localparam int ACCUMULATORS = (GRAM_COLUMNS == 3) ? 3 : 1;
  localparam int SLOTS        = (GRAM_COLUMNS == 3) ? 5 : 4;

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // Entries 0 to 9 are G00, G11, G22, G33, G01, G02, G03, G12, G13, G23.
  // Slots 0 to 3 hold the last word read from banks 0 to 3, and slot 4 a
  // second word of bank 3 (three columns only).
  typedef struct packed {
    logic [3:0]      read;
    logic [3:0][1:0] word;
    logic            read_second;
    logic [2:0]      lane;
    logic [2:0][2:0] slot_a;
    logic [2:0][2:0] slot_b;
    logic [2:0]      half;
    logic [2:0]      first;
    logic [2:0]      last;
    logic [2:0][3:0] entry;
    logic            release_entry;
  } step_t;

  function automatic logic [1:0] row_bank(input logic [3:0] entry);
    case (entry)
      4'd0, 4'd4, 4'd5, 4'd6 : row_bank = 2'd0;
      4'd1, 4'd7, 4'd8       : row_bank = 2'd1;
      4'd2, 4'd9             : row_bank = 2'd2;
      default                : row_bank = 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] column_bank(input logic [3:0] entry);
    case (entry)
      4'd0       : column_bank = 2'd0;
      4'd1, 4'd4 : column_bank = 2'd1;
      4'd2, 4'd5,
      4'd7       : column_bank = 2'd2;
      default    : column_bank = 2'd3;
    endcase
  endfunction

  // Two columns: row r reads word r mod 4 of both banks of entry r div 4, and
  // lanes 0 and 1 take antennas 2w and 2w+1 into accumulator 0.
  function automatic step_t step_two(input logic [5:0] row);
    step_t      step;
    logic [3:0] entry;
    logic [1:0] word;
    logic [1:0] bank_i;
    logic [1:0] bank_j;

    entry  = row[5:2];
    word   = row[1:0];
    bank_i = row_bank(entry);
    bank_j = column_bank(entry);
    step   = '0;
    step.read[bank_i]  = 1'b1;
    step.read[bank_j]  = 1'b1;
    step.word[bank_i]  = word;
    step.word[bank_j]  = word;
    step.lane          = 3'b011;
    step.slot_a[0]     = {1'b0, bank_i};
    step.slot_b[0]     = {1'b0, bank_j};
    step.slot_a[1]     = {1'b0, bank_i};
    step.slot_b[1]     = {1'b0, bank_j};
    step.half          = 3'b010;
    step.first[0]      = (word == 2'd0);
    step.last[0]       = (word == 2'd3);
    step.entry[0]      = entry;
    step.release_entry = (row == 6'(ROWS - 1));
    return step;
  endfunction

  // Three columns, 27 rows:
  //   rows  0- 7  lanes 0, 1, 2 form G00, G11, G22, antenna = row
  //   rows  8-10  all lanes form G33 (word 1 read ahead in row 7)
  //   rows 11-18  lanes form G01, G12, G23
  //   rows 19-26  lanes form G02, G13, G03
  // Lane l adds into accumulator l. In rows 8-10 accumulators 1 and 2 hold
  // parts of G33 (entry 15), which block scaling adds to accumulator 0.
  function automatic step_t step_three(input logic [5:0] row);
    step_t      step;
    logic [5:0] offset;

    step      = '0;
    step.lane = 3'b111;
    offset    = '0;
    case (row)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7 : begin
        step.read     = row[0] ? 4'b0000 : 4'b0111;
        step.word     = {2'd0, row[2:1], row[2:1], row[2:1]};
        step.slot_a   = {3'd2, 3'd1, 3'd0};
        step.slot_b   = {3'd2, 3'd1, 3'd0};
        step.half     = {3{row[0]}};
        step.first    = {3{row == 6'd0}};
        step.last     = {3{row == 6'd7}};
        step.entry    = {4'd2, 4'd1, 4'd0};
        if (row == 6'd7) begin
          step.read        = 4'b1000;
          step.word[3]     = 2'd1;
          step.read_second = 1'b1;
        end
      end
      6'd8 : begin
        step.read     = 4'b1000;
        step.word[3]  = 2'd0;
        step.slot_a   = {3'd4, 3'd3, 3'd3};
        step.slot_b   = {3'd4, 3'd3, 3'd3};
        step.half     = 3'b010;
        step.first    = 3'b111;
        step.entry    = {4'd15, 4'd15, 4'd3};
      end
      6'd9 : begin
        step.read     = 4'b1000;
        step.word[3]  = 2'd2;
        step.slot_a   = {3'd4, 3'd3, 3'd3};
        step.slot_b   = {3'd4, 3'd3, 3'd3};
        step.half     = 3'b110;
        step.entry    = {4'd15, 4'd15, 4'd3};
      end
      6'd10 : begin
        step.read     = 4'b1000;
        step.word[3]  = 2'd3;
        step.lane     = 3'b011;
        step.slot_a   = {3'd0, 3'd3, 3'd3};
        step.slot_b   = {3'd0, 3'd3, 3'd3};
        step.half     = 3'b010;
        step.last[0]  = 1'b1;
        step.entry    = {4'd15, 4'd15, 4'd3};
      end
      6'd11, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17, 6'd18 : begin
        offset      = row - 6'd11;
        step.read   = row[0] ? 4'b1111 : 4'b0000;
        step.word   = {4{offset[2:1]}};
        step.slot_a = {3'd2, 3'd1, 3'd0};
        step.slot_b = {3'd3, 3'd2, 3'd1};
        step.half   = {3{~row[0]}};
        step.first  = {3{row == 6'd11}};
        step.last   = {3{row == 6'd18}};
        step.entry  = {4'd9, 4'd7, 4'd4};
      end
      default : begin
        offset      = row - 6'd19;
        step.read   = row[0] ? 4'b1111 : 4'b0000;
        step.word   = {4{offset[2:1]}};
        step.slot_a = {3'd0, 3'd1, 3'd0};
        step.slot_b = {3'd3, 3'd3, 3'd2};
        step.half   = {3{~row[0]}};
        step.first  = {3{row == 6'd19}};
        step.last   = {3{row == 6'd26}};
        step.entry  = {4'd6, 4'd8, 4'd5};
        step.release_entry = (row == 6'd25);
      end
    endcase
    return step;
  endfunction

  function automatic step_t schedule(input logic [5:0] row);
    if (GRAM_COLUMNS == 3) begin
      return step_three(row);
    end
    return step_two(row);
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic        running;
  logic [5:0]  row;
  logic        last_row;
  logic        matrix_space;
  logic        start;
  logic [4:0]  read_entry;
  logic [15:0] current_tag;
  logic [31:0] current_noise;

  assign last_row = (row == 6'(ROWS - 1));
  assign start    = entry_valid && record_space && matrix_space
                 && (!running || last_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      row     <= 6'd0;
    end else if (start) begin
      running <= 1'b1;
      row     <= 6'd0;
    end else if (running) begin
      running <= !last_row;
      row     <= last_row ? 6'd0 : row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_entry    <= entry_index;
      current_tag   <= entry_tag;
      current_noise <= entry_noise;
    end
  end

  assign entry_take     = start;
  assign record_reserve = start;

  // --------------------------------------------------------------------------
  // Control pipeline: 1 slots, 2 operands, 3-4 lanes, 5 accumulators, 6 flush
  // --------------------------------------------------------------------------

  logic [6:1]      stage_valid;
  logic [6:1][5:0] stage_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], running};
    end
  end

  always_ff @(posedge clk) begin
    stage_row <= {stage_row[5:1], row};
  end

  step_t issue_step;
  step_t slot_step;
  step_t operand_step;
  step_t flush_step;

  assign issue_step      = schedule(row);
  assign slot_step       = schedule(stage_row[1]);
  assign operand_step    = schedule(stage_row[2]);
  assign flush_step      = schedule(stage_row[6]);

  // --------------------------------------------------------------------------
  // Bank reads and operand slots
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    assign read_enable[bank]  = running && issue_step.read[bank];
    assign read_address[bank] = {read_entry, issue_step.word[bank]};
  end

  assign entry_release = running && issue_step.release_entry;

  logic [SLOTS-1:0][63:0] slot;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (stage_valid[1] && slot_step.read[bank]) begin
        if (bank == 3 && SLOTS == 5 && slot_step.read_second) begin
          slot[SLOTS-1] <= read_data[bank];
        end else begin
          slot[bank] <= read_data[bank];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [GRAM_COLUMNS-1:0][32:0] product_real;
  logic [GRAM_COLUMNS-1:0][32:0] product_imag;

  for (genvar lane = 0; lane < GRAM_COLUMNS; lane++) begin : g_lane
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    assign word_a    = slot[operand_step.slot_a[lane]];
    assign word_b    = slot[operand_step.slot_b[lane]];
    assign operand_a = operand_step.half[lane] ? word_a[63:32] : word_a[31:0];
    assign operand_b = operand_step.half[lane] ? word_b[63:32] : word_b[31:0];

    cfe_gram_lane u_lane (
      .clk          (clk),
      .operand_a    (operand_a),
      .operand_b    (operand_b),
      .product_real (product_real[lane]),
      .product_imag (product_imag[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  logic [ACCUMULATORS-1:0][35:0] accumulator_real;
  logic [ACCUMULATORS-1:0][35:0] accumulator_imag;
  logic [ACCUMULATORS-1:0]       take;
  logic [ACCUMULATORS-1:0]       take_first;
  logic [ACCUMULATORS-1:0]       take_diagonal;
  step_t                         take_step;

  // With one accumulator it takes both lanes, otherwise accumulator k takes
  // lane k. The controls are decoded a stage early and registered.
  assign take_step = schedule(stage_row[4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= '0;
    end else begin
      for (int index = 0; index < ACCUMULATORS; index++) begin
        take[index] <= stage_valid[4] && take_step.lane[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ACCUMULATORS; index++) begin
      take_first[index]    <= take_step.first[index];
      take_diagonal[index] <= (take_step.entry[index] < 4'd4);
    end
  end

  // A diagonal entry starts from s2.
  for (genvar index = 0; index < ACCUMULATORS; index++) begin : g_accumulator
    logic [35:0] base_real;
    logic [35:0] base_imag;
    logic [35:0] sum_real;
    logic [35:0] sum_imag;

    always_comb begin
      if (take_first[index]) begin
        base_real = take_diagonal[index] ? {4'd0, current_noise} : 36'd0;
        base_imag = 36'd0;
      end else begin
        base_real = accumulator_real[index];
        base_imag = accumulator_imag[index];
      end
      sum_real = base_real;
      sum_imag = base_imag;
      for (int lane = 0; lane < GRAM_COLUMNS; lane++) begin
        if (ACCUMULATORS == 1 || lane == index) begin
          sum_real = sum_real + 36'(signed'(product_real[lane]));
          sum_imag = sum_imag + 36'(signed'(product_imag[lane]));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take[index]) begin
        accumulator_real[index] <= sum_real;
        accumulator_imag[index] <= sum_imag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flush to block scaling
  // --------------------------------------------------------------------------

  logic [ACCUMULATORS-1:0]      flush_valid;
  logic [ACCUMULATORS-1:0][3:0] flush_entry;
  logic                         flush_done;

  for (genvar index = 0; index < ACCUMULATORS; index++) begin : g_flush
    assign flush_valid[index] = stage_valid[6] && flush_step.last[index];
    assign flush_entry[index] = flush_step.entry[index];
  end

  assign flush_done = stage_valid[6] && (stage_row[6] == 6'(ROWS - 1));

  cfe_block_scale #(
    .ACCUMULATORS (ACCUMULATORS)
  ) u_block_scale (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush_valid   (flush_valid),
    .flush_entry   (flush_entry),
    .flush_real    (accumulator_real),
    .flush_imag    (accumulator_imag),
    .flush_done    (flush_done),
    .subcarrier_tag (current_tag),
    .matrix_start  (start),
    .matrix_space  (matrix_space),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_matrix   (load_matrix),
    .load_tag      (load_tag),
    .load_exponent (load_exponent)
  );

endmodule
