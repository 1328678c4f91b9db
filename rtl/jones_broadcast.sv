// ------------------------------------------------------------------
// jones_broadcast.sv
// Jones word hold and broadcast output register
// ------------------------------------------------------------------

module jones_broadcast #(
  parameter int TAG_WIDTH = 14
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 result_valid,
  input  logic [TAG_WIDTH-1:0] result_tag,
  input  logic [47:0]          result_row,
  input  logic                 marker_valid,

  output logic [191:0]         jones_hold,

  output logic                 bcast_valid,
  output logic [95:0]          bcast_data,
  output logic [14:0]          bcast_tag,
  output logic                 snapshot_done
);

  // ------------------------------------------------------------------
  // Result tag fields
  // ------------------------------------------------------------------

  logic [4:0] station;
  logic       row;
  logic       kind;
  logic [4:0] exponent;
  logic       first_source;
  logic       last_source;

  assign station      = result_tag[4:0];
  assign row          = result_tag[5];
  assign kind         = result_tag[6];
  assign exponent     = result_tag[11:7];
  assign first_source = result_tag[12];
  assign last_source  = result_tag[13];

  // ------------------------------------------------------------------
  // J hold and JC first row
  // ------------------------------------------------------------------

  // J_p leaves slot p mod 2 one cycle ahead of JC_p, and J_p+2 overwrites
  // the slot one cycle after JC_p, so two slots are enough.
  logic [47:0] jc_first_row;

  always_ff @(posedge clk) begin
    if (result_valid & ~kind) begin
      case ({station[0], row})
        2'd0:    jones_hold[47:0]    <= result_row;
        2'd1:    jones_hold[95:48]   <= result_row;
        2'd2:    jones_hold[143:96]  <= result_row;
        default: jones_hold[191:144] <= result_row;
      endcase
    end
    if (result_valid & kind & ~row) begin
      jc_first_row <= result_row;
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  logic        send_jones;
  logic        send_corrected;
  logic        last_word;

  assign send_jones     = result_valid & kind & ~row;
  assign send_corrected = result_valid & kind & row;
  assign last_word      = (station == 5'd31);

  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_valid   <= 1'b0;
      snapshot_done <= 1'b0;
    end else begin
      bcast_valid   <= send_jones | send_corrected | marker_valid;
      snapshot_done <= bcast_valid & bcast_tag[11] & bcast_tag[13];
    end
  end

  always_ff @(posedge clk) begin
    if (send_jones) begin
      bcast_data <= station[0] ? jones_hold[191:96] : jones_hold[95:0];
      bcast_tag  <= {1'b0, last_source, first_source, 1'b0, exponent, 1'b0, station};
    end else if (send_corrected) begin
      bcast_data <= {result_row, jc_first_row};
      bcast_tag  <= {1'b0, last_source, first_source, last_word, exponent, 1'b1, station};
    end else if (marker_valid) begin
      bcast_data <= '0;
      bcast_tag  <= 15'h7800;
    end
  end

endmodule
