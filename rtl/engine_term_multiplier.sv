// ------------------------------------------------------------------
// engine_term_multiplier.sv
// Complex multiply-add of JC_p and conj(J_q)
// ------------------------------------------------------------------

module engine_term_multiplier #(
  parameter int COMPLEX_MULTIPLIERS = 4
) (
  input  logic          clock,
  input  logic          reset,

  input  logic          read_valid,
  input  logic          read_kind,
  input  logic [95:0]   read_data,
  input  logic [4:0]    read_exponent,
  input  logic [6:0]    read_baseline,
  input  logic          read_first,
  input  logic          read_end,

  output logic          term_valid,
  output logic [207:0]  term_data,
  output logic [4:0]    term_exponent,
  output logic [6:0]    term_baseline,
  output logic          term_first,
  output logic          term_end
);

  localparam int TERM_INTERVAL = (8 + COMPLEX_MULTIPLIERS - 1) / COMPLEX_MULTIPLIERS;
  localparam int META_WIDTH    = 14;

  // Product index i covers T[r][c] with r = i / 4, c = (i / 2) % 2, k = i % 2
  function automatic int jc_element(input int index);
    return 2 * (index / 4) + index % 2;
  endfunction

  function automatic int j_element(input int index);
    return 2 * ((index / 2) % 2) + index % 2;
  endfunction

  // ------------------------------------------------------------------
  // Operands
  // ------------------------------------------------------------------

  logic                  operand_load;
  logic [95:0]           jc_hold;
  logic [95:0]           operand_jc;
  logic [95:0]           operand_j;
  logic [META_WIDTH-1:0] meta_operand;

  assign operand_load = read_valid && !read_kind;

  always_ff @(posedge clock) begin
    if (read_valid && read_kind) begin
      jc_hold <= read_data;
    end

    if (operand_load) begin
      operand_jc   <= jc_hold;
      operand_j    <= read_data;
      meta_operand <= {read_exponent, read_baseline, read_first, read_end};
    end
  end

  // ------------------------------------------------------------------
  // Phase control
  // ------------------------------------------------------------------

  logic       operand_active;
  logic [1:0] operand_phase;
  logic       select_valid;
  logic [1:0] select_phase;
  logic       partial_valid;
  logic [1:0] partial_phase;
  logic       product_valid;
  logic [1:0] product_phase;
  logic       product_done;

  assign product_done = product_valid && product_phase == 2'(TERM_INTERVAL - 1);

  always_ff @(posedge clock) begin
    if (reset) begin
      operand_active <= 1'b0;
      operand_phase  <= 2'd0;
      select_valid   <= 1'b0;
      select_phase   <= 2'd0;
      partial_valid  <= 1'b0;
      partial_phase  <= 2'd0;
      product_valid  <= 1'b0;
      product_phase  <= 2'd0;
      term_valid     <= 1'b0;
    end else begin
      if (operand_load) begin
        operand_active <= 1'b1;
        operand_phase  <= 2'd0;
      end else if (operand_active && operand_phase != 2'(TERM_INTERVAL - 1)) begin
        operand_phase <= operand_phase + 2'd1;
      end else begin
        operand_active <= 1'b0;
      end

      select_valid  <= operand_active;
      select_phase  <= operand_phase;
      partial_valid <= select_valid;
      partial_phase <= select_phase;
      product_valid <= partial_valid;
      product_phase <= partial_phase;
      term_valid    <= product_done;
    end
  end

  // ------------------------------------------------------------------
  // Multiplier slots
  // ------------------------------------------------------------------

  logic [COMPLEX_MULTIPLIERS-1:0][24:0] slot_real;
  logic [COMPLEX_MULTIPLIERS-1:0][24:0] slot_imaginary;

  for (genvar m = 0; m < COMPLEX_MULTIPLIERS; m++) begin : g_slot
    logic signed [11:0] select_a_real;
    logic signed [11:0] select_a_imaginary;
    logic signed [11:0] select_b_real;
    logic signed [11:0] select_b_imaginary;
    logic signed [11:0] a_real;
    logic signed [11:0] a_imaginary;
    logic signed [11:0] b_real;
    logic signed [11:0] b_imaginary;

    // Operand select by phase
    always_comb begin
      select_a_real      = '0;
      select_a_imaginary = '0;
      select_b_real      = '0;
      select_b_imaginary = '0;
      for (int ph = 0; ph < TERM_INTERVAL; ph++) begin
        if (operand_phase == 2'(ph) && ph * COMPLEX_MULTIPLIERS + m < 8) begin
          select_a_real      = operand_jc[24 * jc_element(ph * COMPLEX_MULTIPLIERS + m)      +: 12];
          select_a_imaginary = operand_jc[24 * jc_element(ph * COMPLEX_MULTIPLIERS + m) + 12 +: 12];
          select_b_real      = operand_j[24 * j_element(ph * COMPLEX_MULTIPLIERS + m)       +: 12];
          select_b_imaginary = operand_j[24 * j_element(ph * COMPLEX_MULTIPLIERS + m) + 12  +: 12];
        end
      end
    end

    // The select has its own stage, so the phase fan-out stays out of the multiply
    always_ff @(posedge clock) begin
      if (operand_active) begin
        a_real      <= select_a_real;
        a_imaginary <= select_a_imaginary;
        b_real      <= select_b_real;
        b_imaginary <= select_b_imaginary;
      end
    end

    // Stage 1: 12x6 partial products, b split into signed high and unsigned low halves
    logic signed [17:0] rr_high;
    logic signed [17:0] rr_low;
    logic signed [17:0] ii_high;
    logic signed [17:0] ii_low;
    logic signed [17:0] ir_high;
    logic signed [17:0] ir_low;
    logic signed [17:0] ri_high;
    logic signed [17:0] ri_low;

    always_ff @(posedge clock) begin
      if (select_valid) begin
        rr_high <= 18'(a_real)      * 18'($signed(b_real[11:6]));
        rr_low  <= 18'(a_real)      * 18'($signed({1'b0, b_real[5:0]}));
        ii_high <= 18'(a_imaginary) * 18'($signed(b_imaginary[11:6]));
        ii_low  <= 18'(a_imaginary) * 18'($signed({1'b0, b_imaginary[5:0]}));
        ir_high <= 18'(a_imaginary) * 18'($signed(b_real[11:6]));
        ir_low  <= 18'(a_imaginary) * 18'($signed({1'b0, b_real[5:0]}));
        ri_high <= 18'(a_real)      * 18'($signed(b_imaginary[11:6]));
        ri_low  <= 18'(a_real)      * 18'($signed({1'b0, b_imaginary[5:0]}));
      end
    end

    // Stage 2: a * conj(b)
    assign slot_real[m]      = (25'(rr_high) <<< 6) + 25'(rr_low) + (25'(ii_high) <<< 6) + 25'(ii_low);
    assign slot_imaginary[m] = (25'(ir_high) <<< 6) + 25'(ir_low) - (25'(ri_high) <<< 6) - 25'(ri_low);
  end

  // ------------------------------------------------------------------
  // Product array
  // ------------------------------------------------------------------

  logic [7:0][24:0] product_real;
  logic [7:0][24:0] product_imaginary;

  for (genvar i = 0; i < 8; i++) begin : g_product
    always_ff @(posedge clock) begin
      if (partial_valid && partial_phase == 2'(i / COMPLEX_MULTIPLIERS)) begin
        product_real[i]      <= slot_real[i % COMPLEX_MULTIPLIERS];
        product_imaginary[i] <= slot_imaginary[i % COMPLEX_MULTIPLIERS];
      end
    end
  end

  // ------------------------------------------------------------------
  // Term sum over k
  // ------------------------------------------------------------------

  for (genvar e = 0; e < 4; e++) begin : g_term
    always_ff @(posedge clock) begin
      if (product_done) begin
        term_data[52 * e      +: 26] <= 26'($signed(product_real[2 * e]))
                                        + 26'($signed(product_real[2 * e + 1]));
        term_data[52 * e + 26 +: 26] <= 26'($signed(product_imaginary[2 * e]))
                                        + 26'($signed(product_imaginary[2 * e + 1]));
      end
    end
  end

  // ------------------------------------------------------------------
  // Term fields
  // ------------------------------------------------------------------

  // Three hops keep each term's fields alive while the next term loads its operands
  logic [META_WIDTH-1:0] meta_select;
  logic [META_WIDTH-1:0] meta_partial;
  logic [META_WIDTH-1:0] meta_product;

  always_ff @(posedge clock) begin
    if (operand_active && operand_phase == 2'd0) begin
      meta_select <= meta_operand;
    end

    if (select_valid && select_phase == 2'd0) begin
      meta_partial <= meta_select;
    end

    if (partial_valid && partial_phase == 2'd0) begin
      meta_product <= meta_partial;
    end

    if (product_done) begin
      {term_exponent, term_baseline, term_first, term_end} <= meta_product;
    end
  end

endmodule
