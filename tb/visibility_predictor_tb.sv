// ------------------------------------------------------------------
// visibility_predictor_tb.sv
// Self-checking testbench of the visibility predictor
// ------------------------------------------------------------------

`timescale 1ns/1ps

module visibility_predictor_tb;

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------

  localparam int BEATS_PER_SNAPSHOT  = 992;
  localparam int COMPLEX_MULTIPLIERS = 3;
  localparam int TERM_INTERVAL       = (8 + COMPLEX_MULTIPLIERS - 1) / COMPLEX_MULTIPLIERS;
  localparam int PLANNED_SOURCE_CYCLES = 124 * TERM_INTERVAL;

  localparam int LOAD_DEPTH = 8192;
  localparam int VIS_DEPTH  = 16384;
  localparam int INFO_DEPTH = 64;

  localparam real WATCHDOG_NS = 400000.0;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;

  // From a RUN beat to the middle of its first source's broadcast
  localparam int BROADCAST_RESET_CYCLES = 80;

  localparam logic [31:0] IDENTITY = 32'h42505631;

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_BUSY        = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  localparam logic [7:0] ADDRESS_IDENTITY = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL  = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS   = 8'h02;

  localparam int EXPECT_ANY  = 0;
  localparam int EXPECT_OK   = 1;
  localparam int EXPECT_BUSY = 2;

  localparam int CORE_RUNNING   = 0;
  localparam int CORE_IN_RESET  = 1;
  localparam int CORE_UNCERTAIN = 2;

  // Settling margins around a core reset edge, as seen from the ring.
  // Synchronizers on both sides and the open transfer make the exact cycle design dependent.
  localparam real CORE_RESET_MARGIN_NS = 100.0;
  localparam int  RING_RESET_MARGIN    = 6;

  // ----------------------------------------------------------------
  // Run options
  // ----------------------------------------------------------------

  string       test_name;
  int unsigned seed = 1;

  // ----------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------

  // Own generator, so runs repeat exactly whatever the simulator does with $urandom.
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    real period;
    int  period_ps;
    int  high_ps;

    if (!$value$plusargs("period_ns=%f", period))
      period = 0.889;
    period_ps = int'(period * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0);
      core_clk = 1'b1;
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // ring phase against core_clk differs from seed to seed
  initial begin
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(1.7 + 0.137 * (phase_seed % 31));
    forever begin
      #2.5;
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
    end
  end

  // last core_clk edge, for the phase between the clocks
  real core_edge_ns = 0.0;

  always @(posedge core_clk)
    core_edge_ns = $realtime;

  // ----------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------

  logic          core_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          load_valid = 1'b0;
  logic [127:0]  load_data = '0;
  logic          load_credit;
  logic          vis_valid;
  logic          vis_ready = 1'b0;
  logic [95:0]   vis_data;
  logic          vis_last;
  logic          ring_in_valid = 1'b0;
  logic [47:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [47:0]   ring_out_data;
  logic          scan_en = 1'b0;
  logic [12:0]   scan_in = '0;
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
  // Errors and end of run
  // ----------------------------------------------------------------

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------

  logic [143:0] load_memory [0:LOAD_DEPTH-1];
  logic [95:0]  vis_memory  [0:VIS_DEPTH-1];
  logic [31:0]  info_memory [0:INFO_DEPTH-1];

  int case_beats;
  int case_snapshots;
  int case_segments;

  task automatic load_case(string name);
    $readmemh($sformatf("tests/cases/%s_load.hex", name), load_memory);
    $readmemh($sformatf("tests/cases/%s_vis.hex", name), vis_memory);
    $readmemh($sformatf("tests/cases/%s_info.hex", name), info_memory);
    case_beats = int'(info_memory[0]);
    case_snapshots = int'(info_memory[1]);
    case_segments = int'(info_memory[2]);
    if (case_beats == 0 || case_beats > LOAD_DEPTH || case_snapshots * BEATS_PER_SNAPSHOT > VIS_DEPTH) begin
      fail($sformatf("case %s could not be read", name));
      finish_run();
    end
  endtask

  function automatic int segment_start(int segment);
    return segment >= case_segments ? case_beats : int'(info_memory[16 + segment]);
  endfunction

  function automatic int snapshot_sources(int snapshot);
    return int'(info_memory[32 + snapshot][15:0]);
  endfunction

  function automatic logic [4:0] snapshot_flags(int snapshot);
    return info_memory[32 + snapshot][20:16];
  endfunction

  function automatic logic [4:0] case_flags();
    logic [4:0] flags;
    flags = '0;
    for (int n = 0; n < case_snapshots; n++)
      flags |= snapshot_flags(n);
    return flags;
  endfunction

  // ----------------------------------------------------------------
  // Core side: load sender, visibility receiver, scoreboard
  // ----------------------------------------------------------------

  real    core_reset_fall_ns = 0.0;
  real    core_reset_rise_ns = 0.0;
  longint core_cycle = 0;
  int     core_reset_cycles = 0;
  int     since_release = -1;
  int     credits = 0;
  int     credits_granted = 0;
  int     last_grant = 0;

  int     send_index = 0;
  int     send_end = 0;
  int     send_pause_percent = 0;
  int     ready_low_percent = 0;
  int     ready_burst_percent = 0;
  int     ready_burst_left = 0;

  int     expected_queue [$];
  int     beat_index = 0;
  int     beats_received = 0;
  int     snapshots_done = 0;
  longint done_cycle [0:63];
  logic [4:0] flags_since_clear = '0;
  int     completed_since_reset = 0;

  int     core_reset_hold = 0;
  bit     core_reset_held = 1'b1;

  always @(negedge core_clk) begin
    logic ready;
    logic [143:0] entry;

    core_cycle++;

    // reset generator; readers in this slot still see the old level
    if (core_reset_hold > 0 || core_reset_held) begin
      if (core_rst_n)
        core_reset_fall_ns = $realtime;
      core_rst_n <= 1'b0;
      if (core_reset_hold > 0)
        core_reset_hold--;
    end else if (!core_rst_n) begin
      core_rst_n <= 1'b1;
      core_reset_rise_ns = $realtime;
      completed_since_reset = 0;
      flags_since_clear = '0;
      send_index = 0;
      send_end = 0;
    end

    if (!core_rst_n) begin
      core_reset_cycles++;
      since_release = -1;
      credits = 0;
      credits_granted = 0;
      expected_queue.delete();
      beat_index = 0;
      load_valid <= 1'b0;
      load_data <= {4{random32()}};
      vis_ready <= chance(50);
      if (core_reset_cycles > 12 && load_credit)
        fail("load_credit pulse while the core is in reset");
      if (core_reset_cycles > 12 && vis_valid)
        fail("vis_valid high while the core is in reset");
    end else begin
      core_reset_cycles = 0;
      since_release++;

      // credits
      if (load_credit) begin
        credits++;
        credits_granted++;
        if (credits_granted == 1 && (since_release < 16 || since_release > 17))
          fail($sformatf("first load_credit %0d cycles after reset release, expected 16 or 17", since_release));
        if (credits_granted > 1 && credits_granted <= 8 && since_release != last_grant + 1)
          fail($sformatf("initial credit %0d not in consecutive cycles", credits_granted));
        last_grant = since_release;
        if (credits > 8)
          fail($sformatf("sender holds %0d credits", credits));
      end

      // load beats
      if (send_index < send_end && credits > 0 && !chance(send_pause_percent)) begin
        entry = load_memory[send_index];
        load_valid <= 1'b1;
        load_data <= entry[127:0];
        credits--;
        if (entry[143])
          expected_queue.push_back(int'(entry[142:128]));
        send_index++;
      end else begin
        load_valid <= 1'b0;
        load_data <= {4{random32()}};
      end
      if (credits < 0)
        fail("sender credit count negative");

      // vis_ready, then the transfer it makes at the next edge
      if (ready_burst_left > 0) begin
        ready_burst_left--;
        ready = 1'b0;
      end else if (chance(ready_burst_percent)) begin
        ready_burst_left = random_range(1, 40);
        ready = 1'b0;
      end else begin
        ready = !chance(ready_low_percent);
      end
      vis_ready <= ready;

      if (vis_valid && ready) begin
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected visibility beat %h", vis_data));
        end else begin
          int snapshot;
          logic [95:0] expected;
          snapshot = expected_queue[0];
          expected = vis_memory[snapshot * BEATS_PER_SNAPSHOT + beat_index];
          if (vis_data !== expected)
            fail($sformatf("snapshot %0d baseline %0d beat %0d expected %h got %h",
                           snapshot, beat_index / 2, beat_index % 2, expected, vis_data));
          if (vis_last !== (beat_index == BEATS_PER_SNAPSHOT - 1))
            fail($sformatf("snapshot %0d baseline %0d beat %0d vis_last %0b",
                           snapshot, beat_index / 2, beat_index % 2, vis_last));
          beats_received++;
          beat_index++;
          if (beat_index == BEATS_PER_SNAPSHOT) begin
            beat_index = 0;
            void'(expected_queue.pop_front());
            if (snapshots_done < 64)
              done_cycle[snapshots_done] = core_cycle;
            snapshots_done++;
            completed_since_reset++;
            flags_since_clear |= snapshot_flags(snapshot);
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------

  logic [47:0] ring_request_queue [$];
  int          ring_request_mode  [$];
  logic [48:0] ring_response_queue [$];
  bit          ring_background = 1'b0;

  logic [47:0] ring_pipe_word  [0:1];
  bit          ring_pipe_valid [0:1];
  bit          ring_pipe_request [0:1];
  int          ring_pipe_mode  [0:1];

  int          ring_reset_cycles = 0;
  int          ring_since_release = 0;
  logic [31:0] control_value = '0;
  bit          control_known = 1'b1;
  bit          status_check = 1'b0;
  logic [15:0] status_expected = '0;
  logic [15:0] status_mask = '1;

  initial begin
    ring_pipe_valid[0] = 1'b0;
    ring_pipe_valid[1] = 1'b0;
    ring_pipe_request[0] = 1'b0;
    ring_pipe_request[1] = 1'b0;
  end

  function automatic int core_state();
    if (!core_rst_n && $realtime - core_reset_fall_ns > CORE_RESET_MARGIN_NS)
      return CORE_IN_RESET;
    if (core_rst_n && $realtime - core_reset_rise_ns > CORE_RESET_MARGIN_NS)
      return CORE_RUNNING;
    return CORE_UNCERTAIN;
  endfunction

  function automatic logic [47:0] ring_word(bit pending, bit write, logic [3:0] hop,
                                            logic [7:0] address, logic [31:0] data);
    return {pending, write, 2'b00, hop, address, data};
  endfunction

  function automatic logic [47:0] random_word();
    logic [31:0] high;
    high = random32();
    return {high[15:0], random32()};
  endfunction

  function automatic logic [47:0] background_word();
    int          kind;
    logic [47:0] word;
    word = random_word();
    kind = random_range(0, 5);
    case (kind)
      0: word = ring_word(1'b1, 1'b0, 4'd0, ADDRESS_IDENTITY, word[31:0]);
      1: word = ring_word(1'b1, 1'b0, 4'd0, ADDRESS_CONTROL, word[31:0]);
      2: word = ring_word(1'b1, 1'b0, 4'd0, ADDRESS_STATUS, word[31:0]);
      3: word = ring_word(1'b1, 1'b0, 4'd0, 8'(random_range(3, 255)), word[31:0]);
      4: begin
        word[47] = 1'b1;
        word[43:40] = 4'(random_range(1, 15));
      end
      default: word[47] = 1'b0;
    endcase
    if (kind < 4)
      word[45:44] = 2'(random32());
    return word;
  endfunction

  task automatic check_ring_response(logic [47:0] sent, logic [47:0] got, int mode);
    logic [47:0] expected;
    logic [1:0]  status;
    logic [31:0] data;
    int          state;
    string       name;

    name = $sformatf("ring word %h: got %h", sent, got);
    if (!sent[47]) begin
      if (got !== sent)
        fail($sformatf("%s, a served word must pass unchanged", name));
      return;
    end
    if (sent[43:40] != 4'd0) begin
      expected = sent;
      expected[43:40] = sent[43:40] - 4'd1;
      if (got !== expected)
        fail($sformatf("%s, expected %h (forwarded, hop - 1)", name, expected));
      return;
    end

    if (got[47] !== 1'b0 || got[46] !== sent[46] || got[43:40] !== 4'd0 || got[39:32] !== sent[39:32])
      fail($sformatf("%s, served word header wrong", name));
    status = got[45:44];
    data = got[31:0];
    state = core_state();

    case (sent[39:32])
      ADDRESS_IDENTITY: begin
        if (status !== STATUS_OK || data !== IDENTITY)
          fail($sformatf("%s, IDENTITY expects status OK and %h", name, IDENTITY));
      end
      ADDRESS_CONTROL: begin
        if (state == CORE_IN_RESET && status !== STATUS_BUSY)
          fail($sformatf("%s, CONTROL must be BUSY while the core is in reset", name));
        else if (status !== STATUS_OK && status !== STATUS_BUSY)
          fail($sformatf("%s, CONTROL status %0d", name, status));
        else if (sent[46]) begin
          if (mode == EXPECT_OK && status !== STATUS_OK)
            fail($sformatf("%s, CONTROL write expected OK", name));
          if (mode == EXPECT_BUSY && status !== STATUS_BUSY)
            fail($sformatf("%s, CONTROL write expected BUSY", name));
          if (status === STATUS_OK) begin
            control_value = sent[31:0];
            control_known = 1'b1;
          end
        end else begin
          if (state == CORE_RUNNING && status !== STATUS_OK)
            fail($sformatf("%s, CONTROL read expected OK", name));
          if (status === STATUS_OK && control_known && data !== control_value)
            fail($sformatf("%s, CONTROL read expected %h", name, control_value));
        end
      end
      ADDRESS_STATUS: begin
        if (state == CORE_IN_RESET && status !== STATUS_BUSY)
          fail($sformatf("%s, STATUS must be BUSY while the core is in reset", name));
        else if (state == CORE_RUNNING && status !== STATUS_OK)
          fail($sformatf("%s, STATUS read expected OK", name));
        else if (status !== STATUS_OK && status !== STATUS_BUSY)
          fail($sformatf("%s, STATUS status %0d", name, status));
        if (status === STATUS_OK) begin
          if (data[31:16] !== 16'd0 || data[7:6] !== 2'd0)
            fail($sformatf("%s, STATUS reserved bits set", name));
          if (status_check && (data[15:0] & status_mask) !== (status_expected & status_mask))
            fail($sformatf("%s, STATUS expected count %0d flags %02h, got count %0d flags %02h",
                           name, status_expected[15:8], status_expected[5:0], data[15:8], data[5:0]));
        end
      end
      default: begin
        if (status !== STATUS_NO_REGISTER)
          fail($sformatf("%s, expected NO_REGISTER", name));
      end
    endcase
  endtask

  int ring_reset_hold = 0;
  bit ring_reset_held = 1'b1;

  always @(negedge ring_clk) begin
    logic [47:0] word;
    bit          window;
    bit          holding;

    // requests queued during a reset go out in the first cycle after it
    holding = ring_reset_hold > 0 || ring_reset_held;
    if (holding) begin
      ring_rst_n <= 1'b0;
      if (ring_reset_hold > 0)
        ring_reset_hold--;
    end else begin
      ring_rst_n <= 1'b1;
    end

    // reset state
    if (!ring_rst_n) begin
      ring_reset_cycles++;
      ring_since_release = 0;
      control_value = '0;
      control_known = 1'b0;
    end else begin
      ring_reset_cycles = 0;
      if (ring_since_release < 1000)
        ring_since_release++;
      if (ring_since_release == RING_RESET_MARGIN + 1)
        control_known = 1'b1;
    end
    window = !ring_rst_n || ring_since_release <= RING_RESET_MARGIN;

    // word sent two cycles ago
    if (ring_pipe_valid[1]) begin
      if (ring_out_valid) begin
        check_ring_response(ring_pipe_word[1], ring_out_data, ring_pipe_mode[1]);
      end else if (!window) begin
        fail($sformatf("ring word %h not returned after 2 ring_clk cycles", ring_pipe_word[1]));
      end
      if (ring_pipe_request[1])
        ring_response_queue.push_back({!ring_out_valid, ring_out_data});
    end else if (ring_out_valid && !(!ring_rst_n && ring_reset_cycles <= 3)) begin
      fail($sformatf("ring_out_valid with no word sent 2 cycles before (%h)", ring_out_data));
    end
    if (!ring_rst_n && ring_reset_cycles > 3 && ring_out_valid)
      fail("ring_out_valid during ring reset");

    ring_pipe_word[1] = ring_pipe_word[0];
    ring_pipe_valid[1] = ring_pipe_valid[0];
    ring_pipe_request[1] = ring_pipe_request[0];
    ring_pipe_mode[1] = ring_pipe_mode[0];

    // next word
    ring_pipe_valid[0] = 1'b0;
    ring_pipe_request[0] = 1'b0;
    ring_pipe_mode[0] = EXPECT_ANY;
    word = random_word();
    if (ring_request_queue.size() != 0 && !holding) begin
      word = ring_request_queue.pop_front();
      ring_pipe_mode[0] = ring_request_mode.pop_front();
      ring_pipe_valid[0] = 1'b1;
      ring_pipe_request[0] = 1'b1;
    end else if (ring_background && chance(30)) begin
      word = background_word();
      ring_pipe_valid[0] = 1'b1;
    end
    ring_pipe_word[0] = word;
    ring_in_valid <= ring_pipe_valid[0];
    ring_in_data <= word;
  end

  // ----------------------------------------------------------------
  // Sequencing tasks
  // ----------------------------------------------------------------

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // The clocked processes drive the resets; these tasks return once the new level is on the pin.
  task automatic core_reset_assert();
    core_reset_held = 1'b1;
    wait (!core_rst_n);
  endtask

  task automatic core_reset_release();
    core_reset_held = 1'b0;
    wait (core_rst_n);
  endtask

  task automatic core_reset(int cycles);
    core_reset_hold = cycles;
    wait (!core_rst_n);
    wait (core_rst_n);
  endtask

  // Queue words in consecutive ring cycles and wait for every answer.
  task automatic ring_send(logic [47:0] word, int mode);
    ring_request_queue.push_back(word);
    ring_request_mode.push_back(mode);
  endtask

  task automatic ring_collect(int count, output logic [48:0] responses [4]);
    int waited;
    waited = 0;
    while (ring_response_queue.size() < count && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_response_queue.size() < count)
      fail("ring master got no answer");
    for (int n = 0; n < 4; n++)
      responses[n] = (n < count && ring_response_queue.size() != 0) ? ring_response_queue.pop_front() : '1;
  endtask

  task automatic ring_access(logic [47:0] word, int mode, output logic [48:0] response);
    logic [48:0] responses [4];
    ring_send(word, mode);
    ring_collect(1, responses);
    response = responses[0];
  endtask

  task automatic ring_read(logic [7:0] address, int mode, output logic [1:0] status, output logic [31:0] data);
    logic [48:0] response;
    ring_access(ring_word(1'b1, 1'b0, 4'd0, address, random32()), mode, response);
    status = response[48] ? 2'd3 : response[45:44];
    data = response[31:0];
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value, int mode, output logic [1:0] status);
    logic [48:0] response;
    ring_access(ring_word(1'b1, 1'b1, 4'd0, address, value), mode, response);
    status = response[48] ? 2'd3 : response[45:44];
  endtask

  // Read STATUS once the crossing has settled and compare count and flags.
  task automatic check_status(int completed, logic [4:0] flags, bit in_progress = 1'b0,
                              logic [15:0] mask = 16'hFFFF);
    logic [1:0]  status;
    logic [31:0] data;
    #300;
    status_expected = {8'(completed), 2'b00, in_progress, flags};
    status_mask = mask;
    status_check = 1'b1;
    ring_read(ADDRESS_STATUS, EXPECT_OK, status, data);
    status_check = 1'b0;
    if (status !== STATUS_OK)
      fail($sformatf("STATUS read status %0d", status));
  endtask

  task automatic send_segments(int first, int last);
    send_index = segment_start(first);
    send_end = segment_start(last + 1);
  endtask

  task automatic wait_idle(int limit_cycles);
    int waited;
    waited = 0;
    while ((send_index < send_end || expected_queue.size() != 0) && waited < limit_cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (send_index < send_end || expected_queue.size() != 0)
      fail($sformatf("timeout with %0d snapshots outstanding, beat %0d of the current one",
                     expected_queue.size(), beat_index));
    core_wait(20);
    if (vis_valid)
      fail("vis_valid high with no snapshot outstanding");
  endtask

  task automatic start_up();
    core_reset_held = 1'b0;
    ring_reset_held = 1'b0;
    core_reset_hold = CORE_RESET_CYCLES;
    ring_reset_hold = RING_RESET_CYCLES;
    wait (core_rst_n && ring_rst_n);
    #(2.0 * CORE_RESET_MARGIN_NS);
  endtask

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------

  task automatic test_workload();
    longint first;
    longint second;
    int     extra_sources;
    int     source_cycles;

    load_case("workload");
    send_segments(0, 0);
    wait_idle(200000);
    if (snapshots_done != 3) begin
      fail("workload needs three snapshots");
      return;
    end

    // first snapshot warms the pipeline; the two after it give the marginal cost
    first = done_cycle[1] - done_cycle[0];
    second = done_cycle[2] - done_cycle[1];
    extra_sources = snapshot_sources(2) - snapshot_sources(1);
    source_cycles = int'((second - first + extra_sources / 2) / extra_sources);
    $display("snapshot intervals %0d cycles (%0d sources) and %0d cycles (%0d sources)",
             first, snapshot_sources(1), second, snapshot_sources(2));
    $display("FIGURE source_cycles %0d", source_cycles);
    $display("FIGURE planned_source_cycles %0d", PLANNED_SOURCE_CYCLES);
    $display("FIGURE cycles %0d", done_cycle[2]);
    if (source_cycles > PLANNED_SOURCE_CYCLES)
      $display("note: %0d cycles per source exceeds the plan of %0d", source_cycles, PLANNED_SOURCE_CYCLES);
    check_status(case_snapshots, case_flags());
  endtask

  task automatic test_stalls();
    load_case("stalls");
    send_pause_percent = (seed % 2 == 1) ? 30 : 60;
    ready_low_percent = (seed % 2 == 1) ? 35 : 10;
    ready_burst_percent = (seed % 2 == 1) ? 1 : 4;
    ring_background = 1'b1;
    send_segments(0, 0);
    wait_idle(400000);
    ring_background = 1'b0;
    check_status(case_snapshots, case_flags());
  endtask

  task automatic test_edges();
    load_case("edges");
    ready_low_percent = 20;
    ring_background = 1'b1;
    send_segments(0, 0);
    wait_idle(300000);
    ring_background = 1'b0;
    check_status(case_snapshots, case_flags());
  endtask

  task automatic test_sources256();
    load_case("sources256");
    send_segments(0, 0);

    // mid-way through the first snapshot nothing has completed yet
    wait (send_index > 800);
    core_wait(20000);
    if (beats_received != 0)
      fail("output before the 256-source snapshot could have finished");
    check_status(0, 5'd0, 1'b1, 16'hFF20);
    wait_idle(400000);
    check_status(2, snapshot_flags(0) | snapshot_flags(1));
  endtask

  task automatic test_ring();
    logic [1:0]  status;
    logic [31:0] data;
    logic [48:0] response;
    logic [48:0] responses [4];

    load_case("ring");

    // registers at rest
    ring_read(ADDRESS_IDENTITY, EXPECT_OK, status, data);
    ring_read(ADDRESS_CONTROL, EXPECT_OK, status, data);
    if (data !== 32'd0)
      fail($sformatf("CONTROL after reset reads %h", data));
    ring_read(8'h03, EXPECT_ANY, status, data);
    ring_read(8'h7F, EXPECT_ANY, status, data);
    ring_read(8'hFF, EXPECT_ANY, status, data);
    check_status(0, 5'd0);

    // forwarding and pass-through
    for (int hop = 1; hop < 16; hop++)
      ring_access(ring_word(1'b1, hop[0], 4'(hop), 8'(random32()), random32()), EXPECT_ANY, response);
    ring_access({2'b01, 2'b10, 4'd0, ADDRESS_CONTROL, random32()}, EXPECT_ANY, response);
    ring_access({2'b00, 2'b01, 4'd5, ADDRESS_STATUS, random32()}, EXPECT_ANY, response);

    // CONTROL write and read back
    ring_write(ADDRESS_CONTROL, 32'hA5C3_0F00, EXPECT_OK, status);
    ring_read(ADDRESS_CONTROL, EXPECT_OK, status, data);
    #300;
    ring_write(ADDRESS_CONTROL, 32'h5A3C_F0FE, EXPECT_OK, status);
    ring_read(ADDRESS_CONTROL, EXPECT_OK, status, data);

    // second write back to back is BUSY and has no effect
    #300;
    ring_send(ring_word(1'b1, 1'b1, 4'd0, ADDRESS_CONTROL, 32'h0000_1234), EXPECT_OK);
    ring_send(ring_word(1'b1, 1'b1, 4'd0, ADDRESS_CONTROL, 32'h0000_5678), EXPECT_BUSY);
    ring_send(ring_word(1'b1, 1'b0, 4'd0, ADDRESS_CONTROL, 32'h0), EXPECT_OK);
    ring_collect(3, responses);
    #300;
    ring_read(ADDRESS_CONTROL, EXPECT_OK, status, data);
    if (data !== 32'h0000_1234)
      fail($sformatf("CONTROL reads %h after a BUSY write, expected 00001234", data));

    // saturating snapshot, then clear
    send_segments(0, 0);
    wait_idle(100000);
    check_status(1, snapshot_flags(0));
    #300;
    ring_write(ADDRESS_CONTROL, 32'h0000_0001, EXPECT_OK, status);
    flags_since_clear = '0;
    check_status(1, 5'd0);
    ring_read(ADDRESS_CONTROL, EXPECT_OK, status, data);

    // flags set again with CONTROL still holding the clear bit
    send_segments(1, 1);
    wait_idle(100000);
    check_status(2, snapshot_flags(1));
    ring_write(ADDRESS_CONTROL, 32'h0000_0000, EXPECT_OK, status);
    check_status(2, snapshot_flags(1));
    ring_write(ADDRESS_CONTROL, 32'h8000_0001, EXPECT_OK, status);
    check_status(2, 5'd0);

    // BUSY while the core is held in reset
    core_reset_assert();
    #(CORE_RESET_MARGIN_NS + 20.0);
    ring_read(ADDRESS_CONTROL, EXPECT_BUSY, status, data);
    ring_read(ADDRESS_STATUS, EXPECT_BUSY, status, data);
    ring_write(ADDRESS_CONTROL, 32'h0000_00F0, EXPECT_BUSY, status);
    ring_read(ADDRESS_IDENTITY, EXPECT_OK, status, data);
    ring_read(8'h40, EXPECT_ANY, status, data);
    #100;
    core_reset_release();
    #(CORE_RESET_MARGIN_NS + 20.0);
    ring_read(ADDRESS_CONTROL, EXPECT_OK, status, data);
    if (data !== 32'h8000_0001)
      fail($sformatf("CONTROL reads %h after a core reset, expected 80000001", data));
    check_status(0, 5'd0);

    // core works after the reset
    send_segments(2, 2);
    wait_idle(100000);
    check_status(1, snapshot_flags(2));
  endtask

  // Core reset mid-load, mid-drain and mid-traffic, ring reset alone, both together.
  task automatic test_resets();
    int point;
    logic [1:0]  status;
    logic [31:0] data;
    logic [48:0] response;

    load_case("resets");
    ring_background = 1'b1;
    ready_low_percent = (seed % 2 == 1) ? 0 : 25;

    // core reset in mid-load
    point = random_range(50, segment_start(1) - 50);
    send_segments(0, 0);
    wait (send_index >= point);
    core_reset(CORE_RESET_CYCLES);
    send_segments(0, 0);
    wait_idle(100000);

    // core reset in mid-drain
    send_segments(1, 1);
    wait (expected_queue.size() != 0);
    point = random_range(2, BEATS_PER_SNAPSHOT - 2);
    wait (beat_index >= point);
    core_reset(CORE_RESET_CYCLES);
    if (beat_index != 0)
      fail("receiver kept a partial snapshot over the reset");
    send_segments(1, 1);
    wait_idle(100000);

    // ring reset alone, core traffic goes on
    send_segments(2, 2);
    core_wait(random_range(600, 3000));
    ring_background = 1'b0;
    ring_wait(2);
    ring_reset_hold = RING_RESET_CYCLES;
    wait (!ring_rst_n);
    ring_access(ring_word(1'b1, 1'b0, 4'd0, ADDRESS_IDENTITY, 32'h0), EXPECT_ANY, response);
    for (int attempt = 0; attempt < 4 && response[48]; attempt++)
      ring_access(ring_word(1'b1, 1'b0, 4'd0, ADDRESS_IDENTITY, 32'h0), EXPECT_ANY, response);
    if (response[48])
      fail("ring node does not answer after its reset");
    ring_read(ADDRESS_CONTROL, EXPECT_ANY, status, data);
    ring_background = 1'b1;
    wait_idle(100000);

    // both resets together from a random start
    send_segments(3, 3);
    core_wait(random_range(100, 4000));
    core_reset_hold = CORE_RESET_CYCLES;
    #(random32() % 5);
    ring_reset_hold = RING_RESET_CYCLES;
    wait (!ring_rst_n);
    ring_send(ring_word(1'b1, 1'b0, 4'd0, ADDRESS_IDENTITY, 32'h0), EXPECT_ANY);
    wait (ring_rst_n);
    wait (core_rst_n);
    ring_wait(4);
    ring_response_queue.delete();
    send_segments(3, 3);
    wait_idle(100000);

    // core reset alone in mid-traffic
    send_segments(4, 4);
    core_wait(random_range(700, 5000));
    core_reset(CORE_RESET_CYCLES);
    send_segments(4, 5);
    wait_idle(200000);

    ring_background = 1'b0;
    check_status(completed_since_reset, flags_since_clear);
  endtask

  // Step each reset over the cycles of a CONTROL transfer between the clocks.
  task automatic test_sweep();
    logic [1:0]  status;
    logic [31:0] data;
    logic [48:0] response;

    load_case("sweep");

    for (int offset = 0; offset < 96; offset++) begin
      ring_write(ADDRESS_CONTROL, 32'(offset) << 8 | 32'(offset % 2), EXPECT_OK, status);
      core_wait(offset);
      core_reset(CORE_RESET_CYCLES);
      ring_read(ADDRESS_STATUS, EXPECT_ANY, status, data);
      #(CORE_RESET_MARGIN_NS + 50.0);
      ring_write(ADDRESS_CONTROL, 32'hC000_0000 | 32'(offset), EXPECT_OK, status);
      ring_read(ADDRESS_CONTROL, EXPECT_OK, status, data);
      check_status(0, 5'd0);
    end

    for (int offset = 0; offset < 16; offset++) begin
      ring_write(ADDRESS_CONTROL, 32'h0001_0000 | 32'(offset), EXPECT_OK, status);
      ring_wait(offset);
      ring_reset_hold = RING_RESET_CYCLES;
      wait (!ring_rst_n);
      ring_access(ring_word(1'b1, 1'b0, 4'd0, ADDRESS_CONTROL, 32'h0), EXPECT_ANY, response);
      ring_wait(RING_RESET_MARGIN + 1);
      ring_read(ADDRESS_CONTROL, EXPECT_OK, status, data);
      if (data !== 32'd0)
        fail($sformatf("CONTROL reads %h after a ring reset", data));
      #200;
      ring_write(ADDRESS_CONTROL, 32'h0002_0000 | 32'(offset), EXPECT_OK, status);
      ring_read(ADDRESS_CONTROL, EXPECT_OK, status, data);
      check_status(0, 5'd0);
    end

    // core still computes
    send_segments(0, 0);
    wait_idle(100000);
    check_status(1, snapshot_flags(0));

    // Core reset over successive cycles of a source's broadcast, then an empty
    // snapshot. A reset between the two JC rows leaves a JC tag in the Jones
    // result pipeline, and the marker must still go out alone.
    for (int offset = 0; offset < 8; offset++) begin
      send_segments(1, 1);
      wait (send_index == send_end);
      core_wait(BROADCAST_RESET_CYCLES + offset);
      core_reset(CORE_RESET_CYCLES);
      send_segments(2, 2);
      wait_idle(20000);
    end
    check_status(1, 5'd0);
  endtask

  task automatic check_reset_status(logic [48:0] response, logic [15:0] expected, string name, real phase_ns);
    if (response[48])
      fail($sformatf("%s not returned (R0 %0.3f ns after a core_clk edge)", name, phase_ns));
    else if (response[45:44] !== STATUS_OK || response[31:0] !== {16'd0, expected})
      fail($sformatf("%s returned status %0d data %h, expected OK and %h (R0 %0.3f ns after a core_clk edge)",
                     name, response[45:44], response[31:0], {16'd0, expected}, phase_ns));
  endtask

  // Ring reset of the minimum length, then STATUS reads sampled at R0 + 4 to
  // R0 + 7 and one later. The core is idle, so each must return its STATUS.
  task automatic ring_reset_status_reads(logic [15:0] expected, string label,
                                         inout real phase_low, inout real phase_high);
    logic [47:0] reads [4];
    logic [48:0] responses [4];
    logic [48:0] response;
    real         release_ns;
    real         period_ns;
    real         phase_ns;
    int          edge_index;

    ring_reset_hold = RING_RESET_CYCLES;
    wait (!ring_rst_n);
    wait (ring_rst_n);

    // R0, the first edge after the pin rises
    @(posedge ring_clk);
    release_ns = $realtime;
    phase_ns = release_ns - core_edge_ns;
    phase_low = phase_ns < phase_low ? phase_ns : phase_low;
    phase_high = phase_ns > phase_high ? phase_ns : phase_high;
    @(posedge ring_clk);
    period_ns = $realtime - release_ns;
    repeat (2) @(posedge ring_clk);

    // Queue the reads at R0 + 3 so that they leave at the falling edges before
    // R0 + 4 to R0 + 7. The background check lets the word sampled at R0 + 4
    // go unanswered, so every answer is checked here.
    ring_response_queue.delete();
    for (int n = 0; n < 4; n++) begin
      reads[n] = ring_word(1'b1, 1'b0, 4'd0, ADDRESS_STATUS, random32());
      ring_send(reads[n], EXPECT_OK);
    end
    @(posedge ring_clk);
    edge_index = int'(($realtime - release_ns) / period_ns);
    if (edge_index != 4 || ring_in_valid !== 1'b1 || ring_in_data !== reads[0])
      fail($sformatf("%s: first STATUS read not at the ring input at R0 + 4", label));
    ring_collect(4, responses);
    for (int n = 0; n < 4; n++)
      check_reset_status(responses[n], expected, $sformatf("%s: STATUS read at R0 + %0d", label, edge_index + n),
                         phase_ns);

    // one after a full transfer
    ring_wait(1);
    @(posedge ring_clk);
    edge_index = int'(($realtime - release_ns) / period_ns) + 1;
    ring_access(ring_word(1'b1, 1'b0, 4'd0, ADDRESS_STATUS, random32()), EXPECT_OK, response);
    check_reset_status(response, expected, $sformatf("%s: STATUS read at R0 + %0d", label, edge_index), phase_ns);
  endtask

  // Ring reset alone while the core idles with STATUS set, stepped over the
  // STATUS transfer. Each ring cycle moves R0 by 0.62 of a core_clk cycle, so
  // the steps also cover the phase between the clocks.
  task automatic test_ring_reset_status();
    logic [1:0]  status;
    logic [31:0] data;
    logic [15:0] expected;
    real         phase_low;
    real         phase_high;

    load_case("ring");
    phase_low = 1.0e9;
    phase_high = 0.0;

    // saturating snapshot, core idle
    send_segments(0, 0);
    wait_idle(100000);
    check_status(1, snapshot_flags(0));
    expected = {8'd1, 3'b000, snapshot_flags(0)};

    // reset after a STATUS read
    for (int offset = 0; offset < 12; offset++) begin
      ring_read(ADDRESS_STATUS, EXPECT_OK, status, data);
      repeat (offset + 1) @(posedge ring_clk);
      ring_reset_status_reads(expected, $sformatf("after a STATUS read, offset %0d", offset),
                              phase_low, phase_high);
    end

    // Reset after a CONTROL write without a clear. The reset falls from the
    // edge after the write is served, while it waits or is in transfer.
    for (int offset = 0; offset < 12; offset++) begin
      @(posedge ring_clk);
      ring_send(ring_word(1'b1, 1'b1, 4'd0, ADDRESS_CONTROL, random32() & ~32'd1), EXPECT_OK);
      repeat (offset + 1) @(posedge ring_clk);
      ring_reset_status_reads(expected, $sformatf("after a CONTROL write, offset %0d", offset),
                              phase_low, phase_high);
    end

    // flags cleared, count kept
    ring_write(ADDRESS_CONTROL, 32'h0000_0001, EXPECT_OK, status);
    flags_since_clear = '0;
    check_status(1, 5'd0);
    expected = 16'h0100;

    // Reset after a CONTROL write with the clear bit, which changes nothing
    // now that the flags are clear.
    for (int offset = 0; offset < 12; offset++) begin
      @(posedge ring_clk);
      ring_send(ring_word(1'b1, 1'b1, 4'd0, ADDRESS_CONTROL, random32() | 32'd1), EXPECT_OK);
      repeat (offset + 1) @(posedge ring_clk);
      ring_reset_status_reads(expected, $sformatf("after a clearing CONTROL write, offset %0d", offset),
                              phase_low, phase_high);
    end
    $display("ring resets with R0 %0.3f to %0.3f ns after a core_clk edge", phase_low, phase_high);

    // core still computes
    send_segments(1, 1);
    wait_idle(100000);
    check_status(2, snapshot_flags(1));
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    void'(random32());

    start_up();
    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "edges":      test_edges();
      "sources256": test_sources256();
      "ring":       test_ring();
      "resets":     test_resets();
      "sweep":      test_sweep();
      "ring_reset_status": test_ring_reset_status();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    ring_wait(4);
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns in test %s", WATCHDOG_NS, test_name));
    finish_run();
  end

endmodule
