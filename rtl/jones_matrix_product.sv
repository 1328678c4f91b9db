// ------------------------------------------------------------------
// jones_matrix_product.sv
// One row of a 2x2 complex matrix product
// ------------------------------------------------------------------

module jones_matrix_product #(
  parameter int TAG_WIDTH = 14
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 issue_valid,
  input  logic [TAG_WIDTH-1:0] issue_tag,
  input  logic [47:0]          a_row,
  input  logic [95:0]          b_matrix,

  output logic                 result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [47:0]          result_row,
  output logic                 result_saturated
);

  // Multiplier m forms a[k] * b[k][c] with k = m[0], c = m[1]
  localparam int COMPLEX_MULTIPLIERS = 4;
  localparam int STAGES              = 5;

  // ------------------------------------------------------------------
  // Valid and tag pipeline
  // ------------------------------------------------------------------

  logic [STAGES-1:0]    stage_valid;
  logic [TAG_WIDTH-1:0] stage_tag [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage_tag[0] <= issue_tag;
    end
    for (int s = 1; s < STAGES; s++) begin
      if (stage_valid[s-1]) begin
        stage_tag[s] <= stage_tag[s-1];
      end
    end
  end

  // ------------------------------------------------------------------
  // Operand register
  // ------------------------------------------------------------------

  logic [47:0] a_operand;
  logic [95:0] b_operand;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      a_operand <= a_row;
      b_operand <= b_matrix;
    end
  end

  // ------------------------------------------------------------------
  // Complex multipliers
  // ------------------------------------------------------------------

  logic signed [24:0] product_real      [COMPLEX_MULTIPLIERS];
  logic signed [24:0] product_imaginary [COMPLEX_MULTIPLIERS];

  for (genvar m = 0; m < COMPLEX_MULTIPLIERS; m++) begin : g_multiplier
    localparam int K = m % 2;
    localparam int C = m / 2;

    jones_complex_multiplier u_multiplier (
      .clk            (clk),
      .enable         (stage_valid[2:0]),
      .a              (a_operand[24*K +: 24]),
      .b              (b_operand[24*(2*K+C) +: 24]),
      .real_part      (product_real[m]),
      .imaginary_part (product_imaginary[m])
    );
  end

  // ------------------------------------------------------------------
  // Element sums
  // ------------------------------------------------------------------

  logic signed [25:0] sum_real      [2];
  logic signed [25:0] sum_imaginary [2];

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      for (int c = 0; c < 2; c++) begin
        sum_real[c]      <= 26'(product_real[2*c]) + 26'(product_real[2*c+1]);
        sum_imaginary[c] <= 26'(product_imaginary[2*c]) + 26'(product_imaginary[2*c+1]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Round and saturate
  // ------------------------------------------------------------------

  function automatic logic [12:0] round_saturate(input logic signed [25:0] sum);
    logic signed [25:0] rounded;
    logic signed [14:0] shifted;
    rounded = sum + 26'sd1024;
    shifted = 15'(rounded >>> 11);
    if (shifted > 15'sd2047) begin
      return {1'b1, 12'h7ff};
    end else if (shifted < -15'sd2048) begin
      return {1'b1, 12'h800};
    end
    return {1'b0, shifted[11:0]};
  endfunction

  logic [12:0] element [4];

  assign element[0] = round_saturate(sum_real[0]);
  assign element[1] = round_saturate(sum_imaginary[0]);
  assign element[2] = round_saturate(sum_real[1]);
  assign element[3] = round_saturate(sum_imaginary[1]);

  assign result_valid     = stage_valid[4];
  assign result_tag       = stage_tag[4];
  assign result_row       = {element[3][11:0], element[2][11:0], element[1][11:0], element[0][11:0]};
  assign result_saturated = element[0][12] | element[1][12] | element[2][12] | element[3][12];

endmodule
