// ------------------------------------------------------------------
// ring_node.sv
// Configuration ring node and register file
// ------------------------------------------------------------------

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // Ring
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // Core side, core_clk domain
  input  logic        core_reset,
  output logic        request,
  output logic        request_clear,
  input  logic        acknowledge,
  input  logic [15:0] status_sample
);

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------
  localparam logic [7:0]  ADDRESS_IDENTITY   = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL    = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS     = 8'h02;
  localparam logic [31:0] IDENTITY           = 32'h4250_5631;
  localparam logic [1:0]  STATUS_OK          = 2'd0;
  localparam logic [1:0]  STATUS_BUSY        = 2'd1;
  localparam logic [1:0]  STATUS_NO_REGISTER = 2'd2;

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------
  logic core_in_reset;
  logic acknowledge_sync;

  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk (ring_clk),
    .d   ({core_reset, acknowledge}),
    .q   ({core_in_reset, acknowledge_sync})
  );

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------
  logic        in_valid;
  logic [47:0] in_word;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid)
      in_word <= ring_in_data;
  end

  // ------------------------------------------------------------------
  // Word service
  // ------------------------------------------------------------------
  logic [31:0] control;
  logic [15:0] status_held;
  logic        write_open;
  logic        write_waiting;
  logic        write_in_transfer;

  logic [31:0] word_data;
  logic [7:0]  word_address;
  logic [3:0]  word_hop;
  logic        word_write;
  logic        word_pending;
  logic        serve;
  logic        accept_write;
  logic [47:0] out_word;

  assign word_data    = in_word[31:0];
  assign word_address = in_word[39:32];
  assign word_hop     = in_word[43:40];
  assign word_write   = in_word[46];
  assign word_pending = in_word[47];
  assign serve        = in_valid && word_pending && word_hop == 4'd0;

  always_comb begin
    out_word     = in_word;
    accept_write = 1'b0;

    if (word_pending && word_hop != 4'd0)
      out_word[43:40] = word_hop - 4'd1;

    if (word_pending && word_hop == 4'd0) begin
      out_word[47] = 1'b0;
      case (word_address)
        ADDRESS_IDENTITY: begin
          out_word[45:44] = STATUS_OK;
          if (!word_write)
            out_word[31:0] = IDENTITY;
        end

        // A second CONTROL write before the first has reached the core
        // side is refused, so the core never misses a clear request.
        ADDRESS_CONTROL: begin
          if (core_in_reset || (word_write && write_open)) begin
            out_word[45:44] = STATUS_BUSY;
          end else begin
            out_word[45:44] = STATUS_OK;
            accept_write    = word_write;
            if (!word_write)
              out_word[31:0] = control;
          end
        end

        ADDRESS_STATUS: begin
          if (core_in_reset) begin
            out_word[45:44] = STATUS_BUSY;
          end else begin
            out_word[45:44] = STATUS_OK;
            if (!word_write)
              out_word[31:0] = {16'd0, status_held};
          end
        end

        default: begin
          out_word[45:44] = STATUS_NO_REGISTER;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid)
      ring_out_data <= out_word;
  end

  // ------------------------------------------------------------------
  // Core transfer, 4-phase request and acknowledge
  // ------------------------------------------------------------------
  // The handshake and the STATUS sample it brings are reset only by
  // the core reset as seen in ring_clk. A ring reset leaves them
  // running, so every STATUS read after it returns a sample taken by
  // the core, and request_clear never changes while request is high.
  logic transfer_idle;

  assign transfer_idle = !request && !acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (core_in_reset) begin
      request       <= 1'b0;
      request_clear <= 1'b0;
      status_held   <= 16'd0;
    end else if (transfer_idle) begin
      request       <= 1'b1;
      request_clear <= write_waiting && control[0];
    end else if (request && acknowledge_sync) begin
      request     <= 1'b0;
      status_held <= status_sample;
    end
  end

  // Write state. A ring reset closes an open write and drops one that
  // waits; a write already in transfer still reaches the core.
  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_in_reset) begin
      write_in_transfer <= 1'b0;
      write_waiting     <= 1'b0;
      write_open        <= 1'b0;
    end else begin
      if (transfer_idle) begin
        write_in_transfer <= write_waiting;
        write_waiting     <= 1'b0;
        if (write_in_transfer)
          write_open <= 1'b0;
      end

      if (serve && accept_write) begin
        write_waiting <= 1'b1;
        write_open    <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      control <= 32'd0;
    else if (serve && accept_write)
      control <= word_data;
  end

endmodule
