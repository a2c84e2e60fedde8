// Applies the inverse noise factor to every burst row in place and to the channel taps.
module whitener (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [639:0] taps,
  input  logic [191:0] inverse,
  input  logic [11:0]  row_shift,         // rows 3 to 1
  output logic         done,
  output logic [639:0] white_taps,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata
);

  // Items 0 to 155 are the burst rows, items 156 to 160 the tap vectors.
  localparam logic [7:0] LAST_ROW  = 8'd155;
  localparam logic [7:0] LAST_ITEM = 8'd160;

  function automatic logic signed [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      saturate16 = 16'sd32767;
    end else if (value < -24'sd32768) begin
      saturate16 = -16'sd32768;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic       lead;
  logic [7:0] item;
  logic [2:0] phase;

  // SEQUENCE
  // An item takes six cycles for M10 v0, M20 v0, M21 v1, M30 v0, M31 v1 and
  // M32 v2. Row r+1 is read at phase 4 of item r and row r is written back
  // at phase 3 of item r+1, so the two never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lead  <= 1'b0;
      item  <= '0;
      phase <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LEAD;
            lead  <= 1'b1;
          end
        end
        LEAD: begin
          lead <= 1'b0;
          if (!lead) begin
            state <= RUN;
            item  <= '0;
            phase <= '0;
          end
        end
        RUN: begin
          phase <= phase + 3'd1;
          if (phase == 3'd5) begin
            phase <= '0;
            if (item == LAST_ITEM) begin
              state <= DRAIN;
            end else begin
              item <= item + 8'd1;
            end
          end
        end
        default: begin
          if (done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // SOURCE VECTOR
  logic [7:0]   tap_index;
  logic [127:0] tap_vector;
  logic [127:0] source;

  assign tap_index = item - 8'd156;

  always_comb begin
    tap_vector = '0;
    for (int l = 0; l < 5; l++) begin
      if (tap_index == 8'(l)) begin
        for (int s = 0; s < 4; s++) begin
          tap_vector[32*s +: 32] = taps[32*(5*s+l) +: 32];
        end
      end
    end
  end

  assign source = item > LAST_ROW ? tap_vector : mem_rdata;

  // PRODUCTS
  logic               issue_valid;
  logic [31:0]        issue_m;
  logic [31:0]        issue_v;
  logic               product_valid;
  logic [2:0]         product_phase;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  assign issue_valid = state == RUN;

  always_comb begin
    issue_m = inverse[0 +: 32];
    for (int entry = 1; entry < 6; entry++) begin
      if (phase == 3'(entry)) begin
        issue_m = inverse[32*entry +: 32];
      end
    end
    case (phase)
      3'd2, 3'd4: issue_v = source[32 +: 32];
      3'd5:       issue_v = source[64 +: 32];
      default:    issue_v = source[0 +: 32];
    endcase
  end

  complex_multiplier #(
    .TAG_WIDTH (3)
  ) u_multiplier (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (issue_valid),
    .in_tag     (phase),
    .a_re       (issue_m[15:0]),
    .a_im       (issue_m[31:16]),
    .b_re       (issue_v[15:0]),
    .b_im       (issue_v[31:16]),
    .out_valid  (product_valid),
    .out_tag    (product_phase),
    .product_re (product_re),
    .product_im (product_im)
  );

  // HELD OPERANDS
  // The next row replaces mem_rdata after phase 5.
  logic [31:0] hold_v0;
  logic [7:0]  hold_item;
  logic        hold_clock;

  clock_gate u_hold_gate (
    .clock       (clk),
    .enable      (state == RUN && phase == 3'd5),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_v0   <= source[0 +: 32];
    hold_item <= item;
  end

  // ACCUMULATION
  // One output at a time. The v_i that starts an output is taken a cycle
  // before its first product arrives.
  logic               sum_valid;
  logic [2:0]         sum_phase;
  logic [3:0]         sum_shift;            // row shift of the output in sum
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic [31:0]        load_v;
  logic               load;
  logic signed [33:0] base_re;
  logic signed [33:0] base_im;
  logic [31:0]        sum_saturated;
  logic [31:0]        out1;
  logic [31:0]        out2;
  logic [127:0]       finished;

  logic load_clock;
  logic sum_clock;

  clock_gate u_load_gate (
    .clock       (clk),
    .enable      (phase == 3'd2 || phase == 3'd3 || phase == 3'd5),
    .test_enable (scan_en),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    case (phase)
      3'd2:    load_v <= source[32 +: 32];
      3'd3:    load_v <= source[64 +: 32];
      default: load_v <= source[96 +: 32];
    endcase
  end

  assign load = product_phase == 3'd0 || product_phase == 3'd1 || product_phase == 3'd3;

  assign base_re = load ? 34'(signed'(load_v[15:0])) <<< 10 : sum_re;
  assign base_im = load ? 34'(signed'(load_v[31:16])) <<< 10 : sum_im;

  clock_gate u_sum_gate (
    .clock       (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_re <= base_re + 34'(product_re);
    sum_im <= base_im + 34'(product_im);
  end

  always_ff @(posedge clk) begin
    sum_phase <= product_phase;
    case (product_phase)
      3'd0:       sum_shift <= row_shift[3:0];
      3'd1, 3'd2: sum_shift <= row_shift[7:4];
      default:    sum_shift <= row_shift[11:8];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  assign sum_saturated = {saturate16(24'((sum_im >>> sum_shift) >>> 10)), saturate16(24'((sum_re >>> sum_shift) >>> 10))};
  assign finished      = {sum_saturated, out2, out1, hold_v0};

  logic out1_clock;
  logic out2_clock;

  clock_gate u_out1_gate (
    .clock       (clk),
    .enable      (sum_valid && sum_phase == 3'd0),
    .test_enable (scan_en),
    .gated_clock (out1_clock)
  );

  clock_gate u_out2_gate (
    .clock       (clk),
    .enable      (sum_valid && sum_phase == 3'd2),
    .test_enable (scan_en),
    .gated_clock (out2_clock)
  );

  always_ff @(posedge out1_clock) begin
    out1 <= sum_saturated;
  end

  always_ff @(posedge out2_clock) begin
    out2 <= sum_saturated;
  end

  // RESULTS
  // A finished row goes to the SRAM straight from the sum.
  logic       finish_row;
  logic       finish_tap;
  logic       read_row;
  logic       read_ce;
  logic [7:0] read_addr;

  assign finish_row = sum_valid && sum_phase == 3'd5 && hold_item <= LAST_ROW;
  assign finish_tap = sum_valid && sum_phase == 3'd5 && hold_item > LAST_ROW;
  assign read_row   = (state == IDLE && start) || (state == RUN && phase == 3'd3 && item < LAST_ROW);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ce <= 1'b0;
      done    <= 1'b0;
    end else begin
      read_ce <= read_row;
      done    <= finish_tap && hold_item == LAST_ITEM;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= state == IDLE ? 8'd0 : item + 8'd1;
  end

  assign mem_ce    = read_ce || finish_row;
  assign mem_we    = finish_row;
  assign mem_addr  = finish_row ? hold_item : read_addr;
  assign mem_wdata = finished;

  // Whitened taps, one gate per column
  for (genvar l = 0; l < 5; l++) begin : g_white_tap
    logic         tap_clock;
    logic [127:0] column;

    clock_gate u_tap_gate (
      .clock       (clk),
      .enable      (finish_tap && hold_item == 8'(156 + l)),
      .test_enable (scan_en),
      .gated_clock (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      column <= finished;
    end

    for (genvar s = 0; s < 4; s++) begin : g_subchannel
      assign white_taps[32*(5*s+l) +: 32] = column[32*s +: 32];
    end
  end

endmodule
