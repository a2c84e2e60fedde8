// Noise covariance of the midamble residuals with its LDL factor, inverse factor and weights.
module covariance_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [25:0]  training_sequence,
  input  logic [639:0] taps,
  output logic         done,
  output logic [191:0] inverse,
  output logic [31:0]  weight_mantissa,
  output logic [23:0]  weight_exponent,
  output logic [11:0]  row_shift,           // rows 3 to 1
  output logic [4:0]   noise_shift,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata
);

  localparam logic [7:0] WINDOW_FIRST     = 8'd66;
  localparam int         ACCUMULATOR_BITS = 37;
  localparam logic signed [ACCUMULATOR_BITS-1:0] DIAGONAL_MAX = (1 <<< 22) - 1;

  // ACCUMULATOR MAP
  // Entries 0 to 3 hold the diagonal. Entries 4 to 9 and 10 to 15 hold the
  // real and imaginary parts of (1,0) (2,0) (2,1) (3,0) (3,1) (3,2), the
  // order of the inverse output.
  localparam logic [3:0] REAL_BASE      = 4'd4;
  localparam logic [3:0] IMAGINARY_BASE = 4'd10;

  typedef enum logic [2:0] {
    OP_ACCUMULATE,                          // x += p
    OP_HIGH,                                // u = p * 2^30
    OP_MIDDLE,                              // u += p * 2^15
    OP_LOW                                  // u += p
  } operation_t;

  typedef struct packed {
    operation_t operation;
    logic       first;                      // replaces the entry instead of adding
    logic [3:0] entry;                      // accumulator
  } tag_t;

  typedef enum logic [3:0] {
    STEP_SHIFT,
    STEP_NORMALIZE,
    STEP_LOAD,
    STEP_CLAMP,
    STEP_DIVIDE,
    STEP_UPDATE,
    STEP_FIRST,
    STEP_PASS,
    STEP_FINISH,
    STEP_SCALE,
    STEP_END
  } step_kind_t;

  typedef struct packed {
    step_kind_t kind;
    logic       diagonal;                   // target is diagonal entry j, else off-diagonal q
    logic [2:0] target;
    logic [2:0] a_index;
    logic [2:0] b_index;
    logic [1:0] k;
  } step_t;

  // STEP PROGRAM
  // UPDATE subtracts u_a * conj(u_b) / d_k from its target, where u_a and
  // u_b are the entries of the pairs a and b, that is L * d before the
  // division. The inverse is built negated, -1024 * m from FIRST (-1024 * l)
  // and PASS (-l * m), so that FINISH needs no negation. LOAD adds the
  // diagonal loading through the multiplier as loading * 1. SCALE adds the
  // parts of entry a_index of M to the gain bound of row target, and starts
  // the row where diagonal is set.
  function automatic step_t program_step(input logic [5:0] index);
    case (index)
      6'd0:  program_step = '{STEP_SHIFT,     1'b1, 3'd0, 3'd0, 3'd0, 2'd0};
      6'd1:  program_step = '{STEP_NORMALIZE, 1'b1, 3'd0, 3'd0, 3'd0, 2'd0};
      6'd2:  program_step = '{STEP_LOAD,      1'b1, 3'd0, 3'd0, 3'd0, 2'd0};
      6'd3:  program_step = '{STEP_CLAMP,     1'b1, 3'd0, 3'd0, 3'd0, 2'd0};
      6'd4:  program_step = '{STEP_DIVIDE,    1'b0, 3'd0, 3'd0, 3'd0, 2'd0};
      6'd5:  program_step = '{STEP_DIVIDE,    1'b0, 3'd1, 3'd0, 3'd0, 2'd0};
      6'd6:  program_step = '{STEP_DIVIDE,    1'b0, 3'd3, 3'd0, 3'd0, 2'd0};
      6'd7:  program_step = '{STEP_UPDATE,    1'b1, 3'd1, 3'd0, 3'd0, 2'd0};
      6'd8:  program_step = '{STEP_CLAMP,     1'b1, 3'd1, 3'd0, 3'd0, 2'd0};
      6'd9:  program_step = '{STEP_UPDATE,    1'b0, 3'd2, 3'd1, 3'd0, 2'd0};
      6'd10: program_step = '{STEP_DIVIDE,    1'b0, 3'd2, 3'd0, 3'd0, 2'd1};
      6'd11: program_step = '{STEP_UPDATE,    1'b0, 3'd4, 3'd3, 3'd0, 2'd0};
      6'd12: program_step = '{STEP_DIVIDE,    1'b0, 3'd4, 3'd0, 3'd0, 2'd1};
      6'd13: program_step = '{STEP_UPDATE,    1'b1, 3'd2, 3'd1, 3'd1, 2'd0};
      6'd14: program_step = '{STEP_UPDATE,    1'b1, 3'd2, 3'd2, 3'd2, 2'd1};
      6'd15: program_step = '{STEP_CLAMP,     1'b1, 3'd2, 3'd0, 3'd0, 2'd0};
      6'd16: program_step = '{STEP_UPDATE,    1'b0, 3'd5, 3'd3, 3'd1, 2'd0};
      6'd17: program_step = '{STEP_UPDATE,    1'b0, 3'd5, 3'd4, 3'd2, 2'd1};
      6'd18: program_step = '{STEP_DIVIDE,    1'b0, 3'd5, 3'd0, 3'd0, 2'd2};
      6'd19: program_step = '{STEP_UPDATE,    1'b1, 3'd3, 3'd3, 3'd3, 2'd0};
      6'd20: program_step = '{STEP_UPDATE,    1'b1, 3'd3, 3'd4, 3'd4, 2'd1};
      6'd21: program_step = '{STEP_UPDATE,    1'b1, 3'd3, 3'd5, 3'd5, 2'd2};
      6'd22: program_step = '{STEP_CLAMP,     1'b1, 3'd3, 3'd0, 3'd0, 2'd0};
      6'd23: program_step = '{STEP_FIRST,     1'b0, 3'd0, 3'd0, 3'd0, 2'd0};
      6'd24: program_step = '{STEP_FIRST,     1'b0, 3'd1, 3'd1, 3'd0, 2'd0};
      6'd25: program_step = '{STEP_FIRST,     1'b0, 3'd2, 3'd2, 3'd0, 2'd0};
      6'd26: program_step = '{STEP_FIRST,     1'b0, 3'd3, 3'd3, 3'd0, 2'd0};
      6'd27: program_step = '{STEP_FIRST,     1'b0, 3'd4, 3'd4, 3'd0, 2'd0};
      6'd28: program_step = '{STEP_FIRST,     1'b0, 3'd5, 3'd5, 3'd0, 2'd0};
      6'd29: program_step = '{STEP_FINISH,    1'b0, 3'd0, 3'd0, 3'd0, 2'd0};
      6'd30: program_step = '{STEP_PASS,      1'b0, 3'd1, 3'd2, 3'd0, 2'd0};
      6'd31: program_step = '{STEP_PASS,      1'b0, 3'd3, 3'd4, 3'd0, 2'd0};
      6'd32: program_step = '{STEP_FINISH,    1'b0, 3'd1, 3'd0, 3'd0, 2'd0};
      6'd33: program_step = '{STEP_FINISH,    1'b0, 3'd2, 3'd0, 3'd0, 2'd0};
      6'd34: program_step = '{STEP_PASS,      1'b0, 3'd3, 3'd5, 3'd1, 2'd0};
      6'd35: program_step = '{STEP_PASS,      1'b0, 3'd4, 3'd5, 3'd2, 2'd0};
      6'd36: program_step = '{STEP_FINISH,    1'b0, 3'd3, 3'd0, 3'd0, 2'd0};
      6'd37: program_step = '{STEP_FINISH,    1'b0, 3'd4, 3'd0, 3'd0, 2'd0};
      6'd38: program_step = '{STEP_FINISH,    1'b0, 3'd5, 3'd0, 3'd0, 2'd0};
      6'd39: program_step = '{STEP_SCALE,     1'b1, 3'd1, 3'd0, 3'd0, 2'd0};
      6'd40: program_step = '{STEP_SCALE,     1'b1, 3'd2, 3'd1, 3'd0, 2'd0};
      6'd41: program_step = '{STEP_SCALE,     1'b0, 3'd2, 3'd2, 3'd0, 2'd0};
      6'd42: program_step = '{STEP_SCALE,     1'b1, 3'd3, 3'd3, 3'd0, 2'd0};
      6'd43: program_step = '{STEP_SCALE,     1'b0, 3'd3, 3'd4, 3'd0, 2'd0};
      6'd44: program_step = '{STEP_SCALE,     1'b0, 3'd3, 3'd5, 3'd0, 2'd0};
      default: program_step = '{STEP_END,     1'b0, 3'd0, 3'd0, 3'd0, 2'd0};
    endcase
  endfunction

  // COVARIANCE ORDER
  // Sixteen real products per midamble row, {a, b, imaginary part}, issued
  // at offsets 0 to 15 of the next row slot. Subchannel s is last used at
  // offset 10, 12, 14 or 15, so its new residual can be written from there.
  function automatic logic [4:0] covariance_product(input logic [3:0] offset);
    case (offset)
      4'd0:  covariance_product = {2'd0, 2'd0, 1'b0};
      4'd1:  covariance_product = {2'd1, 2'd0, 1'b0};
      4'd2:  covariance_product = {2'd1, 2'd0, 1'b1};
      4'd3:  covariance_product = {2'd1, 2'd1, 1'b0};
      4'd4:  covariance_product = {2'd2, 2'd0, 1'b0};
      4'd5:  covariance_product = {2'd2, 2'd0, 1'b1};
      4'd6:  covariance_product = {2'd2, 2'd1, 1'b0};
      4'd7:  covariance_product = {2'd2, 2'd1, 1'b1};
      4'd8:  covariance_product = {2'd2, 2'd2, 1'b0};
      4'd9:  covariance_product = {2'd3, 2'd0, 1'b0};
      4'd10: covariance_product = {2'd3, 2'd0, 1'b1};
      4'd11: covariance_product = {2'd3, 2'd1, 1'b0};
      4'd12: covariance_product = {2'd3, 2'd1, 1'b1};
      4'd13: covariance_product = {2'd3, 2'd2, 1'b0};
      4'd14: covariance_product = {2'd3, 2'd2, 1'b1};
      default: covariance_product = {2'd3, 2'd3, 1'b0};
    endcase
  endfunction

  function automatic logic [2:0] pair_index(input logic [1:0] a, input logic [1:0] b);
    case ({a, b})
      4'b0100: pair_index = 3'd0;
      4'b1000: pair_index = 3'd1;
      4'b1001: pair_index = 3'd2;
      4'b1100: pair_index = 3'd3;
      4'b1101: pair_index = 3'd4;
      default: pair_index = 3'd5;
    endcase
  endfunction

  function automatic logic [4:0] leading_zeros(input logic [21:0] value);
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros = 5'(21 - bit_index);
      end
    end
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      saturate16 = 16'sd32767;
    end else if (value < -25'sd32768) begin
      saturate16 = -16'sd32768;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    ROWS,
    PROGRAM
  } state_t;

  state_t     state;
  logic [4:0] slot;                         // row n is read in slot n, its products go in slot n+1
  logic [3:0] offset;
  logic [5:0] step_index;
  logic [4:0] step_cycle;
  step_t      step;
  logic       step_ready;
  logic       scale_previous;               // the cycle after a SCALE step
  logic       step_advance;
  logic       drained;

  logic signed [15:0]                 residual [8];     // component 2s+c of subchannel s
  logic signed [ACCUMULATOR_BITS-1:0] accumulator [16];
  logic signed [24:0]                 update_operand [4]; // u_a re, u_a im, u_b re, u_b im
  logic signed [50:0]                 update_product;
  logic signed [15:0]                 factor_re [6];
  logic signed [15:0]                 factor_im [6];
  logic [ACCUMULATOR_BITS-1:0]        diagonal_or;

  assign mem_we    = 1'b0;
  assign mem_wdata = '0;

  for (genvar q = 0; q < 6; q++) begin : g_inverse
    assign inverse[32*q +: 32] = {factor_im[q], factor_re[q]};
  end

  // SEQUENCE
  // A step that reads an accumulator spends its first cycle setting up the
  // read, so that the read index comes from flops alone.
  always_ff @(posedge clk) begin
    if (state != PROGRAM) begin
      step <= program_step(6'd0);
    end else if (step_advance) begin
      step <= program_step(step_index + 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      slot       <= '0;
      offset     <= '0;
      step_index <= '0;
      step_cycle <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state  <= ROWS;
            slot   <= '0;
            offset <= '0;
          end
        end
        ROWS: begin
          offset <= offset + 4'd1;
          if (offset == 4'd15) begin
            slot <= slot + 5'd1;
            if (slot == 5'd16) begin
              state      <= PROGRAM;
              step_index <= '0;
              step_cycle <= '0;
            end
          end
        end
        PROGRAM: begin
          if (step_advance) begin
            step_index <= step_index + 6'd1;
            step_cycle <= '0;
          end else if (step_ready) begin
            step_cycle <= step_cycle + 5'd1;
          end
          if (step.kind == STEP_END && step_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ROW READS
  // Row 66+n is on mem_rdata from offset 9 of slot n to offset 8 of slot n+1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
    end else begin
      mem_ce <= state == ROWS && offset == 4'd6 && slot <= 5'd15;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= WINDOW_FIRST + 8'(slot);
  end

  // RESIDUALS
  // One component a cycle from offset 9. Component m of row n is written at
  // offset 11+m, inside the window that the product order leaves for it.
  logic [4:0]         row_bits;             // training bits of symbols k-4 .. k
  logic [7:0]         select;               // one-hot component m = 2s+c
  logic [2:0]         component;
  logic               column_valid;
  logic [2:0]         column_component;
  logic [79:0]        tap_column;           // component c of the five taps of subchannel s
  logic [15:0]        row_sample;
  logic               partial_valid;
  logic [2:0]         partial_component;
  logic signed [18:0] tap_term [5];
  logic [2:0]         carry_a;
  logic [2:0]         carry_b;
  logic signed [18:0] partial_a;
  logic signed [18:0] partial_b;
  logic signed [18:0] difference;

  always_ff @(posedge clk) begin
    if (offset == 4'd8) begin
      row_bits <= training_sequence[32'(slot) + 1 +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select        <= '0;
      column_valid  <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      if (state == ROWS && offset == 4'd8 && slot <= 5'd15) begin
        select <= 8'd1;
      end else begin
        select <= {select[6:0], 1'b0};
      end
      column_valid  <= select != '0;
      partial_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROWS && offset == 4'd8) begin
      component <= '0;
    end else begin
      component <= component + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 5; l++) begin
      logic [15:0] column;
      column = '0;
      for (int m = 0; m < 8; m++) begin
        column = column | (taps[32*(5*(m/2) + l) + 16*(m%2) +: 16] & {16{select[m]}});
      end
      tap_column[16*l +: 16] <= column;
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] sample;
    sample = '0;
    for (int m = 0; m < 8; m++) begin
      sample = sample | (mem_rdata[16*m +: 16] & {16{select[m]}});
    end
    row_sample       <= sample;
    column_component <= component;
  end

  // Partial sums
  for (genvar l = 0; l < 5; l++) begin : g_tap
    assign tap_term[l] = 19'(signed'(tap_column[16*l +: 16])) ^ {19{~row_bits[4-l]}};
  end

  assign carry_a = {2'd0, ~row_bits[4]} + {2'd0, ~row_bits[3]};
  assign carry_b = {2'd0, ~row_bits[2]} + {2'd0, ~row_bits[1]} + {2'd0, ~row_bits[0]};

  always_ff @(posedge clk) begin
    partial_a         <= 19'(signed'(row_sample)) + tap_term[0] + tap_term[1] + 19'(carry_a);
    partial_b         <= tap_term[2] + tap_term[3] + tap_term[4] + 19'(carry_b);
    partial_component <= column_component;
  end

  assign difference = partial_a + partial_b;

  for (genvar m = 0; m < 8; m++) begin : g_residual
    logic               residual_clock;
    logic signed [15:0] stored;

    clock_gate u_residual_gate (
      .clock       (clk),
      .enable      (partial_valid && partial_component == 3'(m)),
      .test_enable (scan_en),
      .gated_clock (residual_clock)
    );

    always_ff @(posedge residual_clock) begin
      stored <= saturate16(25'(difference >>> 2));
    end

    assign residual[m] = stored;
  end

  // DIAGONAL LOADING
  // 2^(b-13) for a largest normalized diagonal entry of b bits, and none up
  // to 12 bits. The entries are below 2^22 when LOAD reads them.
  logic [15:0] loading;

  always_comb begin
    loading = '0;
    for (int k = 0; k < 10; k++) begin
      if (diagonal_or[k + 12]) begin
        loading = 16'(1) << k;
      end
    end
  end

  // PRODUCT ISSUE
  // An issue is the real or imaginary part of a*b or a*conj(b). Its product
  // is accumulated four cycles later.
  logic               issue_valid;
  tag_t               issue_tag;
  logic               issue_conjugate;
  logic               issue_imaginary;
  logic               issue_negate;
  logic [31:0]        issue_a;              // {im, re}
  logic [31:0]        issue_b;
  logic               operand_valid;
  tag_t               operand_tag;
  logic               operand_conjugate;
  logic               operand_imaginary;
  logic               operand_negate;
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] x0;
  logic signed [15:0] x1;
  logic signed [15:0] y0;
  logic signed [15:0] y1;
  logic               subtract;

  logic               divide_fraction;
  logic signed [50:0] numerator;
  logic [21:0]        divisor;
  logic               divide_done;
  logic signed [22:0] quotient;
  logic               update_write;

  logic [4:0]  product_choice;
  logic [1:0]  d_index;
  logic [21:0] d_value;
  logic [31:0] factor_a;
  logic [31:0] factor_b;
  logic [1:0]  update_phase;                // a high or low, b high or low
  logic [31:0] update_a;
  logic [31:0] update_b;
  logic [3:0]  target_re;
  logic [3:0]  target_im;

  assign product_choice = covariance_product(offset);
  assign d_value        = accumulator[{2'd0, d_index}][21:0];
  assign factor_a       = {factor_im[step.a_index], factor_re[step.a_index]};
  assign factor_b       = {factor_im[step.b_index], factor_re[step.b_index]};
  assign update_phase   = 2'(step_cycle >= 5'd15 ? step_cycle - 5'd15 : step_cycle - 5'd5);
  assign target_re      = step.diagonal ? {1'b0, step.target} : REAL_BASE + 4'(step.target);
  assign target_im      = IMAGINARY_BASE + 4'(step.target);

  always_comb begin
    issue_valid     = 1'b0;
    issue_tag       = '{OP_ACCUMULATE, 1'b0, target_re};
    issue_conjugate = 1'b0;
    issue_imaginary = step_cycle[0];
    issue_negate    = 1'b1;
    issue_a         = factor_a;
    issue_b         = factor_b;
    if (state == ROWS) begin
      // Covariance pair
      issue_valid     = slot != 5'd0;
      issue_conjugate = 1'b1;
      issue_imaginary = product_choice[0];
      issue_negate    = 1'b0;
      issue_a         = {residual[{product_choice[4:3], 1'b1}], residual[{product_choice[4:3], 1'b0}]};
      issue_b         = {residual[{product_choice[2:1], 1'b1}], residual[{product_choice[2:1], 1'b0}]};
      if (product_choice[4:3] == product_choice[2:1]) begin
        issue_tag = '{OP_ACCUMULATE, slot == 5'd1, {2'd0, product_choice[4:3]}};
      end else if (product_choice[0]) begin
        issue_tag = '{OP_ACCUMULATE, slot == 5'd1, IMAGINARY_BASE + 4'(pair_index(product_choice[4:3], product_choice[2:1]))};
      end else begin
        issue_tag = '{OP_ACCUMULATE, slot == 5'd1, REAL_BASE + 4'(pair_index(product_choice[4:3], product_choice[2:1]))};
      end
    end else if (state == PROGRAM) begin
      case (step.kind)
        STEP_UPDATE: begin
          // Cycles 5 to 8 issue the real part of u_a * conj(u_b) and cycles
          // 15 to 18 the imaginary part, each as four products of pieces.
          issue_valid     = (step_cycle >= 5'd5 && step_cycle <= 5'd8) ||
                            (!step.diagonal && step_cycle >= 5'd15 && step_cycle <= 5'd18);
          issue_conjugate = 1'b1;
          issue_negate    = 1'b0;
          issue_imaginary = step_cycle >= 5'd15;
          issue_a         = update_a;
          issue_b         = update_b;
          case (update_phase)
            2'd0:    issue_tag = '{OP_HIGH, 1'b0, target_re};
            2'd3:    issue_tag = '{OP_LOW, 1'b0, target_re};
            default: issue_tag = '{OP_MIDDLE, 1'b0, target_re};
          endcase
        end
        STEP_LOAD: begin
          issue_valid     = 1'b1;
          issue_tag       = '{OP_ACCUMULATE, 1'b0, {2'd0, step_cycle[1:0]}};
          issue_imaginary = 1'b0;
          issue_negate    = 1'b0;
          issue_a         = {16'd0, loading};
          issue_b         = {16'd0, 16'sd1};
        end
        STEP_FIRST: begin
          issue_valid = 1'b1;
          issue_tag   = '{OP_ACCUMULATE, 1'b1, step_cycle[0] ? target_im : target_re};
          issue_b     = {16'd0, 16'sd1024};
        end
        STEP_PASS: begin
          issue_valid = 1'b1;
          issue_tag   = '{OP_ACCUMULATE, 1'b0, step_cycle[0] ? target_im : target_re};
        end
        default: begin
        end
      endcase
    end
  end

  // Operand register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_tag       <= issue_tag;
    operand_conjugate <= issue_conjugate;
    operand_imaginary <= issue_imaginary;
    operand_negate    <= issue_negate;
    operand_a         <= issue_a;
    operand_b         <= issue_b;
  end

  assign a_re = operand_negate ? -operand_a[15:0] : operand_a[15:0];
  assign a_im = operand_negate ? -operand_a[31:16] : operand_a[31:16];
  assign b_re = operand_b[15:0];
  assign b_im = operand_b[31:16];

  // plain re: ar*br - ai*bi      plain im: ar*bi + ai*br
  // conj re:  ar*br + ai*bi      conj im:  ai*br - ar*bi
  always_comb begin
    x0       = a_re;
    x1       = a_im;
    y0       = b_re;
    y1       = b_im;
    subtract = ~operand_conjugate;
    if (operand_imaginary && operand_conjugate) begin
      x0       = a_im;
      x1       = a_re;
      subtract = 1'b1;
    end else if (operand_imaginary) begin
      y0       = b_im;
      y1       = b_re;
      subtract = 1'b0;
    end
  end

  logic [2:0]         valid_pipe;
  tag_t               tag_stage0;
  tag_t               tag_stage1;           // the product of the next cycle
  logic               product_valid;
  tag_t               product_tag;
  logic signed [32:0] product;

  dot_multiplier u_multiplier (
    .clk      (clk),
    .subtract (subtract),
    .x0       (x0),
    .y0       (y0),
    .x1       (x1),
    .y1       (y1),
    .result   (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_stage0  <= operand_tag;
    tag_stage1  <= tag_stage0;
    product_tag <= tag_stage1;
  end

  assign product_valid = valid_pipe[2];

  // Steps that read results wait for this.
  assign drained = valid_pipe == '0 && !operand_valid;

  // ACCUMULATORS
  logic [15:0]                        read_select;      // one-hot accumulator index
  logic signed [ACCUMULATOR_BITS-1:0] read_value;
  logic signed [ACCUMULATOR_BITS-1:0] base;
  logic                               accumulate;
  logic                               write_enable;
  logic signed [ACCUMULATOR_BITS-1:0] write_value;

  assign accumulate = product_valid && product_tag.operation == OP_ACCUMULATE;

  // The entry is read a cycle ahead into read_value, to keep the decoder
  // and the wide read mux off the accumulate path. A step uses in cycle c
  // the entry it selected in cycle c-1.
  logic [15:0] select_next;
  logic        forward;

  always_comb begin
    if (valid_pipe[1]) begin
      select_next = 16'(1) << tag_stage1.entry;
    end else begin
      case (step.kind)
        STEP_NORMALIZE: select_next = 16'(1) << step_cycle[3:0];
        STEP_CLAMP:     select_next = 16'(1) << step.target;
        STEP_UPDATE: begin
          case (step_cycle)
            5'd0:    select_next = 16'(1) << (REAL_BASE + 4'(step.a_index));
            5'd1:    select_next = 16'(1) << (IMAGINARY_BASE + 4'(step.a_index));
            5'd2:    select_next = 16'(1) << (REAL_BASE + 4'(step.b_index));
            5'd3:    select_next = 16'(1) << (IMAGINARY_BASE + 4'(step.b_index));
            default: select_next = 16'(1) << (step_cycle < 5'd15 ? target_re : target_im);
          endcase
        end
        default:        select_next = 16'(1) << (step_cycle == '0 ? target_re : target_im);
      endcase
    end
  end

  // Only two products in a row can meet on one entry.
  assign forward = valid_pipe[1] && product_valid && accumulate && tag_stage1.entry == product_tag.entry;

  always_ff @(posedge clk) begin
    logic signed [ACCUMULATOR_BITS-1:0] entry_value;
    entry_value = '0;
    for (int entry = 0; entry < 16; entry++) begin
      entry_value = entry_value | (accumulator[entry] & {ACCUMULATOR_BITS{select_next[entry]}});
    end
    read_select <= select_next;
    if (forward) begin
      read_value <= write_value;
    end else begin
      read_value <= entry_value;
    end
  end

  // Accumulate
  assign base = product_tag.first ? '0 : read_value;

  always_comb begin
    write_enable = 1'b0;
    write_value  = base + ACCUMULATOR_BITS'(product);
    if (accumulate) begin
      write_enable = 1'b1;
    end else if (state == PROGRAM && step_ready && step.kind == STEP_NORMALIZE && step_cycle != '0) begin
      write_enable = 1'b1;
      write_value  = read_value >>> noise_shift;
    end else if (state == PROGRAM && step_ready && step.kind == STEP_CLAMP && step_cycle == 5'd1) begin
      // The loading can carry a diagonal entry past the divider's 22 bits
      write_enable = 1'b1;
      if (read_value <= ACCUMULATOR_BITS'(0)) begin
        write_value = ACCUMULATOR_BITS'(1);
      end else if (read_value > DIAGONAL_MAX) begin
        write_value = DIAGONAL_MAX;
      end else begin
        write_value = read_value;
      end
    end else if (update_write) begin
      write_enable = 1'b1;
      write_value  = read_value - ACCUMULATOR_BITS'(quotient);
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_accumulator
    logic                               entry_clock;
    logic signed [ACCUMULATOR_BITS-1:0] stored;

    clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (write_enable && read_select[entry]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_value;
    end

    assign accumulator[entry] = stored;
  end

  // UPDATE OPERANDS
  // Each entry is split into a signed high piece (bits 24:15) and an
  // unsigned low piece (bits 14:0), so that every piece fits the multiplier.
  logic operand_clock;
  logic update_clock;

  clock_gate u_operand_gate (
    .clock       (clk),
    .enable      (state == PROGRAM && step.kind == STEP_UPDATE && step_cycle >= 5'd1 && step_cycle <= 5'd4),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    update_operand[step_cycle[1:0] - 2'd1] <= read_value[24:0];
  end

  always_comb begin
    if (update_phase[1]) begin
      update_a = {1'b0, update_operand[1][14:0], 1'b0, update_operand[0][14:0]};
    end else begin
      update_a = {16'(update_operand[1] >>> 15), 16'(update_operand[0] >>> 15)};
    end
    if (update_phase[0]) begin
      update_b = {1'b0, update_operand[3][14:0], 1'b0, update_operand[2][14:0]};
    end else begin
      update_b = {16'(update_operand[3] >>> 15), 16'(update_operand[2] >>> 15)};
    end
  end

  clock_gate u_update_gate (
    .clock       (clk),
    .enable      (product_valid && product_tag.operation != OP_ACCUMULATE),
    .test_enable (scan_en),
    .gated_clock (update_clock)
  );

  always_ff @(posedge update_clock) begin
    case (product_tag.operation)
      OP_HIGH:   update_product <= 51'(product) <<< 30;
      OP_MIDDLE: update_product <= update_product + (51'(product) <<< 15);
      default:   update_product <= update_product + 51'(product);
    endcase
  end

  // DIVIDER
  typedef enum logic [2:0] {
    WEIGHT_IDLE,
    WEIGHT_COUNT,
    WEIGHT_START,
    WEIGHT_WAIT,
    WEIGHT_DONE
  } weight_state_t;

  weight_state_t      weight_state;
  logic [1:0]         weight_index;
  logic [4:0]         zeros;
  logic               divide_start;

  assign d_index = weight_state == WEIGHT_IDLE ? step.k : weight_index;

  always_comb begin
    divide_start    = 1'b0;
    divide_fraction = 1'b1;
    numerator       = 51'(read_value);
    divisor         = d_value;
    if (weight_state == WEIGHT_START) begin
      divide_start = 1'b1;
      numerator    = 51'sd524288;
      divisor      = d_value << zeros;
    end else if (state == PROGRAM && step.kind == STEP_DIVIDE && step_ready) begin
      divide_start = step_cycle == 5'd1 || (step_cycle == 5'd2 && divide_done);
    end else if (state == PROGRAM && step.kind == STEP_UPDATE) begin
      divide_start    = step_cycle == 5'd13 || step_cycle == 5'd23;
      divide_fraction = 1'b0;
      numerator       = update_product;
    end
  end

  assign update_write = state == PROGRAM && step.kind == STEP_UPDATE && divide_done &&
                        (step_cycle == 5'd14 || step_cycle == 5'd24);

  divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .fraction  (divide_fraction),
    .numerator (numerator),
    .divisor   (divisor),
    .done      (divide_done),
    .quotient  (quotient)
  );

  // STEP CONTROL
  always_comb begin
    step_ready   = drained;
    step_advance = 1'b0;
    case (step.kind)
      STEP_NORMALIZE: begin
        step_advance = drained && step_cycle == 5'd16;
      end
      STEP_CLAMP: begin
        step_advance = drained && step_cycle == 5'd1;
      end
      STEP_UPDATE: begin
        // Waits for the pipe to drain before its reads, and at cycles 14
        // and 24 for the divider
        if (step_cycle == 5'd0) begin
          step_ready = drained;
        end else if (step_cycle == 5'd14 || step_cycle == 5'd24) begin
          step_ready = divide_done;
        end else begin
          step_ready = 1'b1;
        end
        step_advance = update_write && (step.diagonal || step_cycle == 5'd24);
      end
      STEP_LOAD: begin
        step_ready   = 1'b1;
        step_advance = step_cycle == 5'd3;
      end
      STEP_FIRST, STEP_PASS: begin
        step_ready   = 1'b1;
        step_advance = step_cycle == 5'd1;
      end
      STEP_FINISH: begin
        step_advance = drained && step_cycle == 5'd2;
      end
      STEP_DIVIDE: begin
        step_ready   = drained && (step_cycle <= 5'd1 || divide_done);
        step_advance = step_cycle == 5'd3 && divide_done;
      end
      STEP_END: begin
        step_ready = weight_state == WEIGHT_DONE && !scale_previous;
      end
      default: begin
        step_advance = drained;
      end
    endcase
    if (state != PROGRAM) begin
      step_advance = 1'b0;
    end
  end

  // NOISE SHIFT
  // The bit length of the largest diagonal entry is that of the OR of all
  // four, since none is negative here.
  logic [4:0] shift_needed;

  assign diagonal_or = accumulator[0] | accumulator[1] | accumulator[2] | accumulator[3];

  always_comb begin
    shift_needed = 5'd0;
    for (int bit_index = 22; bit_index < ACCUMULATOR_BITS; bit_index++) begin
      if (diagonal_or[bit_index]) begin
        shift_needed = 5'(bit_index - 21);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PROGRAM && step.kind == STEP_SHIFT && step_ready) begin
      noise_shift <= shift_needed;
    end
  end

  // FACTOR REGISTER
  // Holds L during the factorization and M after it.
  logic               divide_write;
  logic               finish_write;
  logic               factor_write_re;
  logic               factor_write_im;
  logic signed [15:0] factor_data;

  assign divide_write    = state == PROGRAM && step.kind == STEP_DIVIDE && divide_done;
  assign finish_write    = state == PROGRAM && step.kind == STEP_FINISH && drained;
  assign factor_write_re = (divide_write && step_cycle == 5'd2) || (finish_write && step_cycle == 5'd1);
  assign factor_write_im = (divide_write && step_cycle == 5'd3) || (finish_write && step_cycle == 5'd2);
  assign factor_data     = step.kind == STEP_DIVIDE ? quotient[15:0] : saturate16(25'(read_value >>> 10));

  for (genvar q = 0; q < 6; q++) begin : g_factor
    logic               re_clock;
    logic               im_clock;
    logic signed [15:0] stored_re;
    logic signed [15:0] stored_im;

    clock_gate u_re_gate (
      .clock       (clk),
      .enable      (factor_write_re && step.target == 3'(q)),
      .test_enable (scan_en),
      .gated_clock (re_clock)
    );

    clock_gate u_im_gate (
      .clock       (clk),
      .enable      (factor_write_im && step.target == 3'(q)),
      .test_enable (scan_en),
      .gated_clock (im_clock)
    );

    always_ff @(posedge re_clock) begin
      stored_re <= factor_data;
    end

    always_ff @(posedge im_clock) begin
      stored_im <= factor_data;
    end

    assign factor_re[q] = stored_re;
    assign factor_im[q] = stored_im;
  end

  // ROW SHIFTS
  // Row i of the whitener is shifted right by the bit length of
  // (1023 + sum of |Re M| + |Im M| over its entries) >> 10, so that its
  // gain stays at most 1. One entry of M is added a cycle. A row's shift is
  // taken from the registered sum in the cycle after each of its entries,
  // to keep the step decode and the sum out of the shift's path, and the
  // END step waits that cycle before the weights take the shifts.
  function automatic logic [15:0] magnitude(input logic signed [15:0] value);
    return value < 0 ? 16'(-value) : 16'(value);
  endfunction

  function automatic logic [3:0] bit_length8(input logic [7:0] value);
    bit_length8 = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[bit_index]) begin
        bit_length8 = 4'(bit_index + 1);
      end
    end
  endfunction

  logic        scale_step;
  logic [2:0]  scale_row;                   // row of the SCALE step before
  logic [17:0] bound;                       // row gain in Q10, less one
  logic [17:0] bound_next;
  logic [3:1][3:0] shift_of_row;            // packed, so that its bits keep their indices
  logic        bound_clock;

  assign scale_step = state == PROGRAM && step.kind == STEP_SCALE;
  assign bound_next = (step.diagonal ? 18'd1023 : bound) + 18'(magnitude(factor_a[15:0])) + 18'(magnitude(factor_a[31:16]));

  clock_gate u_bound_gate (
    .clock       (clk),
    .enable      (scale_step),
    .test_enable (scan_en),
    .gated_clock (bound_clock)
  );

  always_ff @(posedge bound_clock) begin
    bound <= bound_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_previous <= 1'b0;
      scale_row <= '0;
    end else begin
      scale_previous <= scale_step;
      scale_row <= step.target;
    end
  end

  // The last entry of a row leaves its shift
  for (genvar row = 1; row < 4; row++) begin : g_row_shift
    logic shift_clock;

    clock_gate u_shift_gate (
      .clock       (clk),
      .enable      (scale_previous && scale_row == 3'(row)),
      .test_enable (scan_en),
      .gated_clock (shift_clock)
    );

    always_ff @(posedge shift_clock) begin
      shift_of_row[row] <= bit_length8(bound[17:10]);
    end
  end

  assign row_shift = {shift_of_row[3], shift_of_row[2], shift_of_row[1]};

  // WEIGHTS
  // The mantissa 2^(e+7) / d, with e the bit length of d, is formed as
  // 2^29 / (d << (22-e)) from the numerator 2^19.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_state <= WEIGHT_IDLE;
      weight_index <= '0;
    end else begin
      case (weight_state)
        WEIGHT_IDLE: begin
          if (state == PROGRAM && step.kind == STEP_FIRST) begin
            weight_state <= WEIGHT_COUNT;
            weight_index <= '0;
          end
        end
        WEIGHT_COUNT: begin
          weight_state <= WEIGHT_START;
        end
        WEIGHT_START: begin
          weight_state <= WEIGHT_WAIT;
        end
        WEIGHT_WAIT: begin
          if (divide_done && weight_index == 2'd3) begin
            weight_state <= WEIGHT_DONE;
          end else if (divide_done) begin
            weight_state <= WEIGHT_COUNT;
            weight_index <= weight_index + 2'd1;
          end
        end
        default: begin
          if (state != PROGRAM) begin
            weight_state <= WEIGHT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (weight_state == WEIGHT_COUNT) begin
      zeros <= leading_zeros(d_value);
    end
  end

  // The exponent loses twice the row shift in the last cycle, after every
  // weight and shift is known, and stops at 0.
  logic weight_adjust;

  assign weight_adjust = state == PROGRAM && step.kind == STEP_END && step_ready;

  for (genvar j = 0; j < 4; j++) begin : g_weight
    logic       weight_clock;
    logic       exponent_clock;
    logic [7:0] mantissa;
    logic [5:0] exponent;
    logic [5:0] reduction;

    clock_gate u_weight_gate (
      .clock       (clk),
      .enable      (weight_state == WEIGHT_WAIT && divide_done && weight_index == 2'(j)),
      .test_enable (scan_en),
      .gated_clock (weight_clock)
    );

    clock_gate u_exponent_gate (
      .clock       (clk),
      .enable      ((weight_state == WEIGHT_WAIT && divide_done && weight_index == 2'(j)) || weight_adjust),
      .test_enable (scan_en),
      .gated_clock (exponent_clock)
    );

    if (j == 0) begin : g_first
      assign reduction = '0;
    end else begin : g_shifted
      assign reduction = {1'b0, shift_of_row[j], 1'b0};
    end

    always_ff @(posedge weight_clock) begin
      mantissa <= quotient[15:8] != '0 ? 8'd255 : quotient[7:0];
    end

    always_ff @(posedge exponent_clock) begin
      if (weight_adjust) begin
        exponent <= exponent > reduction ? exponent - reduction : 6'd0;
      end else begin
        exponent <= 6'd26 - 6'(zeros) + 6'(noise_shift);
      end
    end

    assign weight_mantissa[8*j +: 8] = mantissa;
    assign weight_exponent[6*j +: 6] = exponent;
  end

  // DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= state == PROGRAM && step.kind == STEP_END && step_ready;
    end
  end

endmodule
