// ------------------------------------------------------------------
// engine_baseline_sequencer.sv
// Station table read order per baseline
// ------------------------------------------------------------------

module engine_baseline_sequencer #(
  parameter int TERM_INTERVAL = 2
) (
  input  logic       clock,
  input  logic       reset,
  input  logic [1:0] engine_index,

  input  logic [1:0] buffer_complete,
  input  logic [1:0] buffer_first,
  input  logic [1:0] buffer_last,
  input  logic [1:0] buffer_empty,
  input  logic       drain_done,

  output logic       read_enable,
  output logic [6:0] read_address,
  output logic       read_kind,
  output logic [6:0] read_baseline,
  output logic       read_first,
  output logic       read_end,

  output logic       release_valid,
  output logic       release_buffer,
  output logic       marker_taken,
  output logic       table_release
);

  localparam int LAST_BASELINE = 123;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  logic       active;
  logic [1:0] phase;
  logic [6:0] baseline;
  logic [4:0] station_p;
  logic [4:0] station_q;
  logic       read_buffer;
  logic       source_first;
  logic       source_last;
  logic       awaiting_drain;

  // First pair of each engine's baseline range
  logic [4:0] start_p;
  logic [4:0] start_q;

  always_comb begin
    case (engine_index)
      2'd0:    begin start_p = 5'd0;  start_q = 5'd1;  end
      2'd1:    begin start_p = 5'd4;  start_q = 5'd11; end
      2'd2:    begin start_p = 5'd9;  start_q = 5'd15; end
      default: begin start_p = 5'd15; start_q = 5'd28; end
    endcase
  end

  // ------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------

  logic last_term;
  logic phase_end;
  logic last_read;

  assign last_term = baseline == 7'(LAST_BASELINE);
  assign phase_end = phase == 2'(TERM_INTERVAL - 1);
  assign last_read = active && phase == 2'd1 && last_term;

  assign read_enable   = active && (phase == 2'd0 || phase == 2'd1);
  assign read_kind     = phase == 2'd0;
  assign read_address  = {read_buffer, read_kind, read_kind ? station_p : station_q};
  assign read_baseline = baseline;
  assign read_first    = source_first;
  assign read_end      = source_last && last_term;

  // ------------------------------------------------------------------
  // Buffer hand-over
  // ------------------------------------------------------------------

  logic finishing;
  logic candidate;
  logic candidate_ready;
  logic awaiting_now;
  logic start_source;
  logic take_marker;

  assign finishing       = active && phase_end && last_term;
  assign candidate       = finishing ? ~read_buffer : read_buffer;
  assign candidate_ready = (!active || finishing) && buffer_complete[candidate];
  assign awaiting_now    = (awaiting_drain && !drain_done) || (last_read && source_last);

  // A snapshot's first source and the empty marker both wait for the previous drain
  assign start_source = candidate_ready && !buffer_empty[candidate]
                        && !(buffer_first[candidate] && awaiting_now);
  assign take_marker  = candidate_ready && !active && buffer_empty[candidate] && !awaiting_now;

  assign release_valid  = last_read || take_marker;
  assign release_buffer = read_buffer;
  assign marker_taken   = take_marker;

  always_ff @(posedge clock) begin
    if (reset) begin
      active         <= 1'b0;
      phase          <= 2'd0;
      baseline       <= 7'd0;
      station_p      <= 5'd0;
      station_q      <= 5'd0;
      read_buffer    <= 1'b0;
      source_first   <= 1'b0;
      source_last    <= 1'b0;
      awaiting_drain <= 1'b0;
      table_release  <= 1'b0;
    end else begin
      awaiting_drain <= awaiting_now || take_marker;
      table_release  <= release_valid;

      if (start_source) begin
        active       <= 1'b1;
        phase        <= 2'd0;
        baseline     <= 7'd0;
        station_p    <= start_p;
        station_q    <= start_q;
        read_buffer  <= candidate;
        source_first <= buffer_first[candidate];
        source_last  <= buffer_last[candidate];
      end else if (take_marker) begin
        read_buffer <= ~read_buffer;
      end else if (finishing) begin
        active      <= 1'b0;
        read_buffer <= candidate;
      end else if (active) begin
        if (phase_end) begin
          phase    <= 2'd0;
          baseline <= baseline + 7'd1;
          if (station_q == 5'd31) begin
            station_p <= station_p + 5'd1;
            station_q <= station_p + 5'd2;
          end else begin
            station_q <= station_q + 5'd1;
          end
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

endmodule
