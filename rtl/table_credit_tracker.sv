// ------------------------------------------------------------------
// table_credit_tracker.sv
// Station-table buffer credits for the Jones unit
// ------------------------------------------------------------------

module table_credit_tracker (
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic [3:0] table_release,
  output logic       table_credit
);

  logic [3:0] release_in;
  logic [1:0] released [4];
  logic       all_released;

  // Engine input registers
  always_ff @(posedge core_clk) begin
    if (core_reset)
      release_in <= 4'd0;
    else
      release_in <= table_release;
  end

  // Release counts per engine
  always_comb begin
    all_released = 1'b1;
    for (int e = 0; e < 4; e++)
      all_released = all_released && released[e] != 2'd0;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int e = 0; e < 4; e++)
        released[e] <= 2'd0;
      table_credit <= 1'b0;
    end else begin
      for (int e = 0; e < 4; e++)
        released[e] <= released[e] + {1'b0, release_in[e]} - {1'b0, all_released};
      table_credit <= all_released;
    end
  end

endmodule
