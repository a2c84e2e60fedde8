// Traceback of both trellises into soft-bit words in the decision buffer.
module traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [255:0] backward_metrics,
  input  logic [255:0] forward_metrics,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic [63:0]  mem_rdata,
  output logic         done
);

  localparam logic [5:0] LAST_ENTRY = 6'd57;
  localparam logic [5:0] TRACE_READS = 6'd57;
  localparam logic [7:0] BACKWARD_LAST_ROW = 8'd60;
  localparam logic [7:0] FORWARD_LAST_ROW = 8'd188;
  localparam logic [7:0] SOFT_FIRST_ROW = 8'd64;
  localparam logic [4:0] SOFT_LAST_WORD = 5'd28;

  // PHASES
  // The backward trellis is traced first, then the forward one. Each trace
  // starts with a search for the best end state.
  logic       forward;
  logic       loading;
  logic [3:0] load_index;
  logic       comparing;
  logic [3:0] compare_index;
  logic       trace_first;
  logic       tracing;

  logic       entry_valid;
  logic [5:0] entry;
  logic       last_entry;

  assign last_entry = entry_valid && entry == LAST_ENTRY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward     <= 1'b0;
      loading     <= 1'b0;
      load_index  <= '0;
      comparing   <= 1'b0;
      trace_first <= 1'b0;
      tracing     <= 1'b0;
      done        <= 1'b0;
    end else begin
      comparing   <= loading;
      trace_first <= comparing && compare_index == 4'd15;
      done        <= last_entry && forward;
      if (start) begin
        forward    <= 1'b0;
        loading    <= 1'b1;
        load_index <= '0;
      end else if (last_entry && !forward) begin
        forward    <= 1'b1;
        loading    <= 1'b1;
        load_index <= '0;
      end else if (loading) begin
        load_index <= load_index + 4'd1;
        if (load_index == 4'd15) begin
          loading <= 1'b0;
        end
      end
      if (trace_first) begin
        tracing <= 1'b1;
      end else if (last_entry) begin
        tracing <= 1'b0;
      end
    end
  end

  // BEST END STATE
  // Metrics are modulo 2^16, so a state wins on a negative difference, and
  // the lower state index wins a tie.
  logic [511:0] metrics;
  logic [15:0]  candidate;
  logic [15:0]  best_metric;
  logic [3:0]   best_state;
  logic         better;

  assign metrics = {forward_metrics, backward_metrics};
  assign better  = signed'(candidate - best_metric) < 16'sd0;

  always_ff @(posedge clk) begin
    candidate     <= metrics[16*{forward, load_index} +: 16];
    compare_index <= load_index;
    if (comparing && (compare_index == 4'd0 || better)) begin
      best_metric <= candidate;
      best_state  <= compare_index;
    end
  end

  // DECISION READS
  // A soft-word write takes the port first and the next read waits a cycle.
  // Read data returns two cycles after the request.
  logic [5:0] reads_left;
  logic [7:0] read_row;
  logic       write_request;
  logic [7:0] write_row;
  logic       read_request;
  logic [1:0] read_return;

  assign read_request = tracing && reads_left != 6'd0 && !write_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce      <= 1'b0;
      mem_we      <= 1'b0;
      read_return <= '0;
    end else begin
      mem_ce      <= write_request || read_request;
      mem_we      <= write_request;
      read_return <= {read_return[0], mem_ce && !mem_we};
    end
  end

  always_ff @(posedge clk) begin
    if (trace_first) begin
      reads_left <= TRACE_READS;
      read_row   <= forward ? FORWARD_LAST_ROW : BACKWARD_LAST_ROW;
    end else if (read_request) begin
      reads_left <= reads_left - 6'd1;
      read_row   <= read_row - 8'd1;
    end
    if (write_request) begin
      mem_addr <= write_row;
    end else begin
      mem_addr <= read_row;
    end
  end

  // TRACE
  // Entry 0 is the top bit of the end state, with the largest reliability.
  // The other entries follow the decision of the current state back one step
  // each.
  logic [3:0] state;
  logic       entry_bit;
  logic [2:0] entry_reliability;
  logic [7:0] soft_bit;

  assign entry_valid       = trace_first || read_return[1];
  assign entry_bit         = trace_first ? best_state[3] : mem_rdata[{2'd0, state}];
  assign entry_reliability = trace_first ? 3'd7 : mem_rdata[16 + 3*state +: 3];

  // 16r + 8 for bit 0, its negation for bit 1
  assign soft_bit = {entry_bit, entry_reliability ^ {3{entry_bit}}, 4'b1000};

  always_ff @(posedge clk) begin
    if (trace_first) begin
      state <= best_state;
    end else if (entry_valid) begin
      state <= {entry_bit, state[3:1]};
    end
    if (loading) begin
      entry <= '0;
    end else if (entry_valid) begin
      entry <= entry + 6'd1;
    end
  end

  // SOFT WORDS
  // The backward trace gives soft bits 0 to 57 in order and the forward trace
  // gives 115 down to 58. Soft bits 56 and 57 share a word with 58 and 59, so
  // they are held until the forward trace ends.
  logic [1:0]  lane;
  logic [4:0]  word_index;
  logic [31:0] soft_word;
  logic [15:0] held_pair;
  logic        final_word;

  assign lane          = forward ? ~entry[1:0] : entry[1:0];
  assign word_index    = forward ? SOFT_LAST_WORD - {1'b0, entry[5:2]} : {1'b0, entry[5:2]};
  assign write_request = entry_valid && ((entry[1:0] == 2'd3 && entry < 6'd56) || (forward && entry == LAST_ENTRY));
  assign write_row     = SOFT_FIRST_ROW + {3'd0, word_index};

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      if (entry_valid && lane == 2'(position)) begin
        soft_word[8*position +: 8] <= soft_bit;
      end
    end
    if (last_entry && !forward) begin
      held_pair <= {soft_bit, soft_word[7:0]};
    end
    final_word <= last_entry && forward;
  end

  assign mem_wdata = {32'd0, final_word ? {soft_word[31:16], held_pair} : soft_word};

endmodule
