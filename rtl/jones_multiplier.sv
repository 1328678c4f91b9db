// ------------------------------------------------------------------
// jones_multiplier.sv
// Two-stage signed multiplier
// ------------------------------------------------------------------

module jones_multiplier #(
  parameter int A_WIDTH     = 12,
  parameter int B_WIDTH     = 12,
  parameter int SLICE_WIDTH = 4
) (
  input  logic                              clk,
  input  logic [1:0]                        enable,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICES        = (B_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;
  localparam int TOP_WIDTH     = B_WIDTH - (SLICES - 1) * SLICE_WIDTH;
  localparam int PART_WIDTH    = A_WIDTH + SLICE_WIDTH + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  // Partial products, one per slice of b
  // Lower slices of b are unsigned, only the top slice carries the sign.
  logic signed [PART_WIDTH-1:0] part [SLICES];

  always_ff @(posedge clk) begin
    if (enable[0]) begin
      for (int s = 0; s < SLICES - 1; s++) begin
        part[s] <= PART_WIDTH'(a) * PART_WIDTH'($signed({1'b0, b[s*SLICE_WIDTH +: SLICE_WIDTH]}));
      end
      part[SLICES-1] <= PART_WIDTH'(a) * PART_WIDTH'($signed(b[B_WIDTH-1 -: TOP_WIDTH]));
    end
  end

  // Sum of shifted partial products
  logic signed [PRODUCT_WIDTH-1:0] sum;

  always_comb begin
    sum = '0;
    for (int s = 0; s < SLICES; s++) begin
      sum = sum + (PRODUCT_WIDTH'(part[s]) <<< (s * SLICE_WIDTH));
    end
  end

  always_ff @(posedge clk) begin
    if (enable[1]) begin
      product <= sum;
    end
  end

endmodule
