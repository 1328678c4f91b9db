// ------------------------------------------------------------------
// ring_core_port.sv
// Core side of the ring register transfer
// ------------------------------------------------------------------

module ring_core_port #(
  parameter int PARTITIONS = 5
) (
  input  logic                  core_clk,
  input  logic                  core_reset,

  // Ring node, ring_clk domain
  input  logic                  request,
  input  logic                  request_clear,
  output logic                  acknowledge,
  output logic [15:0]           status_sample,

  // Status sources
  input  logic [3:0]            engine_saturation,
  input  logic                  jones_saturation,
  input  logic                  snapshot_busy,
  input  logic [7:0]            snapshot_count,

  // Partition flag clear
  output logic [PARTITIONS-1:0] saturation_clear
);

  // ------------------------------------------------------------------
  // Request synchronizer
  // ------------------------------------------------------------------
  logic request_sync;

  sync_2ff u_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // ------------------------------------------------------------------
  // Partition flag input registers
  // ------------------------------------------------------------------
  logic [3:0]  engine_saturation_in;
  logic        jones_saturation_in;
  logic [15:0] status;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      engine_saturation_in <= 4'd0;
      jones_saturation_in  <= 1'b0;
    end else begin
      engine_saturation_in <= engine_saturation;
      jones_saturation_in  <= jones_saturation;
    end
  end

  assign status = {snapshot_count, 2'd0, snapshot_busy, jones_saturation_in, engine_saturation_in};

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------
  // The sample is taken one cycle before acknowledge rises and stays put
  // while acknowledge is high, so the ring side reads it without a
  // synchronizer.
  logic sampled;
  logic start;

  assign start = request_sync && !sampled && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sampled     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      sampled <= start;
      if (sampled)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start)
      status_sample <= status;
  end

  // ------------------------------------------------------------------
  // Flag clear, one register per partition
  // ------------------------------------------------------------------
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_clear
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (core_reset)
        saturation_clear[p] <= 1'b0;
      else
        saturation_clear[p] <= start && request_clear;
    end
  end

endmodule
