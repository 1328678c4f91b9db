// ------------------------------------------------------------------
// broadcast_station.sv
// Broadcast pipeline register stage
// ------------------------------------------------------------------
//
// VALID_COPIES kept copies of the valid leave the station, one for
// each station that loads on it. The word and tag registers are loaded
// with a valid word only, so synthesis gives them a clock gate whose
// enable is the station's in_valid. A station that feeds the four
// column stations gives each its own copy, so that each column
// station's gate and its registers stay in that column's region
// (specification, clock gating of the top).

module broadcast_station #(
  parameter int VALID_COPIES = 1
) (
  input  logic                    core_clk,
  input  logic                    core_reset,

  input  logic                    in_valid,
  input  logic [95:0]             in_data,
  input  logic [14:0]             in_tag,

  output logic [VALID_COPIES-1:0] out_valid,
  output logic [95:0]             out_data,
  output logic [14:0]             out_tag
);

  // The copies hold identical values, and keep stops synthesis from
  // merging them into one register with four times the load. The same
  // holds for the four column stations.
  for (genvar c = 0; c < VALID_COPIES; c++) begin : gen_valid
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (core_reset)
        out_valid[c] <= 1'b0;
      else
        out_valid[c] <= in_valid;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      out_data <= in_data;
      out_tag  <= in_tag;
    end
  end

endmodule
