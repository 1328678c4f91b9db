// ------------------------------------------------------------------
// broadcast_station.sv
// Broadcast pipeline register stage
// ------------------------------------------------------------------

module broadcast_station (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        in_valid,
  input  logic [95:0] in_data,
  input  logic [14:0] in_tag,

  output logic        out_valid,
  output logic [95:0] out_data,
  output logic [14:0] out_tag
);

  // The four column stations hold identical values, and keep stops synthesis
  // from merging them into one register with four times the load.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (core_reset)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      out_data <= in_data;
      out_tag  <= in_tag;
    end
  end

endmodule
