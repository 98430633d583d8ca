// Sustained workload with the stall raised by all three of its causes from the ports.
`timescale 1ns/1ps

`ifdef NETLIST
`include "stall_workload_netlist.svh"
`else
`define STALL_HW_Q     dut.u_dose_buffer.hw_q
`define STALL_STARVE_Q dut.u_feeder.starve_q
`define STALL_PAUSE_Q  dut.u_regs.pause_q
`define STALL_GATES       0
`define STALL_TILE_GATES  0
`endif

module dmod_stall_workload_tb;

  localparam int MAX_LINES = 32768;
  localparam int TILES = 8;
  localparam int SETTLE_CYCLES = 64;
  localparam int FOLLOW_WINDOW = 16;

  // CLOCKS AND PORTS
  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         preset_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic [63:0]  beam_data;
  logic         beam_valid;
  logic         beam_ready = 1'b0;
  logic         beam_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  always #0.4705 clk_core = ~clk_core;
  always #5 pclk = ~pclk;

  dmod_top dut (.*);

  // SETTINGS
  string       case_dir;
  int          ready_percent;    // chance of beam_ready high in a cycle of an open phase
  int          open_max;         // longest open phase, in clk_core cycles
  int          fill_max;         // fill phase given up after this many clk_core cycles
  int          gap_percent;      // chance of a gap before a stream beat
  int          gap_max;          // longest gap, in clk_core cycles
  int          pause_gap_max;    // longest time between pauses, in pclk cycles
  int          pause_max;        // longest pause after its write, in pclk cycles
  int          word_limit;
  int          max_latency;
  int          probe_delay;
  int          corrupt_word;

  // CASE FILES
  logic [31:0]  counts [0:4];
  logic [43:0]  apb_lines [0:MAX_LINES-1];
  logic [129:0] stream_lines [0:MAX_LINES-1];
  logic [64:0]  expect_lines [0:MAX_LINES-1];
  int           expected_words;

  // APB MASTER
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // CYCLE COUNT
  int cycle = 0;
  bit running = 1'b0;
  bit draining = 1'b0;

  always @(posedge clk_core) begin
    cycle++;
  end

  // CONDITION REGISTERS
  // Sampled at the falling edge, one entry per cycle from time 0, so the entries line up with
  // the hold history that every gate probe keeps.
  bit cause_hw [$];
  bit cause_starve [$];
  bit cause_pause [$];
  int first_entry = -1;
  int last_entry = -1;
  int unknown_conditions = 0;

  always @(negedge clk_core) begin
    logic hw;
    logic starve;
    logic pause;
    hw = `STALL_HW_Q;
    starve = `STALL_STARVE_Q;
    pause = `STALL_PAUSE_Q;
    if (running && $isunknown({hw, starve, pause})) begin
      unknown_conditions++;
    end
    cause_hw.push_back(running && hw === 1'b1);
    cause_starve.push_back(running && starve === 1'b1);
    cause_pause.push_back(running && pause === 1'b1);
    dmod_stall_probe_pkg::conditions.push_back(running && (hw | starve | pause) === 1'b1);
  end

  // BEAM SINK
  // beam_ready stays low in a fill phase until the high-water condition is raised, then it is
  // random for an open phase of random length. Without the fill a sink faster than the pipeline
  // never brings the buffer to its mark. A fill is given up after fill_max cycles, because the
  // last rows of a case may not reach the mark.
  int words = 0;
  int mismatches = 0;
  int ready_cycles = 0;
  int fills = 0;
  bit filling = 1'b1;
  int phase_left = -1;

  always @(posedge clk_core) begin
    if (running) begin
      if (beam_valid === 1'b1 && beam_ready) begin
        logic [64:0] expected;
        expected = expect_lines[words];
        if (words == corrupt_word) begin
          expected[0] = !expected[0];
        end
        if (words >= expected_words) begin
          if (expected_words == counts[2]) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("extra beam word %0d: %h last %b", words, beam_data, beam_last);
            end
          end
        end else if ({beam_last, beam_data} !== expected) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("word %0d (row %0d, word %0d): got %b %h, expected %b %h", words, words / 32, words % 32,
                     beam_last, beam_data, expected[64], expected[63:0]);
          end
        end
        if (words < expected_words || expected_words == counts[2]) words++;
      end
      if (phase_left < 0) begin
        phase_left = fill_max;
      end else if (phase_left > 0) begin
        phase_left--;
      end
      if (filling && (cause_hw[$] || phase_left == 0)) begin
        filling = 1'b0;
        phase_left = $urandom_range(open_max, 1);
      end else if (!filling && phase_left == 0) begin
        filling = 1'b1;
        fills++;
        phase_left = fill_max;
      end
      beam_ready <= draining || (!filling && $urandom_range(99) < ready_percent);
      ready_cycles += beam_ready;
    end else begin
      beam_ready <= 1'b0;
    end
  end

  // STREAM WITH GAPS
  int gap_cycles = 0;
  int gaps = 0;
  bit stream_stop = 1'b0;

  task automatic drive_stream();
    for (int beat = 0; beat < counts[1] && !stream_stop; beat++) begin
      if ($urandom_range(99) < gap_percent) begin
        int gap;
        gap = $urandom_range(gap_max, 1);
        gaps++;
        gap_cycles += gap;
        repeat (gap) @(posedge clk_core);
      end
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= stream_lines[beat][129];
      s_axis_tlast <= stream_lines[beat][128];
      s_axis_tdata <= stream_lines[beat][127:0];
      do begin
        @(posedge clk_core);
      end while (s_axis_tready !== 1'b1 && !stream_stop);
      s_axis_tvalid <= 1'b0;
    end
  endtask

  // PAUSES OVER APB
  // CTRL keeps run set, and each pause ends with a write of run alone before the next starts.
  int pause_writes = 0;
  int pause_errors = 0;

  task automatic drive_pauses();
    logic [31:0] data;
    logic        error;
    while (running && !draining) begin
      repeat ($urandom_range(pause_gap_max, 1)) @(posedge pclk);
      if (!running || draining) begin
        break;
      end
      apb_access(1'b1, 12'h000, 32'h3, data, error);
      pause_errors += error;
      repeat ($urandom_range(pause_max, 0)) @(posedge pclk);
      apb_access(1'b1, 12'h000, 32'h1, data, error);
      pause_errors += error;
      pause_writes++;
    end
  endtask

  // LATENCY
  // For each change of the conditions, the cycles to the first edge at which a gate follows it.
  // The search for a change starts after the gate followed the change before, so a short pulse
  // is measured at both of its ends. A hold seen probe_delay cycles late models a slow probe.
  function automatic bit gate_hold(int id, int entry);
    int seen;
    seen = entry - probe_delay;
    if (seen < 0 || seen >= dmod_stall_probe_pkg::gate_holds[id].size()) begin
      return 1'b0;
    end
    return dmod_stall_probe_pkg::gate_holds[id][seen];
  endfunction

  function automatic void gate_latency(int id, output int worst_raise, output int worst_release,
                                       output int raises, output int releases, output int stray_holds);
    int followed;
    followed = first_entry;
    worst_raise = 0;
    worst_release = 0;
    raises = 0;
    releases = 0;
    stray_holds = 0;
    for (int e = first_entry + 1; e <= last_entry - FOLLOW_WINDOW; e++) begin
      bit level;
      level = dmod_stall_probe_pkg::conditions[e];
      if (level != dmod_stall_probe_pkg::conditions[e-1]) begin
        int f;
        f = (followed + 1 > e) ? followed + 1 : e;
        while (f < last_entry && gate_hold(id, f) != level) begin
          f++;
        end
        if (level) begin
          raises++;
          if (f - e > worst_raise) worst_raise = f - e;
        end else begin
          releases++;
          if (f - e > worst_release) worst_release = f - e;
        end
        followed = f;
      end
    end

    // A hold with no condition in the cycles before it comes from an enable other than the stall.
    for (int f = first_entry + FOLLOW_WINDOW; f <= last_entry; f++) begin
      if (gate_hold(id, f)) begin
        bit raised;
        raised = 1'b0;
        for (int k = f - FOLLOW_WINDOW; k <= f; k++) begin
          raised |= dmod_stall_probe_pkg::conditions[k];
        end
        if (!raised) stray_holds++;
      end
    end
  endfunction

  function automatic int tile_of(string name);
    for (int j = 0; j < TILES; j++) begin
      string pattern;
      pattern = $sformatf(".u_tile_%0d.", j);
      for (int k = 0; k + pattern.len() <= name.len(); k++) begin
        if (name.substr(k, k + pattern.len() - 1) == pattern) begin
          return j;
        end
      end
    end
    return -1;
  endfunction

  function automatic int rises(ref bit history [$]);
    int count;
    count = 0;
    for (int e = first_entry + 1; e <= last_entry; e++) begin
      if (history[e] && !history[e-1]) count++;
    end
    return count;
  endfunction

  function automatic int high_cycles(ref bit history [$]);
    int count;
    count = 0;
    for (int e = first_entry; e <= last_entry; e++) begin
      count += history[e];
    end
    return count;
  endfunction

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic        error;
    string       failures;
    int          limit;
    int          start_cycle;
    int          events [3];
    int          tile_gates [TILES];
    int          top_gates;
    int          all_gates;
    int          worst_raise;
    int          worst_release;
    int          raises;
    int          releases;
    int          stray;
    string       tile_text;
    int          late_gates;

    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/workload";
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 45;
    if (!$value$plusargs("open_max=%d", open_max)) open_max = 1500;
    if (!$value$plusargs("fill_max=%d", fill_max)) fill_max = 6000;
    if (!$value$plusargs("gap_percent=%d", gap_percent)) gap_percent = 10;
    if (!$value$plusargs("gap_max=%d", gap_max)) gap_max = 200;
    if (!$value$plusargs("pause_gap_max=%d", pause_gap_max)) pause_gap_max = 120;
    if (!$value$plusargs("pause_max=%d", pause_max)) pause_max = 20;
    if (!$value$plusargs("words=%d", word_limit)) word_limit = 0;
    if (!$value$plusargs("max_latency=%d", max_latency)) max_latency = 4;
    if (!$value$plusargs("probe_delay=%d", probe_delay)) probe_delay = 0;
    if (!$value$plusargs("corrupt_word=%d", corrupt_word)) corrupt_word = -1;

    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/apb.hex"}, apb_lines);
    $readmemh({case_dir, "/stream.hex"}, stream_lines);
    $readmemh({case_dir, "/expect.hex"}, expect_lines);
    expected_words = counts[2];
    if (word_limit > 0 && word_limit < expected_words) expected_words = word_limit;
    $display("case %s: %0d APB writes, %0d beats, %0d of %0d beam words (%0d rows) checked",
             case_dir, counts[0], counts[1], expected_words, counts[2], expected_words / 32);
    $display("beam_ready %0d%% for 1 to %0d cycles after each fill (given up after %0d), gap before %0d%% of beats (1 to %0d cycles), pause every 1 to %0d pclk cycles for 0 to %0d more",
             ready_percent, open_max, fill_max, gap_percent, gap_max, pause_gap_max, pause_max);
    failures = "";

    // RESET
    repeat (16) @(posedge clk_core);
    rst_core_n = 1'b1;
    preset_n = 1'b1;
    repeat (3) @(posedge pclk);

    // CONFIGURATION
    for (int i = 0; i < counts[0]; i++) begin
      apb_access(1'b1, apb_lines[i][43:32], apb_lines[i][31:0], data, error);
      if (error) begin
        $display("APB write %h = %h answered with pslverr", apb_lines[i][43:32], apb_lines[i][31:0]);
        failures = {failures, " config"};
      end
    end

    // RUN
    @(negedge clk_core);
    if ({`STALL_HW_Q, `STALL_STARVE_Q, `STALL_PAUSE_Q} !== 3'b000) begin
      $display("condition registers %b after configuration, expected 000", {`STALL_HW_Q, `STALL_STARVE_Q, `STALL_PAUSE_Q});
      failures = {failures, " idle_conditions"};
    end
    running = 1'b1;
    first_entry = dmod_stall_probe_pkg::conditions.size();
    start_cycle = cycle;
    limit = cycle + 100000 + 200 * expected_words;
    fork
      drive_stream();
      drive_pauses();
    join_none
    while (words < expected_words && cycle < limit) begin
      @(posedge clk_core);
    end
    draining = 1'b1;
    stream_stop = expected_words < counts[2];
    if (words < expected_words) begin
      $display("timed out at cycle %0d", cycle);
      failures = {failures, " timeout"};
      disable fork;
    end else begin
      wait fork;
    end
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    last_entry = dmod_stall_probe_pkg::conditions.size() - 1;
    running = 1'b0;
    @(negedge clk_core);

    // OUTPUT
    $display("beam words: %0d of %0d in %0d cycles, %0d mismatches, beam_ready high in %0d cycles after %0d fills, %0d stream gaps of %0d cycles",
             words, expected_words, cycle - start_cycle, mismatches, ready_cycles, fills + 1, gaps, gap_cycles);
    if (words != expected_words || mismatches != 0) begin
      failures = {failures, " output"};
      $display("OUTPUT NOT BIT-EXACT");
    end else begin
      $display("OUTPUT BIT-EXACT: %0d beam words, %0d rows", words, words / 32);
    end
    if (expected_words == counts[2]) begin
      apb_access(1'b0, 12'h004, 32'h0, data, error);
      if (data[1:0] !== counts[4][1:0]) begin
        $display("STATUS[1:0] %b, expected %b", data[1:0], counts[4][1:0]);
        failures = {failures, " status"};
      end
    end

    // EVENTS BY CAUSE
    events[0] = rises(cause_hw);
    events[1] = rises(cause_starve);
    events[2] = rises(cause_pause);
    $display("STALL EVENTS: high-water %0d, starve %0d, pause %0d (%0d pause writes); cycles raised: %0d, %0d, %0d; any cause %0d",
             events[0], events[1], events[2], pause_writes, high_cycles(cause_hw), high_cycles(cause_starve),
             high_cycles(cause_pause), high_cycles(dmod_stall_probe_pkg::conditions));
    if (events[0] == 0) failures = {failures, " no_high_water"};
    if (events[1] == 0) failures = {failures, " no_starve"};
    if (events[2] == 0) failures = {failures, " no_pause"};
    if (pause_errors != 0) begin
      $display("%0d CTRL writes answered with pslverr", pause_errors);
      failures = {failures, " pause_writes"};
    end
    if (unknown_conditions != 0) begin
      $display("condition registers unknown in %0d cycles", unknown_conditions);
      failures = {failures, " unknown_conditions"};
    end

    // LATENCY OVER EVERY GATE
    top_gates = 0;
    late_gates = 0;
    all_gates = 0;
    worst_raise = 0;
    worst_release = 0;
    raises = 0;
    releases = 0;
    stray = 0;
    foreach (tile_gates[j]) tile_gates[j] = 0;
    foreach (dmod_stall_probe_pkg::gate_names[id]) begin
      int gate_raise;
      int gate_release;
      int gate_raises;
      int gate_releases;
      int gate_stray;
      int tile;
      gate_latency(id, gate_raise, gate_release, gate_raises, gate_releases, gate_stray);
      tile = tile_of(dmod_stall_probe_pkg::gate_names[id]);
      if (tile >= 0) tile_gates[tile]++;
      else top_gates++;
      all_gates++;
      if (gate_raise > worst_raise) worst_raise = gate_raise;
      if (gate_release > worst_release) worst_release = gate_release;
      raises += gate_raises;
      releases += gate_releases;
      stray += gate_stray;
      if (gate_raise > max_latency || gate_release > max_latency || gate_stray != 0) begin
        late_gates++;
      end
      if ((gate_raise > max_latency || gate_release > max_latency || gate_stray != 0) && late_gates <= 4) begin
        $display("gate %s: raise %0d, release %0d, %0d holds without a condition",
                 dmod_stall_probe_pkg::gate_names[id], gate_raise, gate_release, gate_stray);
      end
    end
    tile_text = "";
    // The RTL has no count from the netlist script, so there every tile must match tile 0.
    foreach (tile_gates[j]) begin
      tile_text = {tile_text, $sformatf(" %0d", tile_gates[j])};
      if (tile_gates[j] == 0 || tile_gates[j] != (`STALL_TILE_GATES > 0 ? `STALL_TILE_GATES : tile_gates[0])) begin
        failures = {failures, $sformatf(" tile_%0d_gates", j)};
      end
    end
    if (`STALL_GATES > 0) begin
      $display("CLOCK GATES: %0d probed (top %0d, tiles%s), %0d found in the netlists", all_gates, top_gates, tile_text, `STALL_GATES);
    end else begin
      $display("CLOCK GATES: %0d probed (top %0d, tiles%s)", all_gates, top_gates, tile_text);
    end
    if (all_gates == 0 || top_gates == 0 || (`STALL_GATES > 0 && all_gates != `STALL_GATES)) failures = {failures, " gates"};
    $display("STALL TO HOLD: worst %0d cycles, release worst %0d cycles, bound %0d, over %0d raises and %0d releases of the stall at each of %0d gates",
             worst_raise, worst_release, max_latency, raises / (all_gates > 0 ? all_gates : 1),
             releases / (all_gates > 0 ? all_gates : 1), all_gates);
    $display("FIGURE stall_to_hold_cycles %0d", worst_raise);
    if (late_gates != 0) $display("%0d gates late or with holds of their own", late_gates);
    if (raises == 0 || releases == 0) failures = {failures, " no_changes"};
    if (worst_raise > max_latency) failures = {failures, " stall_to_hold"};
    if (worst_release > max_latency) failures = {failures, " release"};
    if (stray != 0) begin
      $display("%0d holds without a condition in the %0d cycles before", stray, FOLLOW_WINDOW);
      failures = {failures, " stray_holds"};
    end

    if (failures == "") begin
      $display("STALL WORKLOAD PASS");
    end else begin
      $error("STALL WORKLOAD FAIL:%s", failures);
    end
    $finish;
  end

endmodule
