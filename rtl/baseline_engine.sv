// ------------------------------------------------------------------
// baseline_engine.sv
// Baseline engine partition
// ------------------------------------------------------------------

module baseline_engine #(
  parameter int COMPLEX_MULTIPLIERS = 3
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [1:0]  engine_index,

  // verilator lint_off UNUSED
  // Scan ports are connected when the chains are stitched after placement
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSED
  output logic [1:0]  scan_out,

  input  logic        bcast_valid,
  input  logic [95:0] bcast_data,
  input  logic [14:0] bcast_tag,
  output logic        table_release,

  output logic        result_ready,
  input  logic        drain_read,
  output logic        drain_valid,
  output logic [95:0] drain_data,

  output logic        saturation,
  input  logic        saturation_clear
);

  localparam int TERM_INTERVAL = (8 + COMPLEX_MULTIPLIERS - 1) / COMPLEX_MULTIPLIERS;

  assign scan_out = 2'b00;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  logic        reset;
  logic [1:0]  engine_index_q;
  logic        bcast_valid_q;
  logic [95:0] bcast_data_q;
  logic [14:0] bcast_tag_q;
  logic        drain_read_q;
  logic        saturation_clear_q;

  always_ff @(posedge core_clk) begin
    reset          <= core_reset;
    engine_index_q <= engine_index;

    if (bcast_valid) begin
      bcast_data_q <= bcast_data;
      bcast_tag_q  <= bcast_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      bcast_valid_q      <= 1'b0;
      drain_read_q       <= 1'b0;
      saturation_clear_q <= 1'b0;
    end else begin
      bcast_valid_q      <= bcast_valid;
      drain_read_q       <= drain_read;
      saturation_clear_q <= saturation_clear;
    end
  end

  // ------------------------------------------------------------------
  // Station table
  // ------------------------------------------------------------------

  logic [1:0]  buffer_complete;
  logic [1:0]  buffer_first;
  logic [1:0]  buffer_last;
  logic [1:0]  buffer_empty;
  logic        release_valid;
  logic        release_buffer;

  logic        read_enable;
  logic [6:0]  read_address;
  logic        read_kind;
  logic [6:0]  read_baseline;
  logic        read_first;
  logic        read_end;

  logic        table_valid;
  logic [95:0] table_data;
  logic [14:0] table_tag;
  logic        table_kind;
  logic [6:0]  table_baseline;
  logic        table_first;
  logic        table_end;

  engine_station_table #(
    .SIDEBAND_WIDTH (10)
  ) u_station_table (
    .clock           (core_clk),
    .reset           (reset),
    .write_valid     (bcast_valid_q),
    .write_data      (bcast_data_q),
    .write_tag       (bcast_tag_q),
    .buffer_complete (buffer_complete),
    .buffer_first    (buffer_first),
    .buffer_last     (buffer_last),
    .buffer_empty    (buffer_empty),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_sideband   ({read_kind, read_baseline, read_first, read_end}),
    .read_valid_q    (table_valid),
    .read_data_q     (table_data),
    .read_tag_q      (table_tag),
    .read_sideband_q ({table_kind, table_baseline, table_first, table_end})
  );

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  logic        drain_done;
  logic        marker_taken;

  engine_baseline_sequencer #(
    .TERM_INTERVAL (TERM_INTERVAL)
  ) u_sequencer (
    .clock           (core_clk),
    .reset           (reset),
    .engine_index    (engine_index_q),
    .buffer_complete (buffer_complete),
    .buffer_first    (buffer_first),
    .buffer_last     (buffer_last),
    .buffer_empty    (buffer_empty),
    .drain_done      (drain_done),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_kind       (read_kind),
    .read_baseline   (read_baseline),
    .read_first      (read_first),
    .read_end        (read_end),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .marker_taken    (marker_taken),
    .table_release   (table_release)
  );

  // ------------------------------------------------------------------
  // Term datapath
  // ------------------------------------------------------------------

  logic         term_valid;
  logic [207:0] term_data;
  logic [4:0]   term_exponent;
  logic [6:0]   term_baseline;
  logic         term_first;
  logic         term_end;

  engine_term_multiplier #(
    .COMPLEX_MULTIPLIERS (COMPLEX_MULTIPLIERS)
  ) u_term_multiplier (
    .clock         (core_clk),
    .reset         (reset),
    .read_valid    (table_valid),
    .read_kind     (table_kind),
    .read_data     (table_data),
    .read_exponent (table_tag[10:6]),
    .read_baseline (table_baseline),
    .read_first    (table_first),
    .read_end      (table_end),
    .term_valid    (term_valid),
    .term_data     (term_data),
    .term_exponent (term_exponent),
    .term_baseline (term_baseline),
    .term_first    (term_first),
    .term_end      (term_end)
  );

  // verilator lint_off UNUSED
  // Only the exponent of the stored tag is needed on the read side
  logic [9:0] table_tag_spare;
  assign table_tag_spare = {table_tag[14:11], table_tag[5:0]};
  // verilator lint_on UNUSED

  logic         scaled_valid;
  logic [207:0] scaled_data;
  logic [6:0]   scaled_baseline;
  logic         scaled_first;
  logic         scaled_end;

  engine_term_scaler u_term_scaler (
    .clock           (core_clk),
    .reset           (reset),
    .term_valid      (term_valid),
    .term_data       (term_data),
    .term_exponent   (term_exponent),
    .term_baseline   (term_baseline),
    .term_first      (term_first),
    .term_end        (term_end),
    .scaled_valid    (scaled_valid),
    .scaled_data     (scaled_data),
    .scaled_baseline (scaled_baseline),
    .scaled_first    (scaled_first),
    .scaled_end      (scaled_end)
  );

  // ------------------------------------------------------------------
  // Accumulator and drain
  // ------------------------------------------------------------------

  logic        drain_read_enable;
  logic [6:0]  drain_read_address;
  logic [95:0] drain_low_data;
  logic [95:0] drain_high_data;
  logic        snapshot_written;

  engine_accumulator u_accumulator (
    .clock              (core_clk),
    .reset              (reset),
    .term_valid         (term_valid),
    .term_baseline      (term_baseline),
    .term_first         (term_first),
    .scaled_valid       (scaled_valid),
    .scaled_data        (scaled_data),
    .scaled_baseline    (scaled_baseline),
    .scaled_first       (scaled_first),
    .scaled_end         (scaled_end),
    .drain_read_enable  (drain_read_enable),
    .drain_read_address (drain_read_address),
    .drain_low_data     (drain_low_data),
    .drain_high_data    (drain_high_data),
    .snapshot_written   (snapshot_written),
    .saturation         (saturation),
    .saturation_clear   (saturation_clear_q)
  );

  engine_drain u_drain (
    .clock            (core_clk),
    .reset            (reset),
    .snapshot_written (snapshot_written),
    .marker_taken     (marker_taken),
    .drain_read       (drain_read_q),
    .drain_done       (drain_done),
    .read_enable      (drain_read_enable),
    .read_address     (drain_read_address),
    .low_data         (drain_low_data),
    .high_data        (drain_high_data),
    .result_ready     (result_ready),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data)
  );

endmodule
