// ------------------------------------------------------------------
// regfile_128x64.sv
// Two-port 128x64 register file wrapper
// ------------------------------------------------------------------

module regfile_128x64 (
  input  logic        clock,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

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

  // The macro leaves a same-address read and write undefined, so callers must keep them apart
  always @(posedge clock) begin
    if (checking && read_enable && write_enable) begin
      read_write_apart : assert (read_address != write_address);
    end
  end

endmodule
