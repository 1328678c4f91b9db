// ------------------------------------------------------------------
// jones_unit.sv
// Jones unit partition
// ------------------------------------------------------------------

module jones_unit (
  input  logic         core_clk,
  input  logic         core_reset,

  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  input  logic         table_write_valid,
  input  logic [9:0]   table_write_address,
  input  logic [127:0] table_write_data,

  input  logic         run_valid,
  input  logic [8:0]   run_sources,
  input  logic [31:0]  run_class_map,
  output logic         snapshot_done,

  input  logic         table_credit,

  output logic         bcast_valid,
  output logic [95:0]  bcast_data,
  output logic [14:0]  bcast_tag,

  output logic         saturation,
  input  logic         saturation_clear
);

  localparam int TAG_WIDTH = 14;

  assign scan_out = 2'b00;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  logic         reset;
  logic         write_valid;
  logic [9:0]   write_address;
  logic [127:0] write_data;
  logic         run_start;
  logic [8:0]   run_count;
  logic [31:0]  class_map;
  logic         credit_return;
  logic         clear_request;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_valid   <= 1'b0;
      run_start     <= 1'b0;
      credit_return <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      write_valid   <= table_write_valid;
      run_start     <= run_valid;
      credit_return <= table_credit;
      clear_request <= saturation_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (table_write_valid) begin
      write_address <= table_write_address;
      write_data    <= table_write_data;
    end
    if (run_valid) begin
      run_count <= run_sources;
      class_map <= run_class_map;
    end
  end

  // ------------------------------------------------------------------
  // Table write decode
  // ------------------------------------------------------------------

  logic write_source;
  logic write_beam0;
  logic write_beam1;
  logic write_gain;

  assign write_source = write_valid & (write_address[9:8] == 2'd0);
  assign write_beam0  = write_valid & (write_address[9:8] == 2'd1);
  assign write_beam1  = write_valid & (write_address[9:8] == 2'd2);
  assign write_gain   = write_valid & (write_address[9:7] == 3'b110);

  // ------------------------------------------------------------------
  // Sequencer and credits
  // ------------------------------------------------------------------

  logic       credit_available;
  logic       credit_take;
  logic       source_read;
  logic [7:0] source_address;
  logic       direction_load;
  logic       point_read;
  logic [1:0] point_index;
  logic       gain_read;
  logic [4:0] gain_station;
  logic       issue_valid;
  logic       issue_kind;
  logic       issue_row;
  logic [4:0] issue_station;
  logic       issue_class;
  logic       issue_first_source;
  logic       issue_last_source;
  logic       marker_valid;

  jones_sequencer u_sequencer (
    .clk                (core_clk),
    .reset              (reset),
    .run_valid          (run_start),
    .run_sources        (run_count),
    .run_class_map      (class_map),
    .credit_available   (credit_available),
    .credit_take        (credit_take),
    .source_read        (source_read),
    .source_address     (source_address),
    .direction_load     (direction_load),
    .point_read         (point_read),
    .point_index        (point_index),
    .gain_read          (gain_read),
    .gain_station       (gain_station),
    .issue_valid        (issue_valid),
    .issue_kind         (issue_kind),
    .issue_row          (issue_row),
    .issue_station      (issue_station),
    .issue_class        (issue_class),
    .issue_first_source (issue_first_source),
    .issue_last_source  (issue_last_source),
    .marker_valid       (marker_valid)
  );

  jones_credit_counter u_credit_counter (
    .clk              (core_clk),
    .reset            (reset),
    .credit_take      (credit_take),
    .credit_return    (credit_return),
    .credit_available (credit_available)
  );

  // ------------------------------------------------------------------
  // Source table
  // ------------------------------------------------------------------

  // Bits above the exponent are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] source_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         source_load;
  logic [95:0]  coherency;
  logic [7:0]   direction_u;
  logic [7:0]   direction_v;
  logic [1:0]   cluster;
  logic [4:0]   exponent;

  sram_256x128 u_source_table (
    .clk          (core_clk),
    .enable       (write_source | source_read),
    .write_enable (write_source),
    .address      (write_source ? write_address[7:0] : source_address),
    .write_data   (write_data),
    .read_data    (source_word)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      source_load <= 1'b0;
    end else begin
      source_load <= source_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (source_load) begin
      coherency   <= source_word[95:0];
      direction_u <= source_word[103:96];
      direction_v <= source_word[111:104];
      cluster     <= source_word[113:112];
      exponent    <= source_word[118:114];
    end
  end

  // ------------------------------------------------------------------
  // Beam tables and interpolation
  // ------------------------------------------------------------------

  logic [7:0]   beam_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] beam0_word;
  logic [127:0] beam1_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         response_valid;
  logic [95:0]  response0;
  logic [95:0]  response1;
  logic         response_saturated;

  sram_256x128 u_beam0_table (
    .clk          (core_clk),
    .enable       (write_beam0 | point_read),
    .write_enable (write_beam0),
    .address      (write_beam0 ? write_address[7:0] : beam_address),
    .write_data   (write_data),
    .read_data    (beam0_word)
  );

  sram_256x128 u_beam1_table (
    .clk          (core_clk),
    .enable       (write_beam1 | point_read),
    .write_enable (write_beam1),
    .address      (write_beam1 ? write_address[7:0] : beam_address),
    .write_data   (write_data),
    .read_data    (beam1_word)
  );

  jones_beam_interpolator u_beam_interpolator (
    .clk                (core_clk),
    .reset              (reset),
    .direction_load     (direction_load),
    .direction_u        (direction_u),
    .direction_v        (direction_v),
    .point_read         (point_read),
    .point_index        (point_index),
    .beam_address       (beam_address),
    .beam0_word         (beam0_word[95:0]),
    .beam1_word         (beam1_word[95:0]),
    .response_valid     (response_valid),
    .response0          (response0),
    .response1          (response1),
    .response_saturated (response_saturated)
  );

  // ------------------------------------------------------------------
  // Gain tables
  // ------------------------------------------------------------------

  logic [6:0]  gain_address;
  logic [63:0] gain0_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] gain1_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        gain_load;
  logic [95:0] gain;

  assign gain_address = write_gain ? write_address[6:0] : {gain_station, cluster};

  sram_128x64 u_gain0_table (
    .clk          (core_clk),
    .enable       (write_gain | gain_read),
    .write_enable (write_gain),
    .address      (gain_address),
    .write_data   (write_data[63:0]),
    .read_data    (gain0_word)
  );

  sram_128x64 u_gain1_table (
    .clk          (core_clk),
    .enable       (write_gain | gain_read),
    .write_enable (write_gain),
    .address      (gain_address),
    .write_data   ({32'd0, write_data[95:64]}),
    .read_data    (gain1_word)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      gain_load <= 1'b0;
    end else begin
      gain_load <= gain_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (gain_load) begin
      gain <= {gain1_word[31:0], gain0_word};
    end
  end

  // ------------------------------------------------------------------
  // Matrix products
  // ------------------------------------------------------------------

  logic [TAG_WIDTH-1:0] issue_tag;
  logic [47:0]          a_row;
  logic [95:0]          b_matrix;
  logic [191:0]         jones_hold;
  logic                 result_valid;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [47:0]          result_row;
  logic                 result_saturated;

  assign issue_tag = {issue_last_source, issue_first_source, exponent, issue_kind, issue_row, issue_station};
  assign a_row     = issue_kind ? jones_hold[96*issue_station[0] + 48*issue_row +: 48]
                              : gain[48*issue_row +: 48];
  assign b_matrix  = issue_kind ? coherency : (issue_class ? response1 : response0);

  // Assertions hold from the first reset on, not from a random start
  logic checking;

  initial checking = 1'b0;

  // A reset out of a random start lasts a few cycles at most, and
  // leaves state that a real reset would clear, so checking starts
  // after eight cycles of reset
  logic [2:0] reset_cycles;

  initial reset_cycles = 3'd0;

  always @(posedge core_clk) begin
    if (!reset)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    if (reset && reset_cycles == 3'd7)
      checking <= 1'b1;
  end

  // The first J row must issue exactly when the interpolated beams land
  always @(posedge core_clk) begin
    if (checking && !reset && response_valid) begin
      response_schedule : assert (issue_valid && !issue_kind && !issue_row && issue_station == 5'd0);
    end
  end

  jones_matrix_product #(.TAG_WIDTH(TAG_WIDTH)) u_matrix_product (
    .clk              (core_clk),
    .reset            (reset),
    .issue_valid      (issue_valid),
    .issue_tag        (issue_tag),
    .a_row            (a_row),
    .b_matrix         (b_matrix),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_row       (result_row),
    .result_saturated (result_saturated)
  );

  // ------------------------------------------------------------------
  // Broadcast
  // ------------------------------------------------------------------

  jones_broadcast #(.TAG_WIDTH(TAG_WIDTH)) u_broadcast (
    .clk           (core_clk),
    .reset         (reset),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_row    (result_row),
    .marker_valid  (marker_valid),
    .jones_hold    (jones_hold),
    .bcast_valid   (bcast_valid),
    .bcast_data    (bcast_data),
    .bcast_tag     (bcast_tag),
    .snapshot_done (snapshot_done)
  );

  // ------------------------------------------------------------------
  // Saturation flag
  // ------------------------------------------------------------------

  // A clamp in the same cycle as a clear is kept
  always_ff @(posedge core_clk) begin
    if (reset) begin
      saturation <= 1'b0;
    end else begin
      saturation <= (saturation & ~clear_request)
                  | response_saturated
                  | (result_valid & result_saturated);
    end
  end

endmodule
