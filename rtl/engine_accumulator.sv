// ------------------------------------------------------------------
// engine_accumulator.sv
// Saturating visibility accumulators per baseline
// ------------------------------------------------------------------

module engine_accumulator (
  input  logic          clock,
  input  logic          reset,

  input  logic          term_valid,
  input  logic [6:0]    term_baseline,
  input  logic          term_first,

  input  logic          scaled_valid,
  input  logic [207:0]  scaled_data,
  input  logic [6:0]    scaled_baseline,
  input  logic          scaled_first,
  input  logic          scaled_end,

  input  logic          drain_read_enable,
  input  logic [6:0]    drain_read_address,
  output logic [95:0]   drain_low_data,
  output logic [95:0]   drain_high_data,

  output logic          snapshot_written,
  output logic          saturation,
  input  logic          saturation_clear
);

  // ------------------------------------------------------------------
  // Accumulator macros
  // ------------------------------------------------------------------

  // The first source of a snapshot only writes, so its terms never read
  logic         read_enable;
  logic [6:0]   read_address;
  logic [191:0] read_data;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [191:0] write_data;
  logic         write_end;

  assign read_enable  = (term_valid && !term_first) || drain_read_enable;
  assign read_address = drain_read_enable ? drain_read_address : term_baseline;

  for (genvar n = 0; n < 3; n++) begin : g_bank
    regfile_128x64 u_regfile (
      .clock         (clock),
      .reset         (reset),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64 * n +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64 * n +: 64])
    );
  end

  // Assertions hold from the first reset on, not from a random start
  logic checking;

  initial checking = 1'b0;

  // A reset out of a random start lasts a few cycles at most, and
  // leaves state that a real reset would clear, so checking starts
  // after eight cycles of reset
  logic [2:0] reset_cycles;

  initial reset_cycles = 3'd0;

  always @(posedge clock) begin
    if (!reset)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    if (reset && reset_cycles == 3'd7)
      checking <= 1'b1;
  end

  always @(posedge clock) begin
    if (checking && drain_read_enable && term_valid) begin
      drain_apart : assert (reset);
    end
  end

  // ------------------------------------------------------------------
  // Read data register
  // ------------------------------------------------------------------

  logic         read_pending;
  logic [191:0] accumulator_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clock) begin
    if (read_pending) begin
      accumulator_q <= read_data;
    end
  end

  assign drain_low_data  = read_data[95:0];
  assign drain_high_data = accumulator_q[191:96];

  // ------------------------------------------------------------------
  // Saturating add
  // ------------------------------------------------------------------

  logic [7:0] clamped;

  for (genvar j = 0; j < 8; j++) begin : g_add
    logic signed [26:0] sum;
    logic               above;
    logic               below;

    assign sum = (scaled_first ? 27'sd0 : 27'($signed(accumulator_q[24 * j +: 24])))
               + 27'($signed(scaled_data[26 * j +: 26]));

    // The sum fits 24 bits exactly when its top four bits are equal.
    // Testing them instead of comparing all 27 bits took the chain of
    // comparators off the engine's worst setup path (run S2).
    assign above = !sum[26] && sum[25:23] != 3'b000;
    assign below =  sum[26] && sum[25:23] != 3'b111;
    assign clamped[j] = above || below;

    always_ff @(posedge clock) begin
      if (scaled_valid) begin
        if (above) begin
          write_data[24 * j +: 24] <= 24'h7fffff;
        end else if (below) begin
          write_data[24 * j +: 24] <= 24'h800000;
        end else begin
          write_data[24 * j +: 24] <= sum[23:0];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (scaled_valid) begin
      write_address <= scaled_baseline;
      write_end     <= scaled_end;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_enable <= 1'b0;
      saturation   <= 1'b0;
    end else begin
      write_enable <= scaled_valid;
      saturation   <= (saturation && !saturation_clear) || (scaled_valid && |clamped);
    end
  end

  assign snapshot_written = write_enable && write_end;

endmodule
