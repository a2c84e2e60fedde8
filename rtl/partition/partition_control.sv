// Burst sequencer of the partition and owner of both buffer ports.
module partition_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         burst_start,
  output logic         idle,

  // unit handshakes
  input  logic         receiver_done,
  output logic         channel_start,
  input  logic         channel_done,
  output logic         covariance_start,
  input  logic         covariance_done,
  output logic         whitener_start,
  input  logic         whitener_done,
  output logic         detect_start,
  input  logic         detect_done,
  output logic         traceback_start,
  input  logic         traceback_done,
  output logic         sender_start,
  input  logic         sender_done,

  // burst buffer masters
  input  logic         receiver_ce,
  input  logic         receiver_we,
  input  logic [7:0]   receiver_addr,
  input  logic [127:0] receiver_wdata,
  input  logic         channel_ce,
  input  logic         channel_we,
  input  logic [7:0]   channel_addr,
  input  logic [127:0] channel_wdata,
  input  logic         covariance_ce,
  input  logic         covariance_we,
  input  logic [7:0]   covariance_addr,
  input  logic [127:0] covariance_wdata,
  input  logic         whitener_ce,
  input  logic         whitener_we,
  input  logic [7:0]   whitener_addr,
  input  logic [127:0] whitener_wdata,
  input  logic         scheduler_ce,
  input  logic [7:0]   scheduler_addr,
  output logic         burst_ce,
  output logic         burst_we,
  output logic [7:0]   burst_addr,
  output logic [127:0] burst_wdata,

  // decision buffer masters
  input  logic         bank_ce,
  input  logic         bank_we,
  input  logic [7:0]   bank_addr,
  input  logic [63:0]  bank_wdata,
  input  logic         traceback_ce,
  input  logic         traceback_we,
  input  logic [7:0]   traceback_addr,
  input  logic [63:0]  traceback_wdata,
  input  logic         sender_ce,
  input  logic [7:0]   sender_addr,
  output logic         decision_ce,
  output logic         decision_we,
  output logic [7:0]   decision_addr,
  output logic [63:0]  decision_wdata
);

  // PHASES
  // One-hot, one unit active at a time. The trellis phase covers the
  // scheduler, the branch-metric units, the bank and both trellises.
  localparam int RECEIVE = 0;
  localparam int CHANNEL = 1;
  localparam int COVARIANCE = 2;
  localparam int WHITEN = 3;
  localparam int DETECT = 4;
  localparam int TRACE = 5;
  localparam int SEND = 6;

  logic [6:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase            <= '0;
      idle             <= 1'b1;
      channel_start    <= 1'b0;
      covariance_start <= 1'b0;
      whitener_start   <= 1'b0;
      detect_start     <= 1'b0;
      traceback_start  <= 1'b0;
      sender_start     <= 1'b0;
    end else begin
      channel_start    <= phase[RECEIVE] && receiver_done;
      covariance_start <= phase[CHANNEL] && channel_done;
      whitener_start   <= phase[COVARIANCE] && covariance_done;
      detect_start     <= phase[WHITEN] && whitener_done;
      traceback_start  <= phase[DETECT] && detect_done;
      sender_start     <= phase[TRACE] && traceback_done;

      if (idle && burst_start) begin
        phase[RECEIVE] <= 1'b1;
        idle           <= 1'b0;
      end
      if (phase[RECEIVE] && receiver_done) begin
        phase[RECEIVE] <= 1'b0;
        phase[CHANNEL] <= 1'b1;
      end
      if (phase[CHANNEL] && channel_done) begin
        phase[CHANNEL]    <= 1'b0;
        phase[COVARIANCE] <= 1'b1;
      end
      if (phase[COVARIANCE] && covariance_done) begin
        phase[COVARIANCE] <= 1'b0;
        phase[WHITEN]     <= 1'b1;
      end
      if (phase[WHITEN] && whitener_done) begin
        phase[WHITEN] <= 1'b0;
        phase[DETECT] <= 1'b1;
      end
      if (phase[DETECT] && detect_done) begin
        phase[DETECT] <= 1'b0;
        phase[TRACE]  <= 1'b1;
      end
      if (phase[TRACE] && traceback_done) begin
        phase[TRACE] <= 1'b0;
        phase[SEND]  <= 1'b1;
      end
      if (phase[SEND] && sender_done) begin
        phase[SEND] <= 1'b0;
        idle        <= 1'b1;
      end
    end
  end

  // BURST BUFFER PORT
  // The receiver is also connected while idle, so that a write in the cycle
  // of burst_start is not lost.
  always_comb begin
    burst_ce    = 1'b0;
    burst_we    = 1'b0;
    burst_addr  = '0;
    burst_wdata = '0;
    if (idle || phase[RECEIVE]) begin
      burst_ce    = receiver_ce;
      burst_we    = receiver_we;
      burst_addr  = receiver_addr;
      burst_wdata = receiver_wdata;
    end
    if (phase[CHANNEL]) begin
      burst_ce    = channel_ce;
      burst_we    = channel_we;
      burst_addr  = channel_addr;
      burst_wdata = channel_wdata;
    end
    if (phase[COVARIANCE]) begin
      burst_ce    = covariance_ce;
      burst_we    = covariance_we;
      burst_addr  = covariance_addr;
      burst_wdata = covariance_wdata;
    end
    if (phase[WHITEN]) begin
      burst_ce    = whitener_ce;
      burst_we    = whitener_we;
      burst_addr  = whitener_addr;
      burst_wdata = whitener_wdata;
    end
    if (phase[DETECT]) begin
      burst_ce    = scheduler_ce;
      burst_addr  = scheduler_addr;
    end
  end

  // DECISION BUFFER PORT
  always_comb begin
    decision_ce    = 1'b0;
    decision_we    = 1'b0;
    decision_addr  = '0;
    decision_wdata = '0;
    if (phase[DETECT]) begin
      decision_ce    = bank_ce;
      decision_we    = bank_we;
      decision_addr  = bank_addr;
      decision_wdata = bank_wdata;
    end
    if (phase[TRACE]) begin
      decision_ce    = traceback_ce;
      decision_we    = traceback_we;
      decision_addr  = traceback_addr;
      decision_wdata = traceback_wdata;
    end
    if (phase[SEND]) begin
      decision_ce    = sender_ce;
      decision_addr  = sender_addr;
    end
  end

endmodule
