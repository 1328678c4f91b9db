// ------------------------------------------------------------------
// engine_term_scaler.sv
// Exponent shift with rounding of term values
// ------------------------------------------------------------------

module engine_term_scaler (
  input  logic          clock,
  input  logic          reset,

  input  logic          term_valid,
  input  logic [207:0]  term_data,
  input  logic [4:0]    term_exponent,
  input  logic [6:0]    term_baseline,
  input  logic          term_first,
  input  logic          term_end,

  output logic          scaled_valid,
  output logic [207:0]  scaled_data,
  output logic [6:0]    scaled_baseline,
  output logic          scaled_first,
  output logic          scaled_end
);

  // ------------------------------------------------------------------
  // Rounding add
  // ------------------------------------------------------------------

  logic        rounded_valid;
  logic [7:0][26:0] rounded;
  logic [4:0]  rounded_exponent;
  logic [6:0]  rounded_baseline;
  logic        rounded_first;
  logic        rounded_end;
  logic [26:0] half;

  assign half = (term_exponent == 5'd0) ? 27'd0 : 27'd1 << (term_exponent - 5'd1);

  for (genvar j = 0; j < 8; j++) begin : g_round
    always_ff @(posedge clock) begin
      if (term_valid) begin
        rounded[j] <= {term_data[26 * j + 25], term_data[26 * j +: 26]} + half;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (term_valid) begin
      rounded_exponent <= term_exponent;
      rounded_baseline <= term_baseline;
      rounded_first    <= term_first;
      rounded_end      <= term_end;
    end
  end

  // ------------------------------------------------------------------
  // Arithmetic shift
  // ------------------------------------------------------------------

  // Exponents of 26 and above round every 26-bit term to zero
  logic exponent_large;

  assign exponent_large = rounded_exponent >= 5'd26;

  for (genvar j = 0; j < 8; j++) begin : g_shift
    logic [26:0] shifted;

    assign shifted = $signed(rounded[j]) >>> rounded_exponent;

    always_ff @(posedge clock) begin
      if (rounded_valid) begin
        scaled_data[26 * j +: 26] <= exponent_large ? 26'd0 : shifted[25:0];
      end
    end

    // verilator lint_off UNUSED
    // Bit 26 only repeats the sign of bit 25
    logic shifted_sign;
    assign shifted_sign = shifted[26];
    // verilator lint_on UNUSED
  end

  always_ff @(posedge clock) begin
    if (rounded_valid) begin
      scaled_baseline <= rounded_baseline;
      scaled_first    <= rounded_first;
      scaled_end      <= rounded_end;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      rounded_valid <= 1'b0;
      scaled_valid  <= 1'b0;
    end else begin
      rounded_valid <= term_valid;
      scaled_valid  <= rounded_valid;
    end
  end

endmodule
