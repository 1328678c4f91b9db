// ------------------------------------------------------------------
// load_unit.sv
// Load stream FIFO, command parser and credits
// ------------------------------------------------------------------

module load_unit (
  input  logic         core_clk,
  input  logic         core_reset,

  // West load stream
  input  logic         load_valid,
  input  logic [127:0] load_data,
  output logic         load_credit,

  // Jones unit tables and runs
  output logic         table_write_valid,
  output logic [9:0]   table_write_address,
  output logic [127:0] table_write_data,
  output logic         run_valid,
  output logic [8:0]   run_sources,
  output logic [31:0]  run_class_map,
  input  logic         snapshot_done,

  // Status
  output logic         snapshot_busy,
  output logic [7:0]   snapshot_count
);

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------
  localparam int         DEPTH        = 8;
  localparam logic [3:0] CREDITS      = 4'd8;
  localparam logic [3:0] CREDIT_DELAY = 4'd13;
  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_RUN   = 4'h2;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_opcode;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= load_valid;
  end

  // Captured every cycle to keep load_valid off the 128 data enables
  always_ff @(posedge core_clk) begin
    beat_data <= load_data;
  end

  // WRITE and RUN are decoded on entry to keep the decode off the pop path
  assign beat_opcode = {beat_data[127:124] == OPCODE_RUN, beat_data[127:124] == OPCODE_WRITE};

  // ------------------------------------------------------------------
  // Beat FIFO
  // ------------------------------------------------------------------
  logic [127:0] fifo_data [DEPTH];
  logic [1:0]   fifo_opcode [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   fifo_count;
  logic [127:0] head;
  logic [1:0]   head_opcode;
  logic         head_valid;
  logic         pop;

  assign head        = fifo_data[read_pointer];
  assign head_opcode = fifo_opcode[read_pointer];
  assign head_valid  = fifo_count != 4'd0;

  always_ff @(posedge core_clk) begin
    if (beat_valid) begin
      fifo_data[write_pointer]   <= beat_data;
      fifo_opcode[write_pointer] <= beat_opcode;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fifo_count    <= 4'd0;
    end else begin
      if (beat_valid)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      fifo_count <= fifo_count + {3'd0, beat_valid} - {3'd0, pop};
    end
  end

  // ------------------------------------------------------------------
  // Command parser
  // ------------------------------------------------------------------
  logic       in_data;
  logic [8:0] beats_left;
  logic [9:0] write_address;
  logic       is_write;
  logic       is_run;
  logic       hold;
  logic       issue_write;
  logic       issue_run;
  logic       start_write;

  assign is_write = head_opcode[0];
  assign is_run   = head_opcode[1];

  // Table data and RUN beats wait in the FIFO while a snapshot is broadcast,
  // so the tables never change under a running snapshot.
  assign hold        = snapshot_busy && (in_data || is_run);
  assign pop         = head_valid && !hold;
  assign issue_write = pop && in_data;
  assign issue_run   = pop && !in_data && is_run;
  assign start_write = pop && !in_data && is_write;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      in_data <= 1'b0;
    else if (start_write)
      in_data <= 1'b1;
    else if (issue_write && beats_left == 9'd0)
      in_data <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      beats_left <= 9'd0;
    else if (start_write)
      beats_left <= head[8:0];
    else if (issue_write)
      beats_left <= beats_left - 9'd1;
  end

  always_ff @(posedge core_clk) begin
    if (start_write)
      write_address <= head[113:104];
    else if (issue_write)
      write_address <= write_address + 10'd1;
  end

  // ------------------------------------------------------------------
  // Jones unit output registers
  // ------------------------------------------------------------------
  // The data registers follow the FIFO head whenever a beat is waiting and
  // are qualified by the valid registers, so their enables stay off the
  // pop path.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      table_write_valid <= 1'b0;
      run_valid         <= 1'b0;
    end else begin
      table_write_valid <= issue_write;
      run_valid         <= issue_run;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_valid && in_data) begin
      table_write_address <= write_address;
      table_write_data    <= head;
    end
  end

  // Source counts above 256 are clamped to 256
  always_ff @(posedge core_clk) begin
    if (head_valid && !in_data) begin
      run_sources   <= {head[8], head[7:0] & {8{!head[8]}}};
      run_class_map <= head[63:32];
    end
  end

  // ------------------------------------------------------------------
  // Snapshot tracking
  // ------------------------------------------------------------------
  logic snapshot_done_in;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      snapshot_done_in <= 1'b0;
      snapshot_busy    <= 1'b0;
      snapshot_count   <= 8'd0;
    end else begin
      snapshot_done_in <= snapshot_done;
      if (issue_run)
        snapshot_busy <= 1'b1;
      else if (snapshot_done_in)
        snapshot_busy <= 1'b0;
      if (snapshot_done_in)
        snapshot_count <= snapshot_count + 8'd1;
    end
  end

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------
  // The startup count places the first credit 16 cycles after core_rst_n is
  // first sampled high: two synchronizer flops, the reset register, then 13.
  logic [3:0] startup_count;
  logic [3:0] credits_owed;
  logic       granting;
  logic       grant;

  assign granting = startup_count == CREDIT_DELAY;
  assign grant    = granting && credits_owed != 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      startup_count <= 4'd0;
      credits_owed  <= CREDITS;
      load_credit   <= 1'b0;
    end else begin
      if (!granting)
        startup_count <= startup_count + 4'd1;
      credits_owed <= credits_owed + {3'd0, pop} - {3'd0, grant};
      load_credit  <= grant;
    end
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
    if (checking && !core_reset && beat_valid)
      assert (fifo_count < 4'(DEPTH));
  end

endmodule
