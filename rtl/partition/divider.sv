// Restoring divider for min(limit, |n| * 2^shift / d) with the sign of n.
module divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               fraction,     // Q10 quotient saturated at 32767, else integer at 2^22 - 1
  input  logic signed [50:0] numerator,
  input  logic [21:0]        divisor,      // at least 1
  output logic               done,
  output logic signed [22:0] quotient      // valid from done until the next result
);

  localparam int QUOTIENT_BITS = 22;
  localparam int SHIFT         = 10;

  typedef enum logic [2:0] {
    IDLE,
    ABSOLUTE,
    CHECK,
    ITERATE,
    RESULT
  } state_t;

  state_t state;
  logic [4:0] count;

  logic [60:0]  magnitude;                 // numerator, then |n| * 2^shift, then remainder and quotient bits
  logic [21:0]  stored_divisor;
  logic         negative;
  logic         limited;
  logic         saturate;
  logic [60:0]  bound;                     // d * 2^22
  logic [22:0]  partial;
  logic         fits;
  logic [21:0]  quotient_bits;
  logic [21:0]  limit;
  logic [21:0]  result;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ABSOLUTE;
          end
        end
        ABSOLUTE: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= ITERATE;
          count <= 5'(QUOTIENT_BITS - 1);
        end
        ITERATE: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  // A magnitude of d * 2^22 or more saturates. Below that bound the top
  // 23 bits of the shifted magnitude stay below 2d, so each iteration
  // retires exactly one quotient bit into the low end.
  assign bound   = {17'd0, stored_divisor, 22'd0};
  assign partial = magnitude[60:38];
  assign fits    = partial >= {1'b0, stored_divisor};

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          magnitude      <= 61'(signed'(numerator));
          stored_divisor <= divisor;
          limited        <= fraction;
        end
      end
      ABSOLUTE: begin
        negative  <= magnitude[60];
        if (limited) begin
          magnitude <= (magnitude[60] ? -magnitude : magnitude) << SHIFT;
        end else begin
          magnitude <= magnitude[60] ? -magnitude : magnitude;
        end
      end
      CHECK: begin
        saturate  <= magnitude >= bound;
        magnitude <= magnitude << (61 - 22 - QUOTIENT_BITS);
      end
      ITERATE: begin
        if (fits) begin
          magnitude <= {22'(partial - {1'b0, stored_divisor}), magnitude[37:0], 1'b1};
        end else begin
          magnitude <= {magnitude[59:0], 1'b0};
        end
      end
      default: begin
      end
    endcase
  end

  // The signed result is registered, to keep the limit and negation off the
  // accumulator's write path.
  assign quotient_bits = magnitude[21:0];
  assign limit         = limited ? 22'd32767 : 22'h3FFFFF;
  assign result        = saturate || quotient_bits > limit ? limit : quotient_bits;

  always_ff @(posedge clk) begin
    if (state == RESULT) begin
      quotient <= negative ? -$signed({1'b0, result}) : $signed({1'b0, result});
    end
  end

endmodule
