// ------------------------------------------------------------------
// reset_xcheck_tb.sv
// Four-state reset check of the control outputs
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ----------------------------------------------------------------
  // Options
  // ----------------------------------------------------------------

  integer core_reset_cycles;
  integer ring_reset_cycles;
  integer check_cycles;
  integer check_from_start;
  integer outputs;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = 32;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles))
      ring_reset_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 400;
    check_from_start = $test$plusargs("check_from_start");
    if (!$value$plusargs("outputs=%d", outputs))
      outputs = 15;
  end

  // ----------------------------------------------------------------
  // Clocks and device
  // ----------------------------------------------------------------

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.4445 core_clk = !core_clk;

  initial begin
    #1.3;
    forever #2.5 ring_clk = !ring_clk;
  end

  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          load_valid = 1'b0;
  reg  [127:0] load_data = 128'bx;
  wire         load_credit;
  wire         vis_valid;
  reg          vis_ready = 1'b1;
  wire [95:0]  vis_data;
  wire         vis_last;
  reg          ring_in_valid = 1'b0;
  reg  [47:0]  ring_in_data = 48'bx;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  reg          scan_en = 1'b0;
  reg  [12:0]  scan_in = 13'd0;
  wire [12:0]  scan_out;

  visibility_predictor dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .load_valid     (load_valid),
    .load_data      (load_data),
    .load_credit    (load_credit),
    .vis_valid      (vis_valid),
    .vis_ready      (vis_ready),
    .vis_data       (vis_data),
    .vis_last       (vis_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Resets at their minimum length, released at falling edges
  // ----------------------------------------------------------------

  reg core_released = 1'b0;
  reg ring_released = 1'b0;

  // +no_reset leaves both resets high from the start
  initial begin
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
  end

  initial begin
    repeat (core_reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (ring_reset_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  integer errors = 0;
  integer core_checked = 0;
  integer ring_checked = 0;

  always @(negedge core_clk) begin
    if (core_released || check_from_start) begin
      core_checked = core_checked + 1;
      if (^({vis_last, vis_valid, load_credit} & outputs[2:0]) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("X at %0.3f ns: load_credit %b vis_valid %b vis_last %b", $realtime,
                   load_credit, vis_valid, vis_last);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released || check_from_start) begin
      ring_checked = ring_checked + 1;
      if (outputs[3] && ring_out_valid === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("X at %0.3f ns: ring_out_valid %b", $realtime, ring_out_valid);
      end
    end
  end

  initial begin
    wait (core_released && ring_released);
    repeat (check_cycles) @(posedge core_clk);
    $display("checked %0d core_clk and %0d ring_clk cycles", core_checked, ring_checked);
    if (errors == 0 && core_checked > 0 && ring_checked > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d cycles with X)", errors);
    $finish;
  end

endmodule
