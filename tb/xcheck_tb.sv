`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.1111;
  localparam real DFE_PERIOD_NS = 16.276;
  localparam real DFE_FIRST_EDGE_NS = 3.002;
  localparam real RESET_FALL_NS = 2.3;             // off every clock edge
  localparam real CORE_RESET_NS = 2.0 * DFE_PERIOD_NS;
  localparam real DFE_RESET_NS = 2.0 * DFE_PERIOD_NS;
  localparam real LITE_RESET_NS = 4.0 * CORE_PERIOD_NS;
  localparam real SETTLE_NS = 4.0 * DFE_PERIOD_NS;
  localparam int AXI_TIMEOUT = 200;                // core_clk cycles

  // PORTS
  logic core_clk = 1'b0;
  logic dfe_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic dfe_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  wire lite_clk_out;

  logic dfe_valid = 1'b0;
  logic [63:0] dfe_data = '0;
  logic [3:0] dfe_carrier = '0;
  logic [8:0] dfe_phase = '0;

  wire soft_valid;
  logic soft_ready = 1'b0;
  wire [31:0] soft_data;
  wire soft_last;

  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = 4'hF;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  wire [21:0] scan_out;

  urbanax_eq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dfe_clk(dfe_clk),
    .dfe_rst_n(dfe_rst_n),
    .dfe_valid(dfe_valid),
    .dfe_data(dfe_data),
    .dfe_carrier(dfe_carrier),
    .dfe_phase(dfe_phase),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_last(soft_last),
    .lite_rst_n(lite_rst_n),
    .lite_clk_out(lite_clk_out),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(DFE_FIRST_EDGE_NS);
    forever begin
      dfe_clk = 1'b1;
      #(DFE_PERIOD_NS / 2.0);
      dfe_clk = 1'b0;
      #(DFE_PERIOD_NS / 2.0);
    end
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 11;
  logic [CONTROLS-1:0] control_known;
  bit [CONTROLS-1:0] reported = '0;
  bit judged = 1'b0;
  int failures = 0;

  always_comb begin
    control_known[0] = !$isunknown(lite_clk_out);
    control_known[1] = !$isunknown(soft_valid);
    control_known[2] = !$isunknown(soft_last);
    control_known[3] = !$isunknown(axi_awready);
    control_known[4] = !$isunknown(axi_wready);
    control_known[5] = !$isunknown(axi_bvalid);
    control_known[6] = !$isunknown(axi_bresp);
    control_known[7] = !$isunknown(axi_arready);
    control_known[8] = !$isunknown(axi_rvalid);
    control_known[9] = !$isunknown(axi_rresp);
    control_known[10] = !$isunknown(scan_out);
  end

  function automatic string control_report(int index);
    case (index)
      0: return $sformatf("lite_clk_out is %b", lite_clk_out);
      1: return $sformatf("soft_valid is %b", soft_valid);
      2: return $sformatf("soft_last is %b (soft_valid %b)", soft_last, soft_valid);
      3: return $sformatf("axi_awready is %b", axi_awready);
      4: return $sformatf("axi_wready is %b", axi_wready);
      5: return $sformatf("axi_bvalid is %b", axi_bvalid);
      6: return $sformatf("axi_bresp is %b (axi_bvalid %b)", axi_bresp, axi_bvalid);
      7: return $sformatf("axi_arready is %b", axi_arready);
      8: return $sformatf("axi_rvalid is %b", axi_rvalid);
      9: return $sformatf("axi_rresp is %b (axi_rvalid %b)", axi_rresp, axi_rvalid);
      default: return $sformatf("scan_out is %b", scan_out);
    endcase
  endfunction

  // Each output is reported once, at its first unknown value
  function automatic void judge();
    if (!judged) return;
    for (int i = 0; i < CONTROLS; i++) begin
      if (!control_known[i] && !reported[i]) begin
        reported[i] = 1'b1;
        failures++;
        $display("XCHECK FAIL: at %0.3f ns: %s", $realtime, control_report(i));
      end
    end
  endfunction

  always @(control_known or judged) judge();
  always @(posedge core_clk or negedge core_clk or posedge dfe_clk) judge();

  // AXI MASTER
  // The divider output reaches the bench after the lite registers have moved, so a lite edge
  // is taken as the core_clk edge at which lite_clk_out is still low. Inputs change on the
  // falling core_clk edge after it.
  task automatic lite_edge();
    do @(posedge core_clk); while (lite_clk_out !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    int cycles = 0;

    @(negedge core_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_bready = 1'b1;
    while (!response_done && cycles < AXI_TIMEOUT) begin
      lite_edge();
      cycles++;
      if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
      if (axi_bvalid === 1'b1) response_done = 1'b1;
      @(negedge core_clk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    axi_bready = 1'b0;
    if (!response_done) begin
      failures++;
      $display("XCHECK FAIL: write to %03h not answered", address);
    end
  endtask

  // Register reads carry the status, so their data is judged too
  task automatic axi_read(input logic [11:0] address);
    logic [31:0] data;
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    int cycles = 0;

    @(negedge core_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    while (!response_done && cycles < AXI_TIMEOUT) begin
      lite_edge();
      cycles++;
      if (axi_arvalid && axi_arready === 1'b1) address_done = 1'b1;
      if (axi_rvalid === 1'b1) begin
        response_done = 1'b1;
        data = axi_rdata;
      end
      @(negedge core_clk);
      if (address_done) axi_arvalid = 1'b0;
    end
    axi_rready = 1'b0;
    if (!response_done) begin
      failures++;
      $display("XCHECK FAIL: read of %03h not answered", address);
    end else if ($isunknown(data)) begin
      failures++;
      $display("XCHECK FAIL: read of %03h returned %h", address, data);
    end
  endtask

  // FRONT-END SAMPLES
  task automatic send_samples(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge dfe_clk);
      dfe_valid = 1'b1;
      dfe_carrier = 4'(i % 16);
      dfe_phase = {8'(i / 32), 1'((i / 16) % 2)};
      dfe_data = {$urandom, $urandom};
    end
    @(negedge dfe_clk);
    dfe_valid = 1'b0;
  endtask

  // SOFT_READY
  // Held low until the outputs are judged, so that no register of the port is cleared by a
  // ready that happens to be high. Random after that.
  bit ready_random = 1'b0;

  always @(negedge core_clk) if (ready_random) soft_ready = 1'($urandom);

  // RESETS AND STRETCH
  logic [11:0] status_addresses [6] = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C};
  real stretch_ns = 3000.0;
  realtime judged_from = 0.0;

  initial begin
    void'($value$plusargs("stretch_ns=%f", stretch_ns));

    // Every reset at its minimum low time, falling together from an unknown state
    #(RESET_FALL_NS);
    core_rst_n = 1'b0;
    dfe_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(DFE_RESET_NS) dfe_rst_n = 1'b1;
      #(LITE_RESET_NS) lite_rst_n = 1'b1;
    join
    #(SETTLE_NS);
    $display("[%0.3f ns] resets released and settled, judging the control outputs", $realtime);
    judged_from = $realtime;
    judged = 1'b1;

    // Register traffic and samples of every carrier
    ready_random = 1'b1;
    fork
      send_samples(128);
      begin
        axi_write(12'h100, 32'h8000_0001);
        axi_read(12'h100);
        axi_read(12'h104);
        axi_write(12'h008, 32'h0);
        foreach (status_addresses[i]) axi_read(status_addresses[i]);
      end
    join
    foreach (status_addresses[i]) axi_read(status_addresses[i]);
    #(stretch_ns);

    if (failures == 0) $display("XCHECK PASS: no control output unknown from %0.3f ns to %0.3f ns", judged_from, $realtime);
    else $display("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
