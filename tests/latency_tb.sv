// ------------------------------------------------------------------
// latency_tb.sv
// Broadcast and drain latency measurement
// ------------------------------------------------------------------

`timescale 1ns/1ps

module latency_tb;

  localparam int LOAD_DEPTH = 8192;

  // ----------------------------------------------------------------
  // Clocks and device
  // ----------------------------------------------------------------

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.4445 core_clk = !core_clk;
  always #2.5 ring_clk = !ring_clk;

  logic          core_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          load_valid = 1'b0;
  logic [127:0]  load_data = '0;
  logic          load_credit;
  logic          vis_valid;
  logic [95:0]   vis_data;
  logic          vis_last;
  logic          ring_out_valid;
  logic [47:0]   ring_out_data;
  logic [12:0]   scan_out;

  visibility_predictor dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .load_valid     (load_valid),
    .load_data      (load_data),
    .load_credit    (load_credit),
    .vis_valid      (vis_valid),
    .vis_ready      (1'b1),
    .vis_data       (vis_data),
    .vis_last       (vis_last),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (13'd0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Probes inside the design
  // ----------------------------------------------------------------

  logic       jones_valid;
  logic [3:0] table_write;
  logic [3:0] drain_read;

  assign jones_valid    = dut.u_jones.bcast_valid;
  assign table_write[0] = dut.u_engine0.u_station_table.u_table0.write_enable;
  assign table_write[1] = dut.u_engine1.u_station_table.u_table0.write_enable;
  assign table_write[2] = dut.u_engine2.u_station_table.u_table0.write_enable;
  assign table_write[3] = dut.u_engine3.u_station_table.u_table0.write_enable;
  assign drain_read[0]  = dut.u_engine0.u_drain.read_enable;
  assign drain_read[1]  = dut.u_engine1.u_drain.read_enable;
  assign drain_read[2]  = dut.u_engine2.u_drain.read_enable;
  assign drain_read[3]  = dut.u_engine3.u_drain.read_enable;

  // ----------------------------------------------------------------
  // Load sender
  // ----------------------------------------------------------------

  logic [143:0] load_memory [0:LOAD_DEPTH-1];
  logic [31:0]  info_memory [0:63];
  int           beats;
  int           sent = 0;
  int           credits = 0;

  initial begin
    $readmemh("tests/cases/sweep_load.hex", load_memory);
    $readmemh("tests/cases/sweep_info.hex", info_memory);
    beats = int'(info_memory[0]);
  end

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (load_credit)
        credits++;
      if (credits > 0 && sent < beats) begin
        load_valid <= 1'b1;
        load_data <= load_memory[sent][127:0];
        credits--;
        sent++;
      end else begin
        load_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Measurement, in edges; a signal seen at a falling edge was set by the rising edge before it
  // ----------------------------------------------------------------

  int  edge_count = 0;
  int  broadcast_edges [4][$];
  int  broadcast_min [4];
  int  broadcast_max [4];
  int  broadcast_words [4];
  int  read_edges [$];
  int  drain_min [2];
  int  drain_max [2];
  int  drain_beats = 0;
  int  vis_beats = 0;
  int  pair_read_edge = 0;

  initial begin
    for (int e = 0; e < 4; e++) begin
      broadcast_min[e] = 1000;
      broadcast_max[e] = -1;
      broadcast_words[e] = 0;
    end
    drain_min = '{1000, 1000};
    drain_max = '{-1, -1};
  end

  always @(negedge core_clk) begin
    int latency;
    edge_count++;

    for (int e = 0; e < 4; e++) begin
      if (jones_valid)
        broadcast_edges[e].push_back(edge_count);
      if (table_write[e]) begin
        if (broadcast_edges[e].size() == 0) begin
          $display("LATENCY ERROR engine %0d table write with no broadcast word", e);
        end else begin
          latency = edge_count + 1 - broadcast_edges[e].pop_front();
          broadcast_words[e]++;
          if (latency < broadcast_min[e]) broadcast_min[e] = latency;
          if (latency > broadcast_max[e]) broadcast_max[e] = latency;
        end
      end
    end

    if (|drain_read)
      read_edges.push_back(edge_count + 1);
    if (vis_valid) begin
      if (vis_beats % 2 == 0) begin
        if (read_edges.size() == 0) begin
          $display("LATENCY ERROR visibility beat with no accumulator read");
        end else begin
          pair_read_edge = read_edges.pop_front();
          latency = edge_count - pair_read_edge;
          if (latency < drain_min[0]) drain_min[0] = latency;
          if (latency > drain_max[0]) drain_max[0] = latency;
          drain_beats++;
        end
      end else begin
        latency = edge_count - pair_read_edge;
        if (latency < drain_min[1]) drain_min[1] = latency;
        if (latency > drain_max[1]) drain_max[1] = latency;
      end
      vis_beats++;
    end
  end

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (vis_beats == 992 || edge_count > 200000);
    repeat (10) @(negedge core_clk);
    for (int e = 0; e < 4; e++)
      $display("LATENCY broadcast engine%0d min %0d max %0d words %0d", e, broadcast_min[e],
               broadcast_max[e], broadcast_words[e]);
    $display("LATENCY drain beat0 min %0d max %0d reads %0d", drain_min[0], drain_max[0], drain_beats);
    $display("LATENCY drain beat1 min %0d max %0d reads %0d", drain_min[1], drain_max[1], drain_beats);
    $display("LATENCY vis_beats %0d", vis_beats);
    $finish;
  end

endmodule
