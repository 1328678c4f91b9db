// ------------------------------------------------------------------
// reset_synchronizer.sv
// Reset pin synchronizer with distribution registers
// ------------------------------------------------------------------

module reset_synchronizer #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] reset
);

  logic rst_n_sync;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // One register per destination, each placed next to the logic it resets.
  // The keep attribute stops synthesis from merging the identical copies.
  for (genvar c = 0; c < COPIES; c++) begin : gen_copy
    (* keep *)
    always_ff @(posedge clk) begin
      reset[c] <= ~rst_n_sync;
    end
  end

endmodule
