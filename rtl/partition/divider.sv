// Restoring divider for min(32767, |n| * 4096 / d) with the sign of n.
module divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [32:0] numerator,
  input  logic [21:0]        divisor,      // at least 1
  output logic               done,
  output logic signed [15:0] quotient      // valid from done until the next start
);

  localparam int QUOTIENT_BITS = 15;

  typedef enum logic [1:0] {
    IDLE,
    ABSOLUTE,
    ITERATE
  } state_t;

  state_t state;
  logic [3:0] count;

  logic [32:0]  magnitude;                 // numerator, then |n|, then the remainder
  logic [23:0]  scaled_divisor;            // 4d
  logic         negative;
  logic         saturate;
  logic [14:0]  quotient_bits;
  logic [32:0]  bound;                     // 8d
  logic [32:0]  negative_margin;
  logic         fits;
  logic [23:0]  reduced;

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
          state <= ITERATE;
          count <= 4'(QUOTIENT_BITS - 1);
        end
        ITERATE: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  // A magnitude of 8d or more saturates. Below that bound every iteration
  // retires exactly one quotient bit, so 15 iterations give
  // floor(|n| * 4096 / d).
  assign bound           = {8'd0, scaled_divisor, 1'b0};
  assign negative_margin = magnitude + bound;
  assign fits            = magnitude[24:0] >= 25'(scaled_divisor);
  assign reduced         = 24'(magnitude[24:0] - 25'(scaled_divisor));

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          magnitude      <= numerator;
          scaled_divisor <= {divisor, 2'b00};
        end
      end
      ABSOLUTE: begin
        negative  <= magnitude[32];
        magnitude <= magnitude[32] ? -magnitude : magnitude;
        if (magnitude[32]) begin
          saturate <= negative_margin[32] || negative_margin == '0;
        end else begin
          saturate <= magnitude >= bound;
        end
      end
      ITERATE: begin
        quotient_bits <= {quotient_bits[13:0], fits};
        if (fits) begin
          magnitude[24:0] <= {reduced, 1'b0};
        end else begin
          magnitude[24:0] <= {magnitude[23:0], 1'b0};
        end
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (saturate) begin
      quotient = negative ? -16'sd32767 : 16'sd32767;
    end else if (negative) begin
      quotient = -$signed({1'b0, quotient_bits});
    end else begin
      quotient = $signed({1'b0, quotient_bits});
    end
  end

endmodule
