// ------------------------------------------------------------------
// visibility_predictor.sv
// Visibility predictor top level
// ------------------------------------------------------------------

module visibility_predictor (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         load_valid,
  input  logic [127:0] load_data,
  output logic         load_credit,
  output logic         vis_valid,
  input  logic         vis_ready,
  output logic [95:0]  vis_data,
  output logic         vis_last,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  localparam int DRAIN_POINTER_BITS = 3;
  localparam int DRAIN_CAPACITY     = (1 << DRAIN_POINTER_BITS) + 1;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // Copy 0 is the top's own, 1 goes to u_jones and 2..5 to u_engine0..3.
  logic [5:0] core_reset;
  logic       ring_reset;

  reset_synchronizer #(
    .COPIES (6)
  ) u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  reset_synchronizer #(
    .COPIES (1)
  ) u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // ------------------------------------------------------------------
  // Load stream
  // ------------------------------------------------------------------
  logic         table_write_valid;
  logic [9:0]   table_write_address;
  logic [127:0] table_write_data;
  logic         run_valid;
  logic [8:0]   run_sources;
  logic [31:0]  run_class_map;
  logic         snapshot_done;
  logic         snapshot_busy;
  logic [7:0]   snapshot_count;

  load_unit u_load (
    .core_clk            (core_clk),
    .core_reset          (core_reset[0]),
    .load_valid          (load_valid),
    .load_data           (load_data),
    .load_credit         (load_credit),
    .table_write_valid   (table_write_valid),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .run_valid           (run_valid),
    .run_sources         (run_sources),
    .run_class_map       (run_class_map),
    .snapshot_done       (snapshot_done),
    .snapshot_busy       (snapshot_busy),
    .snapshot_count      (snapshot_count)
  );

  // ------------------------------------------------------------------
  // Jones unit
  // ------------------------------------------------------------------
  logic        table_credit;
  logic        jones_bcast_valid;
  logic [95:0] jones_bcast_data;
  logic [14:0] jones_bcast_tag;
  logic        jones_saturation;
  logic [4:0]  saturation_clear;

  jones_unit u_jones (
    .core_clk            (core_clk),
    .core_reset          (core_reset[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .table_write_valid   (table_write_valid),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .run_valid           (run_valid),
    .run_sources         (run_sources),
    .run_class_map       (run_class_map),
    .snapshot_done       (snapshot_done),
    .table_credit        (table_credit),
    .bcast_valid         (jones_bcast_valid),
    .bcast_data          (jones_bcast_data),
    .bcast_tag           (jones_bcast_tag),
    .saturation          (jones_saturation),
    .saturation_clear    (saturation_clear[0])
  );

  // ------------------------------------------------------------------
  // Broadcast stations
  // ------------------------------------------------------------------
  logic [3:0]       spine_bcast_valid;
  logic [95:0]      spine_bcast_data;
  logic [14:0]      spine_bcast_tag;
  logic [3:0]       bcast_valid;
  logic [3:0][95:0] bcast_data;
  logic [3:0][14:0] bcast_tag;

  // Station 1 gives each column station its own copy of the valid
  broadcast_station #(.VALID_COPIES(4)) u_station1 (
    .core_clk   (core_clk),
    .core_reset (core_reset[0]),
    .in_valid   (jones_bcast_valid),
    .in_data    (jones_bcast_data),
    .in_tag     (jones_bcast_tag),
    .out_valid  (spine_bcast_valid),
    .out_data   (spine_bcast_data),
    .out_tag    (spine_bcast_tag)
  );

  for (genvar e = 0; e < 4; e++) begin : gen_column
    broadcast_station u_station2 (
      .core_clk   (core_clk),
      .core_reset (core_reset[0]),
      .in_valid   (spine_bcast_valid[e]),
      .in_data    (spine_bcast_data),
      .in_tag     (spine_bcast_tag),
      .out_valid  (bcast_valid[e]),
      .out_data   (bcast_data[e]),
      .out_tag    (bcast_tag[e])
    );
  end

  // ------------------------------------------------------------------
  // Baseline engines
  // ------------------------------------------------------------------
  logic [3:0]       table_release;
  logic [3:0]       result_ready;
  logic [3:0]       drain_read;
  logic [3:0]       drain_valid;
  logic [3:0][95:0] drain_data;
  logic [3:0]       engine_saturation;

  baseline_engine u_engine0 (
    .core_clk         (core_clk),
    .core_reset       (core_reset[2]),
    .engine_index     (2'd0),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .bcast_valid      (bcast_valid[0]),
    .bcast_data       (bcast_data[0]),
    .bcast_tag        (bcast_tag[0]),
    .table_release    (table_release[0]),
    .result_ready     (result_ready[0]),
    .drain_read       (drain_read[0]),
    .drain_valid      (drain_valid[0]),
    .drain_data       (drain_data[0]),
    .saturation       (engine_saturation[0]),
    .saturation_clear (saturation_clear[1])
  );

  baseline_engine u_engine1 (
    .core_clk         (core_clk),
    .core_reset       (core_reset[3]),
    .engine_index     (2'd1),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .bcast_valid      (bcast_valid[1]),
    .bcast_data       (bcast_data[1]),
    .bcast_tag        (bcast_tag[1]),
    .table_release    (table_release[1]),
    .result_ready     (result_ready[1]),
    .drain_read       (drain_read[1]),
    .drain_valid      (drain_valid[1]),
    .drain_data       (drain_data[1]),
    .saturation       (engine_saturation[1]),
    .saturation_clear (saturation_clear[2])
  );

  baseline_engine u_engine2 (
    .core_clk         (core_clk),
    .core_reset       (core_reset[4]),
    .engine_index     (2'd2),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .bcast_valid      (bcast_valid[2]),
    .bcast_data       (bcast_data[2]),
    .bcast_tag        (bcast_tag[2]),
    .table_release    (table_release[2]),
    .result_ready     (result_ready[2]),
    .drain_read       (drain_read[2]),
    .drain_valid      (drain_valid[2]),
    .drain_data       (drain_data[2]),
    .saturation       (engine_saturation[2]),
    .saturation_clear (saturation_clear[3])
  );

  baseline_engine u_engine3 (
    .core_clk         (core_clk),
    .core_reset       (core_reset[5]),
    .engine_index     (2'd3),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .bcast_valid      (bcast_valid[3]),
    .bcast_data       (bcast_data[3]),
    .bcast_tag        (bcast_tag[3]),
    .table_release    (table_release[3]),
    .result_ready     (result_ready[3]),
    .drain_read       (drain_read[3]),
    .drain_valid      (drain_valid[3]),
    .drain_data       (drain_data[3]),
    .saturation       (engine_saturation[3]),
    .saturation_clear (saturation_clear[4])
  );

  // ------------------------------------------------------------------
  // Table credits
  // ------------------------------------------------------------------
  table_credit_tracker u_credit (
    .core_clk      (core_clk),
    .core_reset    (core_reset[0]),
    .table_release (table_release),
    .table_credit  (table_credit)
  );

  // ------------------------------------------------------------------
  // Drain
  // ------------------------------------------------------------------
  logic        beat_valid;
  logic [95:0] beat_data;
  logic        beat_last;
  logic        beat_taken;

  drain_unit #(
    .CAPACITY (DRAIN_CAPACITY)
  ) u_drain (
    .core_clk     (core_clk),
    .core_reset   (core_reset[0]),
    .result_ready (result_ready),
    .drain_read   (drain_read),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_taken   (beat_taken)
  );

  drain_fifo #(
    .POINTER_BITS (DRAIN_POINTER_BITS)
  ) u_drain_fifo (
    .core_clk   (core_clk),
    .core_reset (core_reset[0]),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_taken (beat_taken),
    .vis_valid  (vis_valid),
    .vis_ready  (vis_ready),
    .vis_data   (vis_data),
    .vis_last   (vis_last)
  );

  // ------------------------------------------------------------------
  // Ring node and core port
  // ------------------------------------------------------------------
  logic        request;
  logic        request_clear;
  logic        acknowledge;
  logic [15:0] status_sample;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_reset     (core_reset[0]),
    .request        (request),
    .request_clear  (request_clear),
    .acknowledge    (acknowledge),
    .status_sample  (status_sample)
  );

  ring_core_port #(
    .PARTITIONS (5)
  ) u_ring_port (
    .core_clk          (core_clk),
    .core_reset        (core_reset[0]),
    .request           (request),
    .request_clear     (request_clear),
    .acknowledge       (acknowledge),
    .status_sample     (status_sample),
    .engine_saturation (engine_saturation),
    .jones_saturation  (jones_saturation),
    .snapshot_busy     (snapshot_busy),
    .snapshot_count    (snapshot_count),
    .saturation_clear  (saturation_clear)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------
  // The top's own chains are stitched after placement.
  logic unused_scan;

  assign unused_scan    = &{1'b0, scan_in[12:10]};
  assign scan_out[12:10] = 3'd0;

endmodule
