// ------------------------------------------------------------------
// engine_rate_tb.sv
// Baseline engine alone at a given COMPLEX_MULTIPLIERS: results and
// cycles per source at its ports
// ------------------------------------------------------------------
//
// Built and run by scripts/engine_rate.py, which writes the stimulus and
// the expected beats from the model into the run folder and sets
// COMPLEX_MULTIPLIERS with -G.
//
// The bench plays the Jones unit and the drain (interface, section 7.2):
// it holds the table credit count (2 after reset, one taken per source,
// one returned per table_release), broadcasts the 64 words of a source in
// consecutive cycles, and after each result_ready issues 124 drain reads
// two cycles apart. It checks every beat, the saturation flag at
// result_ready, and one table_release per source and one result_ready per
// snapshot. A snapshot's broadcast starts only once the previous one has
// drained, so that the cycles from its first word to its result_ready
// depend on its source count alone; the script takes the cycles per
// source from two snapshots of different counts.

`timescale 1ns/1ps

module engine_rate_tb #(
  parameter int COMPLEX_MULTIPLIERS = 3
);

  localparam int MAX_SNAPSHOTS  = 8;
  localparam int MAX_WORDS      = 64 * 64;
  localparam int BEATS          = 248;
  localparam int WORDS          = 64;
  localparam int RESET_CYCLES   = 8;
  localparam int WATCHDOG_CYCLES = 100000;

  // ----------------------------------------------------------------
  // Clock, reset and device
  // ----------------------------------------------------------------

  logic core_clk = 1'b0;
  always #0.4445 core_clk = !core_clk;

  logic          core_reset       = 1'b1;
  logic [1:0]    engine_index     = 2'd0;
  logic          bcast_valid      = 1'b0;
  logic [95:0]   bcast_data       = '0;
  logic [14:0]   bcast_tag        = '0;
  logic          drain_read       = 1'b0;
  logic          saturation_clear = 1'b0;
  logic          table_release;
  logic          result_ready;
  logic          drain_valid;
  logic [95:0]   drain_data;
  logic          saturation;
  logic [1:0]    scan_out;

  baseline_engine #(
    .COMPLEX_MULTIPLIERS (COMPLEX_MULTIPLIERS)
  ) dut (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .engine_index     (engine_index),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_tag        (bcast_tag),
    .table_release    (table_release),
    .result_ready     (result_ready),
    .drain_read       (drain_read),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .saturation       (saturation),
    .saturation_clear (saturation_clear)
  );

  // ----------------------------------------------------------------
  // Stimulus and expected results
  // ----------------------------------------------------------------

  // info: [0] snapshots, [1] engine index, then per snapshot its source
  // count and expected saturation flag
  logic [31:0]  info_memory  [0:2 + 2 * MAX_SNAPSHOTS - 1];
  logic [110:0] word_memory  [0:MAX_WORDS - 1];
  logic [95:0]  beat_memory  [0:MAX_SNAPSHOTS * BEATS - 1];

  string info_file;
  string word_file;
  string beat_file;

  int snapshots;
  int errors = 0;
  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // ----------------------------------------------------------------
  // Credits: 2 after reset, one taken per source, one back per release
  // ----------------------------------------------------------------

  int credits = 2;
  int releases = 0;
  bit take_credit = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      credits  <= 2;
    end else begin
      credits <= credits - int'(take_credit) + int'(table_release);
      if (table_release) releases <= releases + 1;
      if (credits - int'(take_credit) + int'(table_release) > 2)
        fail("table_release with both buffers free");
    end
  end

  // ----------------------------------------------------------------
  // Drain: 124 reads two cycles apart after each result_ready
  // ----------------------------------------------------------------

  int ready_count = 0;
  longint ready_cycle [MAX_SNAPSHOTS];
  int beats_seen = 0;
  int drained = 0;

  always @(posedge core_clk) begin
    if (!core_reset && result_ready) begin
      if (ready_count >= snapshots) begin
        fail("result_ready with no snapshot open");
      end else begin
        ready_cycle[ready_count] = cycle;
        if (saturation !== info_memory[3 + 2 * ready_count][0])
          fail($sformatf("snapshot %0d: saturation %b at result_ready, expected %0b",
                         ready_count, saturation, info_memory[3 + 2 * ready_count][0]));
      end
      ready_count <= ready_count + 1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_reset && drain_valid) begin
      if (beats_seen >= ready_count * BEATS) begin
        fail("drain_valid without a drain read");
      end else if (drain_data !== beat_memory[beats_seen]) begin
        fail($sformatf("snapshot %0d beat %0d: %h, expected %h", beats_seen / BEATS,
                       beats_seen % BEATS, drain_data, beat_memory[beats_seen]));
      end
      beats_seen <= beats_seen + 1;
    end
  end

  initial begin
    wait (!core_reset);
    forever begin
      wait (ready_count > drained);
      @(negedge core_clk);
      for (int b = 0; b < BEATS / 2; b++) begin
        drain_read = 1'b1;
        @(negedge core_clk);
        drain_read = 1'b0;
        @(negedge core_clk);
      end
      // last beat of the last read, then clear the flag for the next snapshot
      repeat (4) @(negedge core_clk);
      saturation_clear = 1'b1;
      @(negedge core_clk);
      saturation_clear = 1'b0;
      repeat (2) @(negedge core_clk);
      drained++;
    end
  end

  // ----------------------------------------------------------------
  // Broadcast: one snapshot at a time, words back to back
  // ----------------------------------------------------------------

  longint start_cycle [MAX_SNAPSHOTS];

  initial begin
    int word;
    int sources;

    if (!$value$plusargs("info=%s", info_file) || !$value$plusargs("words=%s", word_file)
        || !$value$plusargs("beats=%s", beat_file)) begin
      $display("BENCH FAIL: +info, +words and +beats are needed");
      $finish;
    end
    $readmemh(info_file, info_memory);
    $readmemh(word_file, word_memory);
    $readmemh(beat_file, beat_memory);
    snapshots = int'(info_memory[0]);
    engine_index = info_memory[1][1:0];
    if (snapshots < 2 || snapshots > MAX_SNAPSHOTS) begin
      $display("BENCH FAIL: %0d snapshots in %s", snapshots, info_file);
      $finish;
    end

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_reset = 1'b0;
    repeat (4) @(negedge core_clk);

    word = 0;
    for (int k = 0; k < snapshots; k++) begin
      wait (drained == k);
      @(negedge core_clk);
      sources = int'(info_memory[2 + 2 * k]);
      for (int s = 0; s < sources; s++) begin
        while (credits == 0) @(negedge core_clk);
        for (int w = 0; w < WORDS; w++) begin
          if (s == 0 && w == 0) start_cycle[k] = cycle;
          take_credit = (w == 0);
          bcast_valid = 1'b1;
          {bcast_tag, bcast_data} = word_memory[word];
          word++;
          @(negedge core_clk);
        end
        take_credit = 1'b0;
        bcast_valid = 1'b0;
        bcast_data  = '0;
        bcast_tag   = '0;
      end
    end

    wait (drained == snapshots);
    repeat (20) @(negedge core_clk);

    if (ready_count != snapshots)
      fail($sformatf("%0d result_ready pulses for %0d snapshots", ready_count, snapshots));
    if (beats_seen != snapshots * BEATS)
      fail($sformatf("%0d beats for %0d snapshots", beats_seen, snapshots));
    if (releases != word / WORDS)
      fail($sformatf("%0d table_release pulses for %0d sources", releases, word / WORDS));
    if (credits != 2)
      fail($sformatf("%0d credits at the end, expected 2", credits));

    for (int k = 0; k < snapshots; k++)
      $display("FIGURE snapshot %0d sources %0d cycles %0d", k, int'(info_memory[2 + 2 * k]),
               ready_cycle[k] - start_cycle[k]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // ----------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("BENCH FAIL: watchdog after %0d cycles (%0d of %0d snapshots ready, %0d beats)",
             WATCHDOG_CYCLES, ready_count, snapshots, beats_seen);
    $finish;
  end

endmodule
