// Signed 16 x 16 product left in carry-save form, sum + carry = a * b modulo 2^33.
module multiplier_tree (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [32:0] sum,
  output logic [32:0] carry
);

  localparam int WIDTH  = 33;
  localparam int ROWS   = 17;
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // PARTIAL PRODUCTS
  // Baugh-Wooley form: a term with exactly one sign bit enters inverted, and
  // the constant row 2^32 + 2^31 + 2^16 corrects the sum modulo 2^33.
  logic [ROWS-1:0][WIDTH-1:0] partial;

  for (genvar j = 0; j < 16; j++) begin : g_row
    logic [15:0] bits;
    for (genvar i = 0; i < 16; i++) begin : g_bit
      if ((i == 15) != (j == 15)) begin : g_inverted
        assign bits[i] = ~(a[i] & b[j]);
      end else begin : g_plain
        assign bits[i] = a[i] & b[j];
      end
    end
    assign partial[j] = WIDTH'(bits) << j;
  end

  assign partial[16] = WIDTH'(33'h180010000);

  // WALLACE REDUCTION
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_at(level + 1);

    logic [COUNT-1:0][WIDTH-1:0] rows;
    logic [NEXT-1:0][WIDTH-1:0]  reduced;

    if (level == 0) begin : g_first
      assign rows = partial;
    end else begin : g_next
      assign rows = g_level[level-1].reduced;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x        = rows[3*group];
      assign y        = rows[3*group+1];
      assign z        = rows[3*group+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);

      assign reduced[2*group]   = x ^ y ^ z;
      assign reduced[2*group+1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign reduced[2*GROUPS+rest] = rows[3*GROUPS+rest];
    end
  end

  assign sum   = g_level[LEVELS-1].reduced[0];
  assign carry = g_level[LEVELS-1].reduced[1];

endmodule
