// ------------------------------------------------------------------
// jones_beam_interpolator.sv
// Bilinear beam interpolation for both station classes
// ------------------------------------------------------------------

module jones_beam_interpolator (
  input  logic        clk,
  input  logic        reset,

  input  logic        direction_load,
  input  logic [7:0]  direction_u,
  input  logic [7:0]  direction_v,

  input  logic        point_read,
  input  logic [1:0]  point_index,
  output logic [7:0]  beam_address,
  input  logic [95:0] beam0_word,
  input  logic [95:0] beam1_word,

  output logic        response_valid,
  output logic [95:0] response0,
  output logic [95:0] response1,
  output logic        response_saturated
);

  localparam int PARTS      = 16;
  localparam int GROUPS     = 4;
  localparam int LANES      = PARTS / GROUPS;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // ------------------------------------------------------------------
  // Grid cell and fraction
  // ------------------------------------------------------------------

  function automatic logic [8:0] split_direction(input logic [7:0] direction);
    logic [7:0] clamped;
    logic [3:0] grid_cell;
    clamped   = (direction > 8'd240) ? 8'd240 : direction;
    grid_cell = (clamped[7:4] > 4'd14) ? 4'd14 : clamped[7:4];
    return {grid_cell, 5'(clamped - {grid_cell, 4'b0000})};
  endfunction

  logic [3:0] cell_u;
  logic [3:0] cell_v;
  logic [4:0] fraction_u;
  logic [4:0] fraction_v;

  always_ff @(posedge clk) begin
    if (direction_load) begin
      {cell_u, fraction_u} <= split_direction(direction_u);
      {cell_v, fraction_v} <= split_direction(direction_v);
    end
  end

  // Point k is (i + k[0], j + k[1]), at address 16*j + i
  assign beam_address = {cell_v + 4'(point_index[1]), cell_u + 4'(point_index[0])};

  // ------------------------------------------------------------------
  // Point weights
  // ------------------------------------------------------------------

  logic       point_valid;
  logic [1:0] point_pending;
  logic [4:0] weight_u;
  logic [4:0] weight_v;
  logic [8:0] weight;

  always_ff @(posedge clk) begin
    if (reset) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= point_read;
    end
  end

  always_ff @(posedge clk) begin
    if (point_read) begin
      point_pending <= point_index;
    end
  end

  assign weight_u = point_pending[0] ? fraction_u : 5'd16 - fraction_u;
  assign weight_v = point_pending[1] ? fraction_v : 5'd16 - fraction_v;
  assign weight   = 9'(weight_u * weight_v);

  // ------------------------------------------------------------------
  // Beam data register
  // ------------------------------------------------------------------

  logic [191:0] point_data;
  logic [8:0]   point_weight;
  logic         point_first;
  logic         point_last;
  logic         group_busy;

  // The word rotates down one group per cycle to keep a mux off the
  // multiplier inputs.
  always_ff @(posedge clk) begin
    if (point_valid) begin
      point_data <= {beam1_word, beam0_word};
    end else if (group_busy) begin
      point_data <= {point_data[12*LANES-1:0], point_data[191:12*LANES]};
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      point_weight <= weight;
      point_first  <= (point_pending == 2'd0);
      point_last   <= (point_pending == 2'd3);
    end
  end

  // ------------------------------------------------------------------
  // Part groups
  // ------------------------------------------------------------------

  // Each point word is worked through in GROUPS cycles, LANES parts at a
  // time, so point reads must be at least GROUPS cycles apart.
  logic [GROUP_BITS-1:0] group;
  logic [12*LANES-1:0]   lane_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_busy <= 1'b0;
      group      <= '0;
    end else if (point_valid) begin
      group_busy <= 1'b1;
      group      <= '0;
    end else if (group_busy) begin
      group <= group + 1'b1;
      if (group == GROUP_BITS'(GROUPS - 1)) begin
        group_busy <= 1'b0;
      end
    end
  end

  assign lane_data = point_data[12*LANES-1:0];

  // ------------------------------------------------------------------
  // Weighted products
  // ------------------------------------------------------------------

  logic [1:0]         product_valid;
  logic [1:0]         product_first;
  logic [1:0]         product_last;
  logic signed [21:0] product [LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= '0;
    end else begin
      product_valid <= {product_valid[0], group_busy};
    end
  end

  always_ff @(posedge clk) begin
    if (group_busy) begin
      product_first[0] <= point_first;
      product_last[0]  <= point_last & (group == GROUP_BITS'(GROUPS - 1));
    end
    if (product_valid[0]) begin
      product_first[1] <= product_first[0];
      product_last[1]  <= product_last[0];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    jones_multiplier #(.A_WIDTH(12), .B_WIDTH(10)) u_multiplier (
      .clk     (clk),
      .enable  ({product_valid[0], group_busy}),
      .a       (lane_data[12*l +: 12]),
      .b       ({1'b0, point_weight}),
      .product (product[l])
    );
  end

  // ------------------------------------------------------------------
  // Accumulation
  // ------------------------------------------------------------------

  // The accumulator groups rotate by one per product so that the group
  // being worked on is always at the head.
  logic               accumulate_valid;
  logic               accumulate_last;
  logic signed [21:0] accumulator [GROUPS][LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= product_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid[1]) begin
      accumulate_last <= product_last[1];
      for (int l = 0; l < LANES; l++) begin
        for (int g = 0; g < GROUPS - 1; g++) begin
          accumulator[g][l] <= accumulator[g+1][l];
        end
        accumulator[GROUPS-1][l] <= product_first[1] ? product[l] : accumulator[0][l] + product[l];
      end
    end
  end

  // ------------------------------------------------------------------
  // Round and saturate
  // ------------------------------------------------------------------

  function automatic logic [12:0] round_saturate(input logic signed [21:0] sum);
    logic signed [21:0] rounded;
    logic signed [13:0] shifted;
    rounded = sum + 22'sd128;
    shifted = 14'(rounded >>> 8);
    if (shifted > 14'sd2047) begin
      return {1'b1, 12'h7ff};
    end else if (shifted < -14'sd2048) begin
      return {1'b1, 12'h800};
    end
    return {1'b0, shifted[11:0]};
  endfunction

  logic [12:0]      element [PARTS];
  logic [PARTS-1:0] element_saturated;
  logic [191:0]     element_value;

  for (genvar n = 0; n < PARTS; n++) begin : g_element
    assign element[n]                = round_saturate(accumulator[n / LANES][n % LANES]);
    assign element_saturated[n]      = element[n][12];
    assign element_value[12*n +: 12] = element[n][11:0];
  end

  logic finish;

  assign finish = accumulate_valid & accumulate_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid     <= 1'b0;
      response_saturated <= 1'b0;
    end else begin
      response_valid     <= finish;
      response_saturated <= finish & (|element_saturated);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      {response1, response0} <= element_value;
    end
  end

endmodule
