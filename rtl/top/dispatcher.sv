// Pending-burst table, partition choice, burst streaming and event counters.
module dispatcher
  import urbanax_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset_n,
  input  logic                                  test_mode,

  // COMPLETED BURSTS
  input  logic                                  completion_valid,
  input  logic [CARRIER_BITS-1:0]               completion_carrier,
  input  logic [ROW_BITS-1:0]                   completion_base,
  input  logic [SEQUENCE_WIDTH-1:0]             completion_sequence,
  input  logic [TIMESLOT_WIDTH-1:0]             completion_timeslot,

  // ROW CLAIM
  input  logic                                  claim_valid,
  input  logic [CARRIER_BITS-1:0]               claim_carrier,
  input  logic [ROW_BITS-1:0]                   claim_row,

  // EVENTS
  input  logic                                  window_broken,
  input  logic [COUNTER_WIDTH-1:0]              discard_increment,
  input  logic                                  counter_clear_request,   // lite_clk
  input  logic                                  lite_rise_cycle,

  // RING READS
  input  logic [RINGS-1:0]                      ingest_ring_access,
  output logic [RINGS-1:0]                      stream_read,
  output logic [ROW_BITS-1:0]                   stream_row,
  output logic                                  select_half,
  input  logic [RINGS-1:0][HALF_WIDTH-1:0]      ring_half_data,

  // PARTITIONS
  input  logic [PARTITIONS-1:0]                 partition_idle,
  input  logic [PARTITIONS-1:0]                 partition_release,
  output logic [PARTITIONS-1:0]                 gate_request,
  output logic [PARTITIONS-1:0]                 burst_valid,
  output logic [PARTITIONS-1:0]                 burst_start,
  output logic [HALF_WIDTH-1:0]                 burst_data,
  output logic [CARRIER_BITS-1:0]               burst_carrier,
  output logic [TIMESLOT_WIDTH-1:0]             burst_timeslot,
  output logic [SEQUENCE_WIDTH-1:0]             burst_sequence,

  // STATUS AND COUNTERS, lite copies
  output logic [PARTITIONS-1:0]                 partition_busy,
  output logic [PARTITIONS-1:0]                 status_idle,
  output logic [PENDING_WIDTH-1:0]              pending_count,
  output logic [COUNTER_WIDTH-1:0]              bursts_queued,
  output logic [COUNTER_WIDTH-1:0]              windows_dropped,
  output logic [COUNTER_WIDTH-1:0]              overruns,
  output logic [COUNTER_WIDTH-1:0]              samples_discarded
);

  // PENDING TABLE
  // One entry per carrier is enough, because a carrier's next window overruns
  // its pending burst before it can complete.
  logic                      table_clock;
  logic [CARRIERS-1:0]       insert;
  logic [CARRIERS-1:0]       pending_valid;
  logic [ROW_BITS-1:0]       pending_base [CARRIERS];
  logic [SEQUENCE_WIDTH-1:0] pending_sequence [CARRIERS];
  logic [TIMESLOT_WIDTH-1:0] pending_timeslot [CARRIERS];
  logic [CARRIERS-1:0]       older [CARRIERS];   // older[i][j]: entry i completed before entry j

  assign insert = completion_valid ? CARRIERS'(1) << completion_carrier : '0;

  clock_gate u_table_gate (
    .clock       (clock),
    .enable      (completion_valid),
    .test_enable (test_mode),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (insert[carrier]) begin
        pending_base[carrier] <= completion_base;
        pending_sequence[carrier] <= completion_sequence;
        pending_timeslot[carrier] <= completion_timeslot;
      end
    end
  end

  // AGE ORDER
  // A new entry is younger than every other.
  always_ff @(posedge table_clock) begin
    for (int row = 0; row < CARRIERS; row++) begin
      for (int column = 0; column < CARRIERS; column++) begin
        if (insert[row]) begin
          older[row][column] <= 1'b0;
        end else if (insert[column]) begin
          older[row][column] <= 1'b1;
        end
      end
    end
  end

  // OLDEST ENTRY
  logic [CARRIERS-1:0] oldest;

  always_comb begin
    for (int row = 0; row < CARRIERS; row++) begin
      oldest[row] = pending_valid[row];
      for (int column = 0; column < CARRIERS; column++) begin
        if (column != row) begin
          oldest[row] = oldest[row] & (~pending_valid[column] | older[row][column]);
        end
      end
    end
  end

  // PARTITION CHOICE
  logic [PARTITIONS-1:0] busy;
  logic [PARTITIONS-1:0] free;
  logic [PARTITIONS-1:0] chosen_partition;
  logic [PARTITIONS-1:0] busy_next;
  logic                  stream_active;
  logic                  commit;
  logic [CARRIERS-1:0]   commit_carrier;

  // The partitions' idle outputs are registered here, because they come
  // across the die from the partition pins, and so are the gate requests to
  // the enable registers in the hub, whose outputs cross to the gates.
  // Dispatch to the first partition edge is then 3 cycles, within the limit of 4.
  logic [PARTITIONS-1:0] idle_registered;
  logic [PARTITIONS-1:0] gate_request_registered;

  assign free = ~busy & idle_registered;
  assign chosen_partition = free & (~free + 1'b1);
  assign commit = ~stream_active & (|pending_valid) & (|free);
  assign commit_carrier = commit ? oldest : '0;
  assign busy_next = (busy & ~partition_release) | (commit ? chosen_partition : '0);
  assign gate_request = gate_request_registered;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= '0;
      idle_registered <= '0;
      gate_request_registered <= '0;
    end else begin
      busy <= busy_next;
      idle_registered <= partition_idle;
      gate_request_registered <= busy_next;
    end
  end

  // OVERRUN
  // A burst is dropped when the ingest unit is about to write its first row.
  // A burst chosen in the same cycle wins, because its first read comes
  // before the ingest write. The test runs on every entry in parallel to keep
  // the claim path short.
  logic [CARRIERS-1:0] claim_decoded;
  logic [CARRIERS-1:0] drop;
  logic                overrun;

  assign claim_decoded = claim_valid ? CARRIERS'(1) << claim_carrier : '0;

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      drop[carrier] = claim_decoded[carrier] & pending_valid[carrier] & (pending_base[carrier] == claim_row) & ~commit_carrier[carrier];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= |drop;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= (pending_valid & ~commit_carrier & ~drop) | insert;
    end
  end

  // SELECTED ENTRY
  logic [ROW_BITS-1:0]       selected_base;
  logic [SEQUENCE_WIDTH-1:0] selected_sequence;
  logic [TIMESLOT_WIDTH-1:0] selected_timeslot;
  logic [CARRIER_BITS-1:0]   selected_carrier;
  logic [RINGS-1:0]          selected_ring;
  logic                      selected_half;

  always_comb begin
    selected_base = '0;
    selected_sequence = '0;
    selected_timeslot = '0;
    selected_carrier = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (oldest[carrier]) begin
        selected_base = selected_base | pending_base[carrier];
        selected_sequence = selected_sequence | pending_sequence[carrier];
        selected_timeslot = selected_timeslot | pending_timeslot[carrier];
        selected_carrier = selected_carrier | CARRIER_BITS'(carrier);
      end
    end
  end

  always_comb begin
    selected_half = 1'b0;
    for (int ring = 0; ring < RINGS; ring++) begin
      selected_ring[ring] = oldest[2*ring] | oldest[2*ring+1];
      selected_half = selected_half | oldest[2*ring+1];
    end
  end

  // STREAM
  logic [RINGS-1:0]          stream_ring;
  logic                      stream_half;
  logic                      stream_first;
  logic [PARTITIONS-1:0]     stream_partition;
  logic [ROW_BITS-1:0]       stream_remaining;
  logic [CARRIER_BITS-1:0]   stream_carrier;
  logic [SEQUENCE_WIDTH-1:0] stream_sequence;
  logic [TIMESLOT_WIDTH-1:0] stream_timeslot;
  logic                      issue;

  assign stream_read = stream_active ? stream_ring & ~ingest_ring_access : '0;
  assign issue = |stream_read;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stream_active <= 1'b0;
    end else if (commit) begin
      stream_active <= 1'b1;
    end else if (issue & (stream_remaining == '0)) begin
      stream_active <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (commit) begin
      stream_ring <= selected_ring;
      stream_half <= selected_half;
      stream_first <= 1'b1;
      stream_partition <= chosen_partition;
      stream_row <= selected_base;
      stream_remaining <= ROW_BITS'(LAST_BURST_SYMBOL);
      stream_carrier <= selected_carrier;
      stream_sequence <= selected_sequence;
      stream_timeslot <= selected_timeslot;
    end else if (issue) begin
      stream_first <= 1'b0;
      stream_row <= stream_row + 1'b1;
      stream_remaining <= stream_remaining - 1'b1;
    end
  end

  // BEAT PIPELINE
  // A row is in its ring's read register two cycles after the read.
  logic                  beat_valid_delayed;
  logic                  beat_first_delayed;
  logic                  beat_half_delayed;
  logic [RINGS-1:0]      beat_ring_delayed;
  logic [PARTITIONS-1:0] beat_partition_delayed;
  logic                  beat_valid_ready;
  logic                  beat_first_ready;
  logic [RINGS-1:0]      beat_ring_ready;
  logic [PARTITIONS-1:0] beat_partition_ready;
  logic [HALF_WIDTH-1:0] beat_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_valid_delayed <= 1'b0;
      beat_valid_ready <= 1'b0;
    end else begin
      beat_valid_delayed <= issue;
      beat_valid_ready <= beat_valid_delayed;
    end
  end

  always_ff @(posedge clock) begin
    beat_first_delayed <= stream_first;
    beat_half_delayed <= stream_half;
    beat_ring_delayed <= stream_ring;
    beat_partition_delayed <= stream_partition;
    beat_first_ready <= beat_first_delayed;
    select_half <= beat_half_delayed;
    beat_ring_ready <= beat_ring_delayed;
    beat_partition_ready <= beat_partition_delayed;
  end

  always_comb begin
    beat_data = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      if (beat_ring_ready[ring]) begin
        beat_data = beat_data | ring_half_data[ring];
      end
    end
  end

  // BURST PORTS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      burst_valid <= '0;
      burst_start <= '0;
    end else begin
      burst_valid <= beat_valid_ready ? beat_partition_ready : '0;
      burst_start <= (beat_valid_ready & beat_first_ready) ? beat_partition_ready : '0;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_valid_ready) begin
      burst_data <= beat_data;
    end
  end

  // The stream fields still hold the burst when its first beat leaves,
  // because the next burst is chosen only after 156 reads.
  always_ff @(posedge clock) begin
    if (beat_valid_ready & beat_first_ready) begin
      burst_carrier <= stream_carrier;
      burst_timeslot <= stream_timeslot;
      burst_sequence <= stream_sequence;
    end
  end

  // QUEUE DEPTH
  logic [PENDING_WIDTH-1:0] pending_total;

  always_comb begin
    pending_total = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      pending_total = pending_total + PENDING_WIDTH'(pending_valid[carrier]);
    end
  end

  // EVENT COUNTERS
  // The clear request is one lite_clk cycle long, so it is taken only in the
  // first core cycle of that lite cycle and acts once, at the core edge in
  // the middle of the lite cycle.
  logic                     counter_clear;
  logic [COUNTER_WIDTH-1:0] queued_count;
  logic [COUNTER_WIDTH-1:0] dropped_count;
  logic [COUNTER_WIDTH-1:0] overrun_count;
  logic [COUNTER_WIDTH-1:0] discarded_count;
  logic [COUNTER_WIDTH-1:0] queued_next;
  logic [COUNTER_WIDTH-1:0] dropped_next;
  logic [COUNTER_WIDTH-1:0] overrun_next;
  logic [COUNTER_WIDTH-1:0] discarded_next;

  assign counter_clear = counter_clear_request & lite_rise_cycle;

  always_comb begin
    if (!reset_n | counter_clear) begin
      queued_next = '0;
      dropped_next = '0;
      overrun_next = '0;
      discarded_next = '0;
    end else begin
      queued_next = queued_count + COUNTER_WIDTH'(completion_valid);
      dropped_next = dropped_count + COUNTER_WIDTH'(window_broken);
      overrun_next = overrun_count + COUNTER_WIDTH'(overrun);
      discarded_next = discarded_count + discard_increment;
    end
  end

  always_ff @(posedge clock) begin
    queued_count <= queued_next;
    dropped_count <= dropped_next;
    overrun_count <= overrun_next;
    discarded_count <= discarded_next;
  end

  // LITE COPIES
  // axi_regs reads only these registers. In silicon a lite register takes
  // the value launched at the core edge before its own, because the core
  // edge at the lite edge is a hold check, while RTL simulation clocks the
  // lite registers after the core registers of that edge. The copies are
  // therefore loaded only at the core edge in the middle of a lite cycle,
  // from the values that their sources take at that edge, and both agree.
  // The idle outputs come from the partitions with no next value, so they
  // are copied as they stand, one core cycle older.
  always_ff @(posedge clock) begin
    if (lite_rise_cycle) begin
      partition_busy <= reset_n ? busy_next : '0;
      status_idle <= partition_idle;
      pending_count <= reset_n ? pending_total : '0;
      bursts_queued <= queued_next;
      windows_dropped <= dropped_next;
      overruns <= overrun_next;
      samples_discarded <= discarded_next;
    end
  end

endmodule
