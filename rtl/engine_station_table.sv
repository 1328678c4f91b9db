// ------------------------------------------------------------------
// engine_station_table.sv
// Double-buffered station table for J and JC words
// ------------------------------------------------------------------

module engine_station_table #(
  parameter int SIDEBAND_WIDTH = 1
) (
  input  logic                      clock,
  input  logic                      reset,

  input  logic                      write_valid,
  input  logic [95:0]               write_data,
  input  logic [14:0]               write_tag,

  output logic [1:0]                buffer_complete,
  output logic [1:0]                buffer_first,
  output logic [1:0]                buffer_last,
  output logic [1:0]                buffer_empty,
  input  logic                      release_valid,
  input  logic                      release_buffer,

  input  logic                      read_enable,
  input  logic [6:0]                read_address,
  input  logic [SIDEBAND_WIDTH-1:0] read_sideband,
  output logic                      read_valid_q,
  output logic [95:0]               read_data_q,
  output logic [14:0]               read_tag_q,
  output logic [SIDEBAND_WIDTH-1:0] read_sideband_q
);

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------

  logic       write_buffer;
  logic [6:0] write_address;
  logic       write_last;

  assign write_address = {write_buffer, write_tag[5], write_tag[4:0]};
  assign write_last    = write_valid && write_tag[11];

  always_ff @(posedge clock) begin
    if (reset) begin
      write_buffer    <= 1'b0;
      buffer_complete <= 2'b00;
      buffer_first    <= 2'b00;
      buffer_last     <= 2'b00;
      buffer_empty    <= 2'b00;
    end else begin
      if (release_valid) begin
        buffer_complete[release_buffer] <= 1'b0;
      end

      if (write_last) begin
        write_buffer                  <= ~write_buffer;
        buffer_complete[write_buffer] <= 1'b1;
        buffer_first[write_buffer]    <= write_tag[12];
        buffer_last[write_buffer]     <= write_tag[13];
        buffer_empty[write_buffer]    <= write_tag[14];
      end
    end
  end

  // ------------------------------------------------------------------
  // Tables
  // ------------------------------------------------------------------

  logic [63:0] table0_data;
  logic [63:0] table1_data;

  regfile_128x64 u_table0 (
    .clock         (clock),
    .reset         (reset),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (table0_data),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  regfile_128x64 u_table1 (
    .clock         (clock),
    .reset         (reset),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (table1_data),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    ({17'd0, write_tag, write_data[95:64]})
  );

  // ------------------------------------------------------------------
  // Read data register
  // ------------------------------------------------------------------

  logic                      read_pending;
  logic [SIDEBAND_WIDTH-1:0] read_sideband_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_valid_q <= read_pending;
    end
  end

  always_ff @(posedge clock) begin
    if (read_enable) begin
      read_sideband_pending <= read_sideband;
    end

    if (read_pending) begin
      read_data_q     <= {table1_data[31:0], table0_data};
      read_tag_q      <= table1_data[46:32];
      read_sideband_q <= read_sideband_pending;
    end
  end

  // verilator lint_off UNUSED
  // Upper bits of table 1 are written as zero and never used
  logic [16:0] table1_spare;
  assign table1_spare = table1_data[63:47];
  // verilator lint_on UNUSED

endmodule
