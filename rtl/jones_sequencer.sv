// ------------------------------------------------------------------
// jones_sequencer.sv
// Snapshot, source and station sequencing
// ------------------------------------------------------------------

module jones_sequencer (
  input  logic        clk,
  input  logic        reset,

  input  logic        run_valid,
  input  logic [8:0]  run_sources,
  input  logic [31:0] run_class_map,

  input  logic        credit_available,
  output logic        credit_take,

  output logic        source_read,
  output logic [7:0]  source_address,
  output logic        direction_load,
  output logic        point_read,
  output logic [1:0]  point_index,
  output logic        gain_read,
  output logic [4:0]  gain_station,

  output logic        issue_valid,
  output logic        issue_kind,
  output logic        issue_row,
  output logic [4:0]  issue_station,
  output logic        issue_class,
  output logic        issue_first_source,
  output logic        issue_last_source,

  output logic        marker_valid
);

  // Prologue cycles after the source read: source register at 1, grid cell
  // at 2, beam points read at 3, 7, 11 and 15 (the interpolator takes four
  // cycles a point), first gain read at 22, interpolated beams ready for the
  // first station issue at 24.
  localparam logic [4:0] DIRECTION_CYCLE  = 5'd2;
  localparam logic [4:0] FIRST_POINT      = 5'd3;
  localparam logic [4:0] LAST_POINT       = 5'd15;
  localparam logic [4:0] FIRST_GAIN_CYCLE = 5'd22;
  localparam logic [4:0] PROLOGUE_END     = 5'd22;
  localparam logic [5:0] LAST_SLOT        = 6'd32;

  typedef enum logic [2:0] {
    IDLE,
    START,
    PROLOGUE,
    STATIONS,
    MARKER
  } state_t;

  state_t     state;
  logic [4:0] prologue_count;
  logic [5:0] slot;
  logic [1:0] step;
  logic [7:0] source_index;
  logic [7:0] last_source_index;
  logic [3:0] point_offset;

  // Counts above 256 are taken as 256
  assign last_source_index = run_sources[8] ? 8'd255 : run_sources[7:0] - 8'd1;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      prologue_count <= '0;
      slot           <= '0;
      step           <= '0;
      source_index   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (run_valid) begin
            source_index <= '0;
            if (run_sources == 9'd0) begin
              state <= MARKER;
            end else begin
              state <= START;
            end
          end
        end

        MARKER: begin
          if (credit_available) begin
            state <= IDLE;
          end
        end

        START: begin
          if (credit_available) begin
            prologue_count <= 5'd1;
            state          <= PROLOGUE;
          end
        end

        PROLOGUE: begin
          prologue_count <= prologue_count + 5'd1;
          if (prologue_count == PROLOGUE_END) begin
            slot  <= '0;
            step  <= '0;
            state <= STATIONS;
          end
        end

        STATIONS: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            slot <= slot + 6'd1;
            if (slot == LAST_SLOT) begin
              if (source_index == last_source_index) begin
                state <= IDLE;
              end else begin
                source_index <= source_index + 8'd1;
                state        <= START;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Source prologue
  // ------------------------------------------------------------------

  assign source_read    = (state == START) & credit_available;
  assign source_address = source_index;
  assign marker_valid   = (state == MARKER) & credit_available;
  assign credit_take    = source_read | marker_valid;

  assign direction_load = (state == PROLOGUE) & (prologue_count == DIRECTION_CYCLE);
  assign point_offset   = 4'(prologue_count - FIRST_POINT);
  assign point_read     = (state == PROLOGUE) & (prologue_count >= FIRST_POINT) & (prologue_count <= LAST_POINT)
                        & (point_offset[1:0] == 2'd0);
  assign point_index    = point_offset[3:2];

  // ------------------------------------------------------------------
  // Station loop
  // ------------------------------------------------------------------

  // Each slot issues J rows of station slot, then JC rows of station
  // slot - 1, whose J rows are written back just in time. The issue
  // controls are registered because they select wide operand muxes, so the
  // gain read that lines up with them is decoded one cycle later.
  logic       jones_step;
  logic [4:0] next_station;

  assign jones_step   = ~step[1];
  assign next_station = jones_step ? slot[4:0] : 5'(slot - 6'd1);

  assign gain_read    = ((state == PROLOGUE) & (prologue_count == FIRST_GAIN_CYCLE))
                      | ((state == STATIONS) & (step == 2'd3) & (slot < 6'd31));
  assign gain_station = (state == STATIONS) ? 5'(slot + 6'd1) : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (state == STATIONS) & (jones_step ? (slot != LAST_SLOT) : (slot != 6'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATIONS) begin
      issue_kind         <= ~jones_step;
      issue_row          <= step[0];
      issue_station      <= next_station;
      issue_class        <= run_class_map[next_station];
      issue_first_source <= (source_index == 8'd0);
      issue_last_source  <= (source_index == last_source_index);
    end
  end

endmodule
