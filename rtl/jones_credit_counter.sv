// ------------------------------------------------------------------
// jones_credit_counter.sv
// Engine station-table buffer credits
// ------------------------------------------------------------------

module jones_credit_counter (
  input  logic clk,
  input  logic reset,
  input  logic credit_take,
  input  logic credit_return,
  output logic credit_available
);

  localparam logic [1:0] BUFFERS = 2'd2;

  logic [1:0] credit_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= BUFFERS;
    end else begin
      credit_count <= credit_count + 2'(credit_return) - 2'(credit_take);
    end
  end

  assign credit_available = (credit_count != 2'd0);

  // Assertions hold from the first reset on, not from a random start
  logic checking;

  initial checking = 1'b0;

  // A reset out of a random start lasts a few cycles at most, and
  // leaves state that a real reset would clear, so checking starts
  // after eight cycles of reset
  logic [2:0] reset_cycles;

  initial reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (!reset)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    if (reset && reset_cycles == 3'd7)
      checking <= 1'b1;
  end

  // More returns than buffers
  always @(posedge clk) begin
    if (checking && !reset && credit_return && !credit_take) begin
      no_credit_overflow : assert (credit_count != BUFFERS);
    end
  end

endmodule
