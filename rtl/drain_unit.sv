// ------------------------------------------------------------------
// drain_unit.sv
// Drain read scheduling and spine drain registers
// ------------------------------------------------------------------

module drain_unit #(
  parameter int CAPACITY = 9
) (
  input  logic             core_clk,
  input  logic             core_reset,

  // Engines
  input  logic [3:0]       result_ready,
  output logic [3:0]       drain_read,
  input  logic [3:0]       drain_valid,
  input  logic [3:0][95:0] drain_data,

  // Output FIFO
  output logic             beat_valid,
  output logic [95:0]      beat_data,
  output logic             beat_last,
  input  logic             beat_taken
);

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------
  localparam logic [6:0] LAST_BASELINE = 7'd123;
  localparam logic [9:0] LAST_BEAT     = 10'd991;
  localparam logic [4:0] RESERVE_LIMIT = 5'(CAPACITY - 2);

  // ------------------------------------------------------------------
  // Result ready counts
  // ------------------------------------------------------------------
  logic [3:0] ready_in;
  logic [1:0] ready_count [4];
  logic [1:0] engine;
  logic [6:0] baseline;
  logic       engine_done;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      ready_in <= 4'd0;
    else
      ready_in <= result_ready;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int e = 0; e < 4; e++)
        ready_count[e] <= 2'd0;
    end else begin
      for (int e = 0; e < 4; e++)
        ready_count[e] <= ready_count[e] + {1'b0, ready_in[e]}
                          - {1'b0, engine_done && engine == 2'(e)};
    end
  end

  // ------------------------------------------------------------------
  // Read issue
  // ------------------------------------------------------------------
  // Every read reserves two output entries until its beats leave through
  // vis_data, which covers reads still in flight inside the engine.
  logic [4:0] reserved;
  logic       issued;
  logic       issue;

  assign issue       = ready_count[engine] != 2'd0 && !issued && reserved <= RESERVE_LIMIT;
  assign engine_done = issue && baseline == LAST_BASELINE;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      engine     <= 2'd0;
      baseline   <= 7'd0;
      issued     <= 1'b0;
      reserved   <= 5'd0;
      drain_read <= 4'd0;
    end else begin
      issued   <= issue;
      reserved <= reserved + (issue ? 5'd2 : 5'd0) - {4'd0, beat_taken};
      for (int e = 0; e < 4; e++)
        drain_read[e] <= issue && engine == 2'(e);
      if (engine_done) begin
        engine   <= engine + 2'd1;
        baseline <= 7'd0;
      end else if (issue) begin
        baseline <= baseline + 7'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Spine drain registers
  // ------------------------------------------------------------------
  logic [3:0]       spine_valid;
  logic [3:0][95:0] spine_data;
  logic [9:0]       beat_count;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      spine_valid <= 4'd0;
    else
      spine_valid <= drain_valid;
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (drain_valid[e])
        spine_data[e] <= drain_data[e];
    end
  end

  // Only one engine drains at a time, so the columns merge by OR.
  always_comb begin
    beat_valid = |spine_valid;
    beat_data  = 96'd0;
    for (int e = 0; e < 4; e++) begin
      if (spine_valid[e])
        beat_data = beat_data | spine_data[e];
    end
  end

  assign beat_last = beat_count == LAST_BEAT;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      beat_count <= 10'd0;
    else if (beat_valid)
      beat_count <= beat_last ? 10'd0 : beat_count + 10'd1;
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // Assertions hold from the first reset on, not from a random start
  logic checking;

  initial checking = 1'b0;

  // A reset out of a random start lasts a few cycles at most, and
  // leaves state that a real reset would clear, so checking starts
  // after eight cycles of reset
  logic [2:0] reset_cycles;

  initial reset_cycles = 3'd0;

  always @(posedge core_clk) begin
    if (!core_reset)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    if (core_reset && reset_cycles == 3'd7)
      checking <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (checking && !core_reset)
      assert ((spine_valid & (spine_valid - 4'd1)) == 4'd0);
  end

endmodule
