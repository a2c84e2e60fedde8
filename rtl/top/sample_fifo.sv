// Dual-clock FIFO with flip-flop storage and Gray-coded pointers.
module sample_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 3
) (
  // WRITE SIDE
  input  logic             write_clock,
  input  logic             write_reset_n,   // pointer reset
  input  logic             write_clear_n,   // asynchronously asserted, stops writes
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  // READ SIDE
  input  logic             read_clock,
  input  logic             read_reset_n,    // pointer reset
  input  logic             read_clear_n,    // asynchronously asserted, discards entries
  input  logic             read_pop,
  output logic             read_valid,
  output logic             read_discard,    // read_data is being discarded
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // Packed, so that the netlist's storage bits keep the RTL's indices
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_write_side;
  logic                    write_full;
  logic                    write_enable;

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_read_side;
  logic                    read_pending;
  logic                    read_enable;

  // WRITE POINTER
  assign write_full = write_gray == {~read_gray_write_side[POINTER_BITS-1 -: 2], read_gray_write_side[POINTER_BITS-3:0]};
  assign write_ready = write_clear_n & ~write_full;
  assign write_enable = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clock) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // STORAGE
  always_ff @(posedge write_clock) begin
    if (write_enable) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // POINTER SYNCHRONIZERS
  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .data_in  (read_gray),
    .data_out (read_gray_write_side)
  );

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .data_in  (write_gray),
    .data_out (write_gray_read_side)
  );

  // READ POINTER
  // A clear alone keeps both pointers. Writes stop, and the read side steps
  // through every entry still held, offering each with read_discard, so that
  // the pointers never jump and the reader learns what was lost. Only the
  // pointer resets set them back to 0.
  //
  // After its pointer reset the read side stays at 0 until the clear is
  // released, because only then has the write side taken its own reset. A
  // stopped write clock leaves the write pointer where it was, and reading
  // or discarding against it would count entries that were never lost.
  logic read_held;

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      read_held <= 1'b1;
    end else if (read_clear_n) begin
      read_held <= 1'b0;
    end
  end

  assign read_pending = read_gray != write_gray_read_side;
  assign read_valid = read_clear_n & ~read_held & read_pending;
  assign read_discard = read_reset_n & ~read_held & ~read_clear_n & read_pending;
  assign read_enable = (read_pop & read_valid) | read_discard;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clock) begin
    if (!read_reset_n || read_held) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // READ DATA
  // The storage is read directly on the read clock. An entry is written two
  // read edges before its pointer can arrive, so this path needs only a
  // maximum delay between the clocks.
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
