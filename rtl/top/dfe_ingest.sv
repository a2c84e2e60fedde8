// Front-end sample capture, clock crossing, burst framing and ring row writes.
module dfe_ingest
  import urbanax_pkg::*;
(
  // FRONT-END DOMAIN
  input  logic                                    dfe_clock,
  input  logic                                    dfe_reset_n,
  input  logic                                    core_reset_dfe_n,
  input  logic                                    fifo_write_clear_n,
  input  logic                                    dfe_valid,
  input  logic [SAMPLE_WIDTH-1:0]                 dfe_data,
  input  logic [CARRIER_BITS-1:0]                 dfe_carrier,
  input  logic [TAG_WIDTH-1:0]                    dfe_phase,

  // CORE DOMAIN
  input  logic                                    core_clock,
  input  logic                                    core_reset_n,
  input  logic                                    fifo_read_clear_n,

  // CARRIER REGISTERS
  input  logic [CARRIERS-1:0]                     carrier_enable,
  input  logic [CARRIERS-1:0][SEQUENCE_WIDTH-1:0] carrier_sequence,

  // RING ACCESS
  output logic [RINGS-1:0]                        ring_read,
  output logic [RINGS-1:0]                        ring_write,
  output logic [ROW_BITS-1:0]                     ring_row,
  output logic [SAMPLE_WIDTH-1:0]                 ring_sample,
  output logic [LANE_BITS-1:0]                    ring_lane,

  // ROW CLAIM
  output logic                                    claim_valid,
  output logic [CARRIER_BITS-1:0]                 claim_carrier,
  output logic [ROW_BITS-1:0]                     claim_row,

  // COMPLETED BURSTS
  output logic                                    completion_valid,
  output logic [CARRIER_BITS-1:0]                 completion_carrier,
  output logic [ROW_BITS-1:0]                     completion_base,
  output logic [SEQUENCE_WIDTH-1:0]               completion_sequence,
  output logic [TIMESLOT_WIDTH-1:0]               completion_timeslot,

  // EVENTS
  output logic                                    window_broken,
  output logic [COUNTER_WIDTH-1:0]                discard_increment
);

  localparam int FIFO_ADDRESS_BITS = 3;        // eight entries
  localparam int ENTRY_WIDTH = CARRIERS + COUNTER_WIDTH + CARRIER_BITS + TAG_WIDTH + SAMPLE_WIDTH;

  // INPUT REGISTER
  logic                     sample_clear;
  logic                     input_valid;
  logic [SAMPLE_WIDTH-1:0]  input_data;
  logic [CARRIER_BITS-1:0]  input_carrier;
  logic [TAG_WIDTH-1:0]     input_tag;
  logic                     fifo_write_ready;
  logic [COUNTER_WIDTH-1:0] discard_count;
  logic [CARRIERS-1:0]      lost_carriers;     // carriers of samples discarded in reset

  // The valid bit and the discard count are cleared only while both resets
  // are asserted, so that samples lost during either reset alone are counted.
  assign sample_clear = ~dfe_reset_n & ~core_reset_dfe_n;

  always_ff @(posedge dfe_clock) begin
    if (sample_clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dfe_valid;
    end
  end

  always_ff @(posedge dfe_clock) begin
    if (dfe_valid) begin
      input_data <= dfe_data;
      input_carrier <= dfe_carrier;
      input_tag <= dfe_phase;
    end
  end

  // DISCARD COUNT
  // Lost samples are counted here and handed to the core domain with the
  // next sample that enters the FIFO, together with the carriers that lost
  // a sample while the write side was in reset.
  always_ff @(posedge dfe_clock) begin
    if (sample_clear) begin
      discard_count <= '0;
    end else if (input_valid) begin
      if (fifo_write_ready) begin
        discard_count <= '0;
      end else begin
        discard_count <= discard_count + 1'b1;
      end
    end
  end

  always_ff @(posedge dfe_clock) begin
    if (sample_clear) begin
      lost_carriers <= '0;
    end else if (input_valid) begin
      if (fifo_write_ready) begin
        lost_carriers <= '0;
      end else if (!fifo_write_clear_n) begin
        lost_carriers[input_carrier] <= 1'b1;
      end
    end
  end

  // CLOCK CROSSING
  logic                     fifo_valid;
  logic                     fifo_discard;
  logic                     pop;
  logic [ENTRY_WIDTH-1:0]   fifo_entry;

  sample_fifo #(
    .WIDTH        (ENTRY_WIDTH),
    .ADDRESS_BITS (FIFO_ADDRESS_BITS)
  ) u_fifo (
    .write_clock   (dfe_clock),
    .write_reset_n (core_reset_dfe_n),
    .write_clear_n (fifo_write_clear_n),
    .write_valid   (input_valid),
    .write_data    ({lost_carriers, discard_count, input_carrier, input_tag, input_data}),
    .write_ready   (fifo_write_ready),
    .read_clock    (core_clock),
    .read_reset_n  (core_reset_n),
    .read_clear_n  (fifo_read_clear_n),
    .read_pop      (pop),
    .read_valid    (fifo_valid),
    .read_discard  (fifo_discard),
    .read_data     (fifo_entry)
  );

  // SEQUENCER
  // One sample at a time: pop, look up the carrier, check the tag and read
  // the row, wait for the row, write the merged row back.
  logic stage_lookup;
  logic stage_check;
  logic stage_wait;
  logic stage_write;

  assign pop = fifo_valid & ~stage_lookup & ~stage_check & ~stage_wait;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      stage_lookup <= 1'b0;
      stage_check <= 1'b0;
      stage_wait <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_lookup <= pop;
      stage_check <= stage_lookup;
      stage_wait <= stage_check;
      stage_write <= stage_wait;
    end
  end

  // FIFO ENTRY FIELDS
  logic [CARRIER_BITS-1:0]  entry_carrier;
  logic [COUNTER_WIDTH-1:0] entry_discards;
  logic [CARRIERS-1:0]      entry_lost;
  logic [CARRIERS-1:0]      removed_carriers;   // lost with a discarded entry

  assign entry_carrier = fifo_entry[SAMPLE_WIDTH+TAG_WIDTH +: CARRIER_BITS];
  assign entry_discards = fifo_entry[SAMPLE_WIDTH+TAG_WIDTH+CARRIER_BITS +: COUNTER_WIDTH];
  assign entry_lost = fifo_entry[ENTRY_WIDTH-1 -: CARRIERS];
  assign removed_carriers = fifo_discard ? entry_lost | (CARRIERS'(1) << entry_carrier) : '0;

  // POPPED SAMPLE
  logic [SAMPLE_WIDTH-1:0]  sample_data;
  logic [CARRIER_BITS-1:0]  sample_carrier;
  logic [SYMBOL_BITS-1:0]   sample_symbol;
  logic                     sample_phase;
  logic [CARRIERS-1:0]      sample_lost;
  logic [RINGS-1:0]         sample_ring;

  always_ff @(posedge core_clock) begin
    if (pop) begin
      sample_data <= fifo_entry[SAMPLE_WIDTH-1:0];
      sample_phase <= fifo_entry[SAMPLE_WIDTH];
      sample_symbol <= fifo_entry[SAMPLE_WIDTH+1 +: SYMBOL_BITS];
      sample_carrier <= entry_carrier;
      sample_lost <= entry_lost;
    end
  end

  // A discarded entry counts as one more lost sample.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      discard_increment <= '0;
    end else if (pop) begin
      discard_increment <= entry_discards;
    end else if (fifo_discard) begin
      discard_increment <= entry_discards + 1'b1;
    end else begin
      discard_increment <= '0;
    end
  end

  assign sample_ring = RINGS'(1) << sample_carrier[CARRIER_BITS-1:1];

  // CARRIER STATE
  // The one-bit state is a packed vector. Synthesis flattens an unpacked
  // array with element 0 at its top bit, so a netlist bit last_phase[i]
  // would hold carrier 15 - i and pair with the wrong RTL register.
  logic [SYMBOL_BITS-1:0]    last_symbol [CARRIERS];
  logic [CARRIERS-1:0]       last_phase;
  logic [ROW_BITS-1:0]       row_pointer [CARRIERS];
  logic [ROW_BITS-1:0]       window_base [CARRIERS];
  logic [TIMESLOT_WIDTH-1:0] window_timeslot [CARRIERS];
  logic [CARRIERS-1:0]       window_open;
  logic [CARRIERS-1:0]       interrupted;      // a sample lost since the carrier's last one

  // LOOKUP
  logic [SYMBOL_BITS-1:0]    work_last_symbol;
  logic [SYMBOL_BITS-1:0]    work_next_symbol;
  logic                      work_last_phase;
  logic                      work_open;
  logic                      work_interrupted;
  logic [ROW_BITS-1:0]       work_base;
  logic [TIMESLOT_WIDTH-1:0] work_timeslot;

  always_ff @(posedge core_clock) begin
    if (stage_lookup) begin
      work_last_symbol <= last_symbol[sample_carrier];
      work_next_symbol <= last_symbol[sample_carrier] + 1'b1;
      work_last_phase <= last_phase[sample_carrier];
      work_open <= window_open[sample_carrier];
      work_interrupted <= interrupted[sample_carrier] | sample_lost[sample_carrier];
      work_base <= window_base[sample_carrier];
      work_timeslot <= window_timeslot[sample_carrier];
      ring_row <= row_pointer[sample_carrier];
    end
  end

  // LOST SAMPLES
  // A carrier is marked when the write side discards one of its samples in
  // reset (reported with the next entry) or when the FIFO clear discards its
  // entry. Its next sample then breaks an open window. Entries discarded here
  // are younger than the sample in lookup, so their marks are set after that
  // sample has taken its own.
  logic [CARRIERS-1:0] lookup_marks;

  always_comb begin
    lookup_marks = interrupted;
    if (stage_lookup) begin
      lookup_marks = interrupted | sample_lost;
      lookup_marks[sample_carrier] = 1'b0;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      interrupted <= '0;
    end else begin
      interrupted <= lookup_marks | removed_carriers;
    end
  end

  // TIMESLOT NUMBER
  logic [TIMESLOT_WIDTH-1:0] timeslot_number;
  logic                      timeslot_armed;
  logic                      sample_arms;
  logic                      sample_advances;

  assign sample_arms = (sample_symbol >= SYMBOL_BITS'(ARM_SYMBOL_LOW)) & (sample_symbol <= SYMBOL_BITS'(ARM_SYMBOL_HIGH));
  assign sample_advances = sample_symbol <= SYMBOL_BITS'(ADVANCE_SYMBOL_HIGH);

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      timeslot_number <= '0;
      timeslot_armed <= 1'b1;
    end else if (stage_lookup) begin
      if (sample_arms) begin
        timeslot_armed <= 1'b1;
      end else if (sample_advances & timeslot_armed) begin
        timeslot_number <= timeslot_number + 1'b1;
        timeslot_armed <= 1'b0;
      end
    end
  end

  // TAG CHECK
  // In an open window the last tag is at most (155, 0), so its successor is
  // the other phase of the same symbol or phase 0 of the next one.
  logic                      tag_first;
  logic                      tag_last;
  logic                      tag_follows;
  logic                      check_broken;
  logic                      check_complete;
  logic                      check_open;
  logic [ROW_BITS-1:0]       check_base;
  logic [TIMESLOT_WIDTH-1:0] check_timeslot;

  assign tag_first = (sample_symbol == '0) & ~sample_phase;
  assign tag_last = (sample_symbol == SYMBOL_BITS'(LAST_BURST_SYMBOL)) & sample_phase;
  assign tag_follows = ~work_interrupted & (work_last_phase ? (~sample_phase & (sample_symbol == work_next_symbol)) : (sample_phase & (sample_symbol == work_last_symbol)));

  always_ff @(posedge core_clock) begin
    if (stage_check) begin
      check_broken <= work_open & ~tag_follows;
      check_complete <= work_open & tag_follows & tag_last;
      check_open <= tag_first | (work_open & tag_follows & ~tag_last);
      check_base <= tag_first ? ring_row : work_base;
      check_timeslot <= tag_first ? timeslot_number : work_timeslot;
    end
  end

  // CARRIER REGISTER CAPTURE
  logic                      captured_enable;
  logic [SEQUENCE_WIDTH-1:0] captured_sequence;

  always_ff @(posedge core_clock) begin
    if (stage_wait) begin
      captured_enable <= carrier_enable[sample_carrier];
      captured_sequence <= carrier_sequence[sample_carrier];
    end
  end

  // STATE WRITE-BACK
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      window_open <= '0;
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        row_pointer[carrier] <= '0;
      end
    end else if (stage_write) begin
      window_open[sample_carrier] <= check_open;
      row_pointer[sample_carrier] <= ring_row + ROW_BITS'(sample_phase);
    end
  end

  always_ff @(posedge core_clock) begin
    if (stage_write) begin
      last_symbol[sample_carrier] <= sample_symbol;
      last_phase[sample_carrier] <= sample_phase;
      window_base[sample_carrier] <= check_base;
      window_timeslot[sample_carrier] <= check_timeslot;
    end
  end

  // RING ACCESS
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      ring_read <= '0;
      ring_write <= '0;
    end else begin
      ring_read <= stage_lookup ? sample_ring : '0;
      ring_write <= stage_wait ? sample_ring : '0;
    end
  end

  assign ring_sample = sample_data;
  assign ring_lane = {sample_carrier[0], sample_phase};

  // The claim is raised with the row read, two cycles ahead of the write.
  assign claim_valid = stage_check;
  assign claim_carrier = sample_carrier;
  assign claim_row = ring_row;

  // EVENTS
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      completion_valid <= 1'b0;
      window_broken <= 1'b0;
    end else begin
      completion_valid <= stage_write & check_complete & captured_enable;
      window_broken <= stage_write & check_broken;
    end
  end

  always_ff @(posedge core_clock) begin
    if (stage_write & check_complete) begin
      completion_carrier <= sample_carrier;
      completion_base <= check_base;
      completion_sequence <= captured_sequence;
      completion_timeslot <= check_timeslot;
    end
  end

endmodule
