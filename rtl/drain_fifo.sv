// ------------------------------------------------------------------
// drain_fifo.sv
// Drain output FIFO and east output register
// ------------------------------------------------------------------

module drain_fifo #(
  parameter int POINTER_BITS = 3
) (
  input  logic        core_clk,
  input  logic        core_reset,

  // Spine
  input  logic        beat_valid,
  input  logic [95:0] beat_data,
  input  logic        beat_last,
  output logic        beat_taken,

  // East output
  output logic        vis_valid,
  input  logic        vis_ready,
  output logic [95:0] vis_data,
  output logic        vis_last
);

  localparam int DEPTH      = 1 << POINTER_BITS;
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // ------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------
  logic [96:0]             storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    empty;
  logic                    load;
  logic                    push;
  logic                    pop;
  logic [96:0]             candidate;
  logic                    candidate_valid;

  assign empty = count == '0;

  // The beat is written at the write pointer even when it bypasses to the
  // output register, so the storage enable does not wait for vis_ready.
  always_ff @(posedge core_clk) begin
    if (beat_valid)
      storage[write_pointer] <= {beat_last, beat_data};
  end

  // ------------------------------------------------------------------
  // Bypass and flow control
  // ------------------------------------------------------------------
  assign load            = !vis_valid || vis_ready;
  assign candidate       = empty ? {beat_last, beat_data} : storage[read_pointer];
  assign candidate_valid = !empty || beat_valid;
  assign pop             = load && !empty;
  assign push            = beat_valid && !(load && empty);
  assign beat_taken      = vis_valid && vis_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ------------------------------------------------------------------
  // East output register
  // ------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      vis_valid <= 1'b0;
      vis_last  <= 1'b0;
    end else if (load) begin
      vis_valid <= candidate_valid;
      vis_last  <= candidate_valid && candidate[96];
    end
  end

  always_ff @(posedge core_clk) begin
    if (load && candidate_valid)
      vis_data <= candidate[95:0];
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
    if (checking && !core_reset && push)
      assert (count < COUNT_BITS'(DEPTH) || pop);
  end

endmodule
