// AXI4-Lite register file with the carrier settings, status and counter reads.
module axi_regs
  import urbanax_pkg::*;
(
  input  logic                                    clock,
  input  logic                                    reset_n,

  // WRITE CHANNELS
  input  logic                                    axi_awvalid,
  output logic                                    axi_awready,
  input  logic [AXI_ADDR_WIDTH-1:0]               axi_awaddr,
  input  logic                                    axi_wvalid,
  output logic                                    axi_wready,
  input  logic [AXI_DATA_WIDTH-1:0]               axi_wdata,
  output logic                                    axi_bvalid,
  input  logic                                    axi_bready,
  output logic [1:0]                              axi_bresp,

  // READ CHANNELS
  input  logic                                    axi_arvalid,
  output logic                                    axi_arready,
  input  logic [AXI_ADDR_WIDTH-1:0]               axi_araddr,
  output logic                                    axi_rvalid,
  input  logic                                    axi_rready,
  output logic [AXI_DATA_WIDTH-1:0]               axi_rdata,
  output logic [1:0]                              axi_rresp,

  // CARRIER SETTINGS
  output logic [CARRIERS-1:0]                     carrier_enable,
  output logic [CARRIERS-1:0][SEQUENCE_WIDTH-1:0] carrier_sequence,
  output logic                                    counter_clear_request,   // lite cycle of the write

  // CORE STATUS, lite copies that hold at every lite_clk edge
  input  logic [PARTITIONS-1:0]                   partition_busy,
  input  logic [PARTITIONS-1:0]                   partition_idle,
  input  logic [PENDING_WIDTH-1:0]                pending_count,
  input  logic [COUNTER_WIDTH-1:0]                bursts_queued,
  input  logic [COUNTER_WIDTH-1:0]                windows_dropped,
  input  logic [COUNTER_WIDTH-1:0]                overruns,
  input  logic [COUNTER_WIDTH-1:0]                samples_discarded
);

  // REGISTER MAP
  localparam logic [AXI_ADDR_WIDTH-1:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [AXI_ADDR_WIDTH-1:0] STATUS_ADDRESS = 12'h004;
  localparam logic [AXI_ADDR_WIDTH-1:0] BURSTS_QUEUED_ADDRESS = 12'h010;
  localparam logic [AXI_ADDR_WIDTH-1:0] WINDOWS_DROPPED_ADDRESS = 12'h014;
  localparam logic [AXI_ADDR_WIDTH-1:0] OVERRUNS_ADDRESS = 12'h018;
  localparam logic [AXI_ADDR_WIDTH-1:0] SAMPLES_DISCARDED_ADDRESS = 12'h01C;
  localparam logic [AXI_ADDR_WIDTH-1:0] CARRIER_ADDRESS = 12'h100;
  localparam int WORD_BITS = 2;
  localparam int CARRIER_PAGE_LOW = WORD_BITS + CARRIER_BITS;
  localparam int CLEAR_BIT = 0;
  localparam int ENABLE_BIT = 31;

  // ADDRESS DECODE
  logic [AXI_ADDR_WIDTH-1:0] write_address;
  logic [AXI_ADDR_WIDTH-1:0] read_address;
  logic                      write_carrier;
  logic                      write_control;
  logic                      write_known;
  logic [CARRIER_BITS-1:0]   write_index;
  logic                      read_carrier;
  logic [CARRIER_BITS-1:0]   read_index;

  assign write_carrier = (write_address[AXI_ADDR_WIDTH-1:CARRIER_PAGE_LOW] == CARRIER_ADDRESS[AXI_ADDR_WIDTH-1:CARRIER_PAGE_LOW]) & (write_address[WORD_BITS-1:0] == '0);
  assign write_index = write_address[CARRIER_PAGE_LOW-1:WORD_BITS];
  assign write_control = write_address == CONTROL_ADDRESS;
  assign write_known = write_carrier
                     | write_control
                     | (write_address == STATUS_ADDRESS)
                     | (write_address == BURSTS_QUEUED_ADDRESS)
                     | (write_address == WINDOWS_DROPPED_ADDRESS)
                     | (write_address == OVERRUNS_ADDRESS)
                     | (write_address == SAMPLES_DISCARDED_ADDRESS);

  assign read_carrier = (read_address[AXI_ADDR_WIDTH-1:CARRIER_PAGE_LOW] == CARRIER_ADDRESS[AXI_ADDR_WIDTH-1:CARRIER_PAGE_LOW]) & (read_address[WORD_BITS-1:0] == '0);
  assign read_index = read_address[CARRIER_PAGE_LOW-1:WORD_BITS];

  // WRITE CHANNELS
  // One write at a time: the next address and data are taken only after the
  // response has been accepted.
  logic                      write_address_valid;
  logic                      write_data_valid;
  logic [AXI_DATA_WIDTH-1:0] write_data;
  logic                      response_valid;
  logic                      write_serve;

  assign axi_awready = ~write_address_valid & reset_n;
  assign axi_wready = ~write_data_valid & reset_n;
  assign axi_bvalid = response_valid & reset_n;
  assign write_serve = write_address_valid & write_data_valid & ~response_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
      response_valid <= 1'b0;
    end else if (axi_bvalid & axi_bready) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (axi_awvalid & axi_awready) begin
        write_address_valid <= 1'b1;
      end
      if (axi_wvalid & axi_wready) begin
        write_data_valid <= 1'b1;
      end
      if (write_serve) begin
        response_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (axi_awvalid & axi_awready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid & axi_wready) begin
      write_data <= axi_wdata;
    end
    if (!reset_n) begin
      axi_bresp <= RESP_OKAY;
    end else if (write_serve) begin
      axi_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // CARRIER REGISTERS
  // Written at the edge at which axi_bvalid rises.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      carrier_enable <= '0;
      carrier_sequence <= '0;
    end else if (write_serve & write_carrier) begin
      carrier_enable[write_index] <= write_data[ENABLE_BIT];
      carrier_sequence[write_index] <= write_data[SEQUENCE_WIDTH-1:0];
    end
  end

  // The clear request is raised in the lite cycle in which the write is
  // served, ahead of axi_bvalid, so that the core side can clear the counters
  // and refresh its lite copies before a read can be served. It is not gated
  // by the asynchronous reset, which would reach the core flops unsynchronized.
  assign counter_clear_request = write_serve & write_control & write_data[CLEAR_BIT];

  // READ CHANNELS
  // A read waits while a write is served in the same cycle, so a write and a
  // read presented together are taken in that order.
  logic                      read_address_valid;
  logic                      read_valid;
  logic                      read_serve;
  logic [AXI_DATA_WIDTH-1:0] read_word;
  logic                      read_known;
  logic [AXI_DATA_WIDTH-1:0] status_word;

  assign axi_arready = ~read_address_valid & reset_n;
  assign axi_rvalid = read_valid & reset_n;
  assign read_serve = read_address_valid & ~read_valid & ~write_serve;
  assign status_word = AXI_DATA_WIDTH'({pending_count, partition_idle, partition_busy});

  always_comb begin
    read_word = '0;
    read_known = 1'b1;
    if (read_carrier) begin
      read_word[ENABLE_BIT] = carrier_enable[read_index];
      read_word[SEQUENCE_WIDTH-1:0] = carrier_sequence[read_index];
    end else begin
      case (read_address)
        CONTROL_ADDRESS: read_word = '0;
        STATUS_ADDRESS: read_word = status_word;
        BURSTS_QUEUED_ADDRESS: read_word = AXI_DATA_WIDTH'(bursts_queued);
        WINDOWS_DROPPED_ADDRESS: read_word = AXI_DATA_WIDTH'(windows_dropped);
        OVERRUNS_ADDRESS: read_word = AXI_DATA_WIDTH'(overruns);
        SAMPLES_DISCARDED_ADDRESS: read_word = AXI_DATA_WIDTH'(samples_discarded);
        default: read_known = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_address_valid <= 1'b0;
      read_valid <= 1'b0;
    end else if (axi_rvalid & axi_rready) begin
      read_address_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (axi_arvalid & axi_arready) begin
        read_address_valid <= 1'b1;
      end
      if (read_serve) begin
        read_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (axi_arvalid & axi_arready) begin
      read_address <= axi_araddr;
    end
    if (!reset_n) begin
      axi_rresp <= RESP_OKAY;
    end else if (read_serve) begin
      axi_rdata <= read_word;
      axi_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
