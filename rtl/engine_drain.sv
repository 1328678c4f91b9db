// ------------------------------------------------------------------
// engine_drain.sv
// Result hand-off and drain beats
// ------------------------------------------------------------------

module engine_drain (
  input  logic        clock,
  input  logic        reset,

  input  logic        snapshot_written,
  input  logic        marker_taken,
  input  logic        drain_read,
  output logic        drain_done,

  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [95:0] low_data,
  input  logic [95:0] high_data,

  output logic        result_ready,
  output logic        drain_valid,
  output logic [95:0] drain_data
);

  localparam int LAST_BASELINE = 123;

  // ------------------------------------------------------------------
  // Drain count
  // ------------------------------------------------------------------

  logic       pending;
  logic       zero_mode;
  logic [6:0] count;
  logic       accept;

  assign accept       = drain_read && pending;
  assign drain_done   = accept && count == 7'(LAST_BASELINE);
  assign read_enable  = accept && !zero_mode;
  assign read_address = count;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending      <= 1'b0;
      zero_mode    <= 1'b0;
      count        <= 7'd0;
      result_ready <= 1'b0;
    end else begin
      result_ready <= snapshot_written || marker_taken;

      if (snapshot_written || marker_taken) begin
        pending   <= 1'b1;
        zero_mode <= marker_taken;
      end else if (drain_done) begin
        pending <= 1'b0;
      end

      if (drain_done) begin
        count <= 7'd0;
      end else if (accept) begin
        count <= count + 7'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Beats
  // ------------------------------------------------------------------

  // The zero flag travels with each read because an empty snapshot can follow the last read at once
  logic beat0;
  logic beat1;
  logic beat0_zero;
  logic beat1_zero;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat0       <= 1'b0;
      beat1       <= 1'b0;
      beat0_zero  <= 1'b0;
      beat1_zero  <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      beat0       <= accept;
      beat1       <= beat0;
      beat0_zero  <= zero_mode;
      beat1_zero  <= beat0_zero;
      drain_valid <= beat0 || beat1;
    end
  end

  always_ff @(posedge clock) begin
    if (beat0) begin
      drain_data <= beat0_zero ? 96'd0 : low_data;
    end else if (beat1) begin
      drain_data <= beat1_zero ? 96'd0 : high_data;
    end
  end

endmodule
