`timescale 1ns/1ps

module dmod_tb;

  // LIMITS
  localparam int MAX_WRITES = 1024;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_ROWS = MAX_WORDS / 32;
  localparam int MAX_SEGMENT_BEATS = 8192;
  localparam int MAX_ERRORS = 12;
  localparam int PROGRESS_LIMIT = 4000;     // clk_core cycles with no beat, word or APB access
  localparam int APB_LIMIT = 200;           // pclk cycles for one access
  localparam int DRAIN_CYCLES = 300;
  localparam int FILL_POLLS = 150;          // STATUS reads while beam_ready is held low
  localparam int HIGH_WATER_WORDS = 240;    // lowest steady occupancy accepted as the high-water mark
  localparam real HOLD_NS = 0.1;            // inputs change this long after the clock edge
  localparam real TIME_LIMIT_NS = 1.0e6;
  localparam real ROW_CYCLES_LIMIT = 32.0;  // mean over rows of at most ROW_SEGMENTS_LIMIT segments
  localparam int ROW_SEGMENTS_LIMIT = 32;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DIE_BASE = 12'h100;
  localparam logic [11:0] CAL_BASE = 12'h400;
  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_PAUSE = 32'h2;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_FILL_RANDOM, READY_FILL_QUARTER} ready_kind_e;
  typedef enum int {GAPS_NONE, GAPS_LIGHT, GAPS_STARVE} gap_kind_e;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic preset_n = 1'b0;
  real  period_ns = 0.941;
  real  core_high_ns = 0.470;
  real  core_low_ns = 0.471;

  // EDGE STREAM
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;

  // BEAM PORT
  logic [63:0] beam_data;
  logic        beam_valid;
  logic        beam_ready = 1'b0;
  logic        beam_last;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // SCAN
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  dmod_top dut (
    .clk_core      (clk_core),
    .pclk          (pclk),
    .rst_core_n    (rst_core_n),
    .preset_n      (preset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .beam_data     (beam_data),
    .beam_valid    (beam_valid),
    .beam_ready    (beam_ready),
    .beam_last     (beam_last),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCK GENERATION
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
    end
  end

  // RUN SETTINGS
  string test_name = "directed";
  string case_text = "basic";
  string ready_text = "random";
  int    seed = 1;

  // CYCLE COUNT
  longint cycle = 0;
  longint progress_cycle = 0;
  bit     watch_on = 1'b0;

  always @(posedge clk_core)
    cycle = cycle + 1;

  // VERDICT
  int error_count = 0;

  function automatic void finish_run();
    $display("%0d clk_core cycles", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (error_count == MAX_ERRORS) begin
      $display("stopping after %0d errors", MAX_ERRORS);
      finish_run();
    end
  endfunction

  // RANDOM NUMBERS
  function automatic logic [31:0] draw(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int draw_range(inout logic [31:0] state, input int low, input int high);
    logic [31:0] value;
    value = draw(state);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] seed_state(input int stream);
    logic [31:0] state;
    state = 32'(seed) * 32'h9e37_79b9 + 32'(stream) * 32'h85eb_ca6b + 32'h2545_f491;
    if (state == 0)
      state = 32'h1;
    return state;
  endfunction

  // CASE DATA
  logic [31:0]  case_counts [0:4];
  logic [43:0]  case_writes [0:MAX_WRITES-1];
  logic [129:0] case_beats [0:MAX_BEATS-1];
  logic [64:0]  case_words [0:MAX_WORDS-1];
  logic [239:0] case_segments [0:MAX_SEGMENT_BEATS-1];
  int           row_position [0:MAX_ROWS-1];    // place of each emitted row among all rows of the stream
  string        case_name = "";
  int           write_count = 0;
  int           beat_count = 0;
  int           word_count = 0;
  int           segment_count = 0;
  int           row_segments_most = 0;
  int           last_header = -1;
  logic [1:0]   status_expected = 2'b00;

  // The model's segment stream gives the segments of every row, flush rows included, and where
  // each emitted row lies in the stream.
  task automatic read_row_segments(input string folder);
    int segments;
    int stream_row;
    int emitted;
    if (case_segments[segment_count - 1][239:237] !== 3'b000) begin
      fail({"cannot read ", folder, "segments.hex"});
      finish_run();
      return;
    end
    segments = 0;
    stream_row = 0;
    emitted = 0;
    row_segments_most = 0;
    for (int index = 0; index < segment_count; index++) begin
      if (case_segments[index][233])
        segments++;
      if (case_segments[index][234]) begin
        if (segments > row_segments_most)
          row_segments_most = segments;
        if (case_segments[index][235]) begin
          if (emitted < MAX_ROWS)
            row_position[emitted] = stream_row;
          emitted++;
        end
        stream_row++;
        segments = 0;
      end
    end
    if (emitted != word_count / 32) begin
      fail($sformatf("%ssegments.hex holds %0d emitted rows, expect.hex %0d", folder, emitted, word_count / 32));
      finish_run();
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (case_counts[index])
      case_counts[index] = '1;
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[4] === '1) begin
      fail({"cannot read ", folder, "counts.hex"});
      finish_run();
    end
    write_count = int'(case_counts[0]);
    beat_count = int'(case_counts[1]);
    word_count = int'(case_counts[2]);
    segment_count = int'(case_counts[3]);
    status_expected = case_counts[4][1:0];
    if (write_count > MAX_WRITES || beat_count > MAX_BEATS || word_count > MAX_WORDS || word_count % 32 != 0
        || segment_count < 1 || segment_count > MAX_SEGMENT_BEATS) begin
      fail($sformatf("case %s: counts %0d %0d %0d %0d do not fit the bench", name, write_count, beat_count, word_count,
                     segment_count));
      finish_run();
    end
    $readmemh({folder, "apb.hex"}, case_writes);
    $readmemh({folder, "stream.hex"}, case_beats);
    $readmemh({folder, "expect.hex"}, case_words);
    case_segments[segment_count - 1] = '1;
    $readmemh({folder, "segments.hex"}, case_segments);
    read_row_segments(folder);
    last_header = -1;
    for (int index = 0; index < beat_count; index++)
      if (case_beats[index][129])
        last_header = index;
    case_name = name;
    $display("case %s: %0d APB writes, %0d beats, %0d words, %0d segments a row at most, STATUS[1:0] %b", name, write_count,
             beat_count, word_count, row_segments_most, status_expected);
  endtask

  // DIE TABLE MODEL
  logic [25:0] staged_tx = '0;
  logic [25:0] staged_ty = '0;
  logic [25:0] die_tx [0:15] = '{default: '0};
  logic [25:0] die_ty [0:15] = '{default: '0};
  logic [15:0] die_rot [0:15] = '{default: '0};

  function automatic void model_reset();
    staged_tx = '0;
    staged_ty = '0;
    foreach (die_tx[index]) begin
      die_tx[index] = '0;
      die_ty[index] = '0;
      die_rot[index] = '0;
    end
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    if (address[11:8] == 4'h1) begin
      case (address[3:2])
        2'd0: staged_tx = data[25:0];
        2'd1: staged_ty = data[25:0];
        2'd2: begin
          die_tx[address[7:4]] = staged_tx;
          die_ty[address[7:4]] = staged_ty;
          die_rot[address[7:4]] = data[15:0];
        end
        default: ;
      endcase
    end
  endfunction

  function automatic logic [11:0] die_address(input int die, input int field);
    return DIE_BASE + 12'(16 * die + 4 * field);
  endfunction

  // PORT RULES
  bit          judge_core = 1'b0;
  bit          judge_apb = 1'b0;
  logic        held_stalled = 1'b0;
  logic [64:0] held_word = '0;

  always @(posedge clk_core) begin
    if (judge_core && rst_core_n) begin
      if ($isunknown(beam_valid) || $isunknown(s_axis_tready))
        fail($sformatf("unknown beam_valid %b or s_axis_tready %b", beam_valid, s_axis_tready));
      if (held_stalled && (beam_valid !== 1'b1 || {beam_last, beam_data} !== held_word))
        fail("beam word dropped or changed while beam_ready was low");
    end
    if (judge_core && !rst_core_n && (beam_valid !== 1'b0 || s_axis_tready !== 1'b0))
      fail($sformatf("beam_valid %b or s_axis_tready %b high during core reset", beam_valid, s_axis_tready));
    held_stalled = judge_core && rst_core_n && beam_valid === 1'b1 && beam_ready === 1'b0;
    held_word = {beam_last, beam_data};
  end

  always @(posedge pclk) begin
    if (judge_apb && preset_n) begin
      if ($isunknown(apb_pready))
        fail("unknown apb_pready");
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr))
          fail("unknown apb_pslverr");
        if (!apb_pwrite && apb_pslverr === 1'b0 && $isunknown(apb_prdata))
          fail("unknown apb_prdata");
      end
    end
  end

  // BEAM PORT SINK
  bit          sink_on = 1'b0;
  int          sink_index = 0;
  ready_kind_e ready_kind = READY_ALWAYS;
  logic [31:0] ready_state = 32'h1;
  logic        ready_level = 1'b1;
  int          ready_hold = 0;
  bit          filling = 1'b0;
  int          ready_phase = 0;
  longint      row_end_cycle [0:MAX_ROWS-1];
  int          held_cycles = 0;
  bit          rate_judged = 1'b0;

  function automatic void check_word(input logic [64:0] got);
    logic [64:0] expected;
    string beams;
    if (sink_index >= word_count) begin
      fail($sformatf("case %s: word %0d arrived after the %0d expected (last %b data %016h)",
                     case_name, sink_index, word_count, got[64], got[63:0]));
      return;
    end
    expected = case_words[sink_index];
    if (got !== expected) begin
      beams = "";
      for (int lane = 0; lane < 8; lane++)
        if (got[8*lane +: 8] !== expected[8*lane +: 8])
          beams = {beams, $sformatf(" %0d", 32 * lane + sink_index % 32)};
      fail($sformatf("case %s row %0d word %0d: got last %b data %016h, expected last %b data %016h, beams%s",
                     case_name, sink_index / 32, sink_index % 32, got[64], got[63:0], expected[64], expected[63:0], beams));
    end
    if (expected[64])
      row_end_cycle[sink_index / 32] = cycle;
  endfunction

  function automatic logic next_ready();
    case (ready_kind)
      READY_RANDOM: begin
        if (ready_hold == 0) begin
          ready_level = !ready_level;
          ready_hold = ready_level ? draw_range(ready_state, 1, 40) : draw_range(ready_state, 1, 24);
        end
        ready_hold--;
        return ready_level;
      end
      READY_FILL_RANDOM, READY_FILL_QUARTER: begin
        if (filling)
          return 1'b0;
        if (ready_kind == READY_FILL_QUARTER)
          return (cycle % 4) != ready_phase;
        return draw(ready_state) >= 32'h8000_0000;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (sink_on && rst_core_n) begin
      if (beam_valid === 1'b1 && beam_ready === 1'b1) begin
        check_word({beam_last, beam_data});
        sink_index = sink_index + 1;
        progress_cycle = cycle;
      end
      if (beam_valid === 1'b1 && beam_ready === 1'b0)
        held_cycles = held_cycles + 1;
      beam_ready <= next_ready();
    end
    else if (judge_core && rst_core_n && beam_valid === 1'b1 && beam_ready === 1'b1) begin
      fail($sformatf("beam word outside a case (last %b data %016h)", beam_last, beam_data));
    end
    else begin
      beam_ready <= 1'b0;
    end
  end

  task automatic start_sink(input ready_kind_e kind);
    sink_index = 0;
    ready_kind = kind;
    ready_state = seed_state(1);
    ready_level = 1'b1;
    ready_hold = 0;
    filling = kind == READY_FILL_RANDOM || kind == READY_FILL_QUARTER;
    held_cycles = 0;
    rate_judged = kind == READY_ALWAYS;
    ready_phase = seed % 4;
    progress_cycle = cycle;
    sink_on = 1'b1;
    watch_on = 1'b1;
  endtask

  task automatic wait_words(input int count);
    while (sink_index < count)
      @(posedge clk_core);
  endtask

  // EDGE STREAM MASTER
  // Drivers change their outputs HOLD_NS after the edge at which they sample. Verilator applies a
  // resumed process's writes before the clocked blocks of the same edge run, even non-blocking ones.
  bit stream_stop = 1'b0;
  bit stream_busy = 1'b0;
  int beat_index = 0;
  int gap_cycles = 0;

  function automatic int pick_gap(input gap_kind_e gaps, inout logic [31:0] state, input int since_header, input int starve_at);
    case (gaps)
      GAPS_LIGHT:
        if (draw(state) % 8 == 0)
          return draw_range(state, 1, 8);
      GAPS_STARVE: begin
        // The ingest runs a bank ahead of the feeder, so only a gap longer than a job starves a later job.
        if (since_header == starve_at)
          return draw_range(state, 600, 1200);
        if (since_header >= 1 && since_header <= 12 && draw(state) % 4 == 0)
          return draw_range(state, 20, 150);
        if (draw(state) % 64 == 0)
          return draw_range(state, 40, 250);
        if (draw(state) % 4 == 0)
          return draw_range(state, 1, 3);
      end
      default: ;
    endcase
    return 0;
  endfunction

  task automatic drive_stream(input gap_kind_e gaps, input bit at_once);
    logic [31:0] state;
    int gap;
    int header_at;
    int starve_at;
    state = seed_state(2);
    header_at = 0;
    starve_at = -1;
    beat_index = 0;
    gap_cycles = 0;
    if (!at_once) begin
      @(posedge clk_core);
      #(HOLD_NS);
    end
    while (beat_index < beat_count && !stream_stop) begin
      if (case_beats[beat_index][129]) begin
        starve_at = beat_index == 0 ? -1 : draw_range(state, 2, 10);
        header_at = beat_index;
      end
      gap = pick_gap(gaps, state, beat_index - header_at, starve_at);
      gap_cycles += gap;
      if (gap > 0) begin
        s_axis_tvalid = 1'b0;
        repeat (gap) @(posedge clk_core);
        #(HOLD_NS);
      end
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = case_beats[beat_index];
      s_axis_tvalid = 1'b1;
      do begin
        @(posedge clk_core);
      end while (s_axis_tready !== 1'b1 && !stream_stop);
      #(HOLD_NS);
      if (!stream_stop) begin
        beat_index++;
        progress_cycle = cycle;
      end
    end
    s_axis_tvalid = 1'b0;
    stream_busy = 1'b0;
  endtask

  // With at_once the first beat is presented now, between clock edges.
  task automatic start_stream(input gap_kind_e gaps, input bit at_once = 1'b0);
    if (gaps != GAPS_NONE)
      rate_judged = 1'b0;
    stream_stop = 1'b0;
    stream_busy = 1'b1;
    fork
      drive_stream(gaps, at_once);
    join_none
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    while (stream_busy)
      @(posedge clk_core);
    stream_stop = 1'b0;
  endtask

  // WATCHDOGS
  always @(posedge clk_core) begin
    if (watch_on && cycle - progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("case %s: no progress for %0d cycles (%0d of %0d beats, %0d of %0d words)",
                     case_name, PROGRESS_LIMIT, beat_index, beat_count, sink_index, word_count));
      finish_run();
    end
  end

  initial begin
    #(TIME_LIMIT_NS);
    fail("watchdog: the run took too long");
    finish_run();
  end

  // APB MASTER
  bit apb_abandon = 1'b0;
  bit apb_pending = 1'b0;
  bit apb_locked = 1'b0;

  // With at_once the setup phase starts now, between pclk edges.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit abandoned, input bit at_once = 1'b0);
    int waited;
    rdata = '0;
    error = 1'b0;
    abandoned = 1'b0;
    waited = 0;
    while (apb_locked)
      @(posedge pclk);
    apb_locked = 1'b1;
    if (!at_once) begin
      @(posedge pclk);
      #(HOLD_NS);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(HOLD_NS);
    apb_penable = 1'b1;
    apb_pending = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && !apb_abandon && waited < APB_LIMIT);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_pending = 1'b0;
    #(HOLD_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_locked = 1'b0;
    if (apb_abandon) begin
      abandoned = 1'b1;
      return;
    end
    if (waited >= APB_LIMIT)
      fail($sformatf("APB %s of %03h: no apb_pready after %0d pclk cycles", write ? "write" : "read", address, APB_LIMIT));
    progress_cycle = cycle;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic error_expected,
                                input bit at_once = 1'b0);
    logic [31:0] rdata;
    logic error;
    bit abandoned;
    if (address == CTRL && data[1])
      rate_judged = 1'b0;
    apb_access(1'b1, address, data, rdata, error, abandoned, at_once);
    if (error !== error_expected)
      fail($sformatf("APB write of %08h to %03h: pslverr %b, expected %b", data, address, error, error_expected));
    if (error === 1'b0 && rst_core_n)
      model_write(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic error_expected);
    logic error;
    bit abandoned;
    apb_access(1'b0, address, 32'h0, data, error, abandoned);
    if (error !== error_expected)
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data, 1'b0);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // RESETS
  task automatic reset_both();
    sink_on = 1'b0;
    watch_on = 1'b0;
    #(core_high_ns / 2);
    rst_core_n = 1'b0;
    preset_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    model_reset();
    repeat (8) @(posedge clk_core);
    judge_core = 1'b1;
    repeat (8) @(posedge clk_core);
    repeat (3) @(posedge pclk);
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge pclk) preset_n = 1'b1;
    repeat (3) @(posedge pclk);
    judge_apb = 1'b1;
    repeat (8) @(posedge clk_core);
  endtask

  // The reset falls a little after the call, which is normally a clk_core edge, so it asserts inside a cycle.
  task automatic core_reset_on();
    #(core_high_ns / 3);
    rst_core_n = 1'b0;
    rate_judged = 1'b0;
    model_reset();
  endtask

  // Aligned, the release falls between the edges of both clocks, so a driver can start at once.
  task automatic core_reset_off(input bit aligned = 1'b0);
    if (aligned)
      @(negedge pclk);
    @(negedge clk_core) rst_core_n = 1'b1;
  endtask

  // The bridge learns of the release through its own synchronizer, a few pclk cycles later.
  task automatic settle_core_reset();
    repeat (6) @(posedge pclk);
    repeat (8) @(posedge clk_core);
  endtask

  task automatic pclk_reset_pulse(input int cycles);
    preset_n = 1'b0;
    apb_abandon = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk) preset_n = 1'b1;
    apb_abandon = 1'b0;
  endtask

  // CASE STEPS
  task automatic apply_case_writes();
    logic ctrl_run;
    ctrl_run = 1'b0;
    for (int index = 0; index < write_count; index++) begin
      write_register(case_writes[index][43:32], case_writes[index][31:0], 1'b0);
      if (case_writes[index][43:32] == CTRL)
        ctrl_run = case_writes[index][0];
    end
    if (!ctrl_run)
      write_register(CTRL, CTRL_RUN, 1'b0);
  endtask

  // A header latches its die entry, so the stream may start before the case's writes only when
  // they touch nothing but CTRL.
  function automatic bit setup_writes();
    for (int index = 0; index < write_count; index++)
      if (case_writes[index][43:32] != CTRL)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_status();
    logic [31:0] status;
    read_register(STATUS, status, 1'b0);
    if (status[1:0] !== status_expected)
      fail($sformatf("case %s: STATUS[1:0] %b, expected %b", case_name, status[1:0], status_expected));
    if (status[10:8] !== 3'b000 || status[24:16] !== 9'd0)
      fail($sformatf("case %s: STATUS %08h, expected banks free, feeder idle and no buffered word", case_name, status));
  endtask

  // ROW RATE
  // The mean runs from the first emitted row's end to the last one's, over every row of the stream
  // between them, so the flush rows after a last job count as rows. Single intervals are taken only
  // between rows that follow each other in the stream.
  real row_mean = 0.0;
  int  row_longest = 0;
  int  row_longest_at = 0;

  task automatic report_rows();
    int rows;
    int step;
    int shortest;
    int shown;
    string verdict;
    rows = word_count / 32;
    row_mean = 0.0;
    row_longest = 0;
    row_longest_at = 0;
    if (rows < 2)
      return;
    shortest = 0;
    shown = 0;
    for (int row = 1; row < rows; row++) begin
      if (row_position[row] != row_position[row - 1] + 1)
        continue;
      step = int'(row_end_cycle[row] - row_end_cycle[row - 1]);
      if (shortest == 0 || step < shortest)
        shortest = step;
      if (step > row_longest) begin
        row_longest = step;
        row_longest_at = row;
      end
      if (rate_judged && step > 32 && shown < 64) begin
        $display("case %s row %0d: %0d cycles", case_name, row, step);
        shown++;
      end
    end
    row_mean = real'(row_end_cycle[rows - 1] - row_end_cycle[0]) / (row_position[rows - 1] - row_position[0]);
    if (!rate_judged)
      verdict = "not judged: beam port slowed, stream gaps, a pause or a reset";
    else if (row_segments_most > ROW_SEGMENTS_LIMIT)
      verdict = $sformatf("not judged: rows of up to %0d segments", row_segments_most);
    else
      verdict = $sformatf("judged against %0.1f", ROW_CYCLES_LIMIT);
    $display("case %s: %0d rows, %0d to %0d cycles a row, %0.2f on average, %s", case_name, rows, shortest, row_longest,
             row_mean, verdict);

    if (rate_judged && row_segments_most <= ROW_SEGMENTS_LIMIT && row_mean > ROW_CYCLES_LIMIT)
      fail($sformatf("case %s: %0.2f cycles a row on average, above %0.1f, with at most %0d segments a row (longest row %0d, %0d cycles)",
                     case_name, row_mean, ROW_CYCLES_LIMIT, row_segments_most, row_longest_at, row_longest));
  endtask

  task automatic finish_case();
    while (stream_busy)
      @(posedge clk_core);
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    sink_on = 1'b0;
    check_status();
    watch_on = 1'b0;
    report_rows();
  endtask

  task automatic run_case(input string name, input ready_kind_e ready, input gap_kind_e gaps, input bit pauses);
    logic [31:0] state;
    int pause_count;
    load_case(name);
    reset_both();
    apply_case_writes();
    start_sink(ready);
    start_stream(gaps);
    pause_count = 0;
    if (filling) begin
      fork
        begin
          logic [31:0] status;
          logic [8:0] previous;
          int polls;
          status = '0;
          previous = '0;
          polls = 0;
          while (filling && polls < FILL_POLLS) begin
            read_register(STATUS, status, 1'b0);
            polls++;
            if (status[24:16] >= 9'(HIGH_WATER_WORDS) && status[24:16] == previous)
              filling = 1'b0;
            previous = status[24:16];
          end
          filling = 1'b0;
          $display("case %s: %0d words in the dose buffer after %0d reads", name, status[24:16], polls);
          if (status[24:16] < 9'(HIGH_WATER_WORDS) || status[24:16] > 9'd256)
            fail($sformatf("STATUS reports %0d buffered words while beam_ready is low, expected the high-water mark", status[24:16]));
        end
      join_none
    end
    if (pauses) begin
      state = seed_state(3);
      while (filling)
        @(posedge clk_core);
      while (sink_index < word_count) begin
        repeat (draw_range(state, 100, 600)) @(posedge clk_core);
        if (sink_index >= word_count)
          break;
        write_register(CTRL, CTRL_RUN | CTRL_PAUSE, 1'b0);
        repeat (draw_range(state, 10, 200)) @(posedge clk_core);
        write_register(CTRL, CTRL_RUN, 1'b0);
        pause_count++;
      end
    end
    wait_words(word_count);
    finish_case();
    if (ready != READY_ALWAYS || gaps != GAPS_NONE || pauses)
      $display("case %s: %0d cycles with a word held, %0d cycles of stream gaps, %0d pauses", name, held_cycles, gap_cycles, pause_count);
  endtask

  // Each sticky bit is first written with the other bit's mask, which must leave it set.
  task automatic clear_sticky();
    logic [31:0] status;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      if (status_expected[bit_index]) begin
        write_register(STATUS, 32'h2 >> bit_index, 1'b0);
        status_expected[1 - bit_index] = 1'b0;
        read_register(STATUS, status, 1'b0);
        if (status[1:0] !== status_expected)
          fail($sformatf("case %s: STATUS[1:0] %b after writing %b, expected %b", case_name, status[1:0], 2'b10 >> bit_index, status_expected));
        write_register(STATUS, 32'h1 << bit_index, 1'b0);
        status_expected[bit_index] = 1'b0;
        read_register(STATUS, status, 1'b0);
        if (status[1:0] !== status_expected)
          fail($sformatf("case %s: STATUS[1:0] %b after clearing bit %0d, expected %b", case_name, status[1:0], bit_index, status_expected));
      end
    end
  endtask

  // REGISTER MAP CHECKS
  task automatic check_register_map();
    logic [31:0] data;
    read_register(12'h008, data, 1'b1);
    if (data !== 32'h0)
      fail($sformatf("read of unmapped 008 returned %08h", data));
    write_register(12'h00c, 32'hffff_ffff, 1'b1);
    read_register(12'h10c, data, 1'b1);
    write_register(12'h200, 32'h1, 1'b1);
    read_register(12'h800, data, 1'b1);
    if (data !== 32'h0)
      fail($sformatf("read of unmapped 800 returned %08h", data));
    read_register(CAL_BASE + 12'h014, data, 1'b0);
    if (data !== 32'h0)
      fail($sformatf("CAL read returned %08h", data));

    write_register(CTRL, CTRL_RUN | CTRL_PAUSE, 1'b0);
    expect_register(CTRL, CTRL_RUN | CTRL_PAUSE, 32'h3);
    write_register(CTRL, 32'h0, 1'b0);
    expect_register(CTRL, 32'h0, 32'h3);

    write_register(die_address(2, 0), 32'h02a_5a5a, 1'b0);
    write_register(die_address(2, 1), 32'h3c3_0f0f, 1'b0);
    expect_register(die_address(2, 0), 32'(die_tx[2]), 32'h03ff_ffff);
    write_register(die_address(2, 2), 32'h0000_8123, 1'b0);
    expect_register(die_address(2, 0), 32'h02a_5a5a, 32'h03ff_ffff);
    expect_register(die_address(2, 1), 32'h3c3_0f0f, 32'h03ff_ffff);
    expect_register(die_address(2, 2), 32'h0000_8123, 32'h0000_ffff);
  endtask

  // TESTS
  string case_names [$];

  task automatic split_cases();
    int start;
    start = 0;
    for (int index = 0; index <= case_text.len(); index++) begin
      if (index == case_text.len() || case_text.substr(index, index) == ",") begin
        if (index > start)
          case_names.push_back(case_text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endtask

  task automatic test_directed();
    foreach (case_names[index]) begin
      run_case(case_names[index], READY_ALWAYS, GAPS_NONE, 1'b0);
      clear_sticky();
      if (index == 0)
        check_register_map();
    end
  endtask

  task automatic test_workload();
    int rows;
    run_case(case_names[0], READY_ALWAYS, GAPS_NONE, 1'b0);
    rows = word_count / 32;
    if (rows < 2) begin
      fail("the workload needs at least two rows");
      return;
    end
    if (row_segments_most > ROW_SEGMENTS_LIMIT)
      fail($sformatf("case %s holds a row of %0d segments, more than the %0d that the row rate is bound for",
                     case_name, row_segments_most, ROW_SEGMENTS_LIMIT));
    $display("FIGURE row_cycles %0.3f", row_mean);
    $display("longest row interval %0d cycles, row %0d", row_longest, row_longest_at);
  endtask

  task automatic test_stalls();
    run_case(case_names[0], ready_text == "quarter" ? READY_FILL_QUARTER : READY_FILL_RANDOM, GAPS_STARVE, 1'b1);
  endtask

  task automatic test_random();
    foreach (case_names[index])
      run_case(case_names[index], READY_RANDOM, GAPS_LIGHT, 1'b0);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic error;
    bit abandoned;

    // core reset in mid-job
    load_case(case_names[0]);
    reset_both();
    apply_case_writes();
    start_sink(READY_ALWAYS);
    start_stream(GAPS_NONE);
    wait_words(word_count / 2);
    core_reset_on();
    sink_on = 1'b0;
    stop_stream();
    repeat (12) @(posedge clk_core);
    core_reset_off(1'b1);

    // beat and access in the first cycle after the core reset
    start_sink(READY_ALWAYS);
    if (!setup_writes())
      start_stream(GAPS_NONE, 1'b1);
    apb_access(1'b0, STATUS, 32'h0, data, error, abandoned, 1'b1);
    if (error === 1'b0 && data[1:0] !== 2'b00)
      fail($sformatf("STATUS %08h right after the core reset", data));
    settle_core_reset();
    apply_case_writes();
    if (setup_writes())
      start_stream(GAPS_NONE);
    wait_words(word_count);
    finish_case();

    // core reset while a write waits, short and early, then long and late
    for (int attempt = 0; attempt < 2; attempt++) begin
      fork
        begin
          apb_access(1'b1, attempt == 0 ? CTRL : die_address(1, 2), 32'h0000_1233 + attempt, data, error, abandoned);
          if (error !== 1'b1)
            fail($sformatf("write met by a core reset (attempt %0d) ended with pslverr %b", attempt, error));
        end
        begin
          wait (apb_pending);
          repeat (attempt + 1) @(posedge pclk);
          #0.5;
          if (!apb_pending)
            fail("the write ended before the core reset met it");
          core_reset_on();
          repeat (attempt == 0 ? 8 : 40) @(posedge clk_core);
          core_reset_off();
        end
      join
      settle_core_reset();
      expect_register(attempt == 0 ? CTRL : die_address(1, 2), 32'h0, attempt == 0 ? 32'h3 : 32'hffff);
    end

    // access while the core is in reset
    core_reset_on();
    repeat (4) @(posedge clk_core);
    write_register(CTRL, CTRL_RUN | CTRL_PAUSE, 1'b1);
    read_register(STATUS, data, 1'b1);
    core_reset_off();
    settle_core_reset();
    expect_register(CTRL, 32'h0, 32'h3);

    // pclk reset during an access while the core renders
    reset_both();
    apply_case_writes();
    start_sink(READY_ALWAYS);
    start_stream(GAPS_NONE);
    wait_words(1);
    fork
      apb_access(1'b0, STATUS, 32'h0, data, error, abandoned);
      begin
        wait (apb_pending);
        @(posedge pclk);
        #2;
        pclk_reset_pulse(3);
      end
    join
    if (!abandoned)
      fail("the read finished before the pclk reset met it");
    if (sink_index >= word_count)
      fail("the job ended before the pclk reset; the case is too short for this test");

    // access in the first cycle after the pclk reset
    write_register(CTRL, CTRL_RUN | CTRL_PAUSE, 1'b0, 1'b1);
    expect_register(CTRL, CTRL_RUN | CTRL_PAUSE, 32'h3);
    write_register(CTRL, CTRL_RUN, 1'b0);
    expect_register(CTRL, CTRL_RUN, 32'h3);
    wait_words(word_count);
    finish_case();
  endtask

  task automatic test_die_table();
    logic [31:0] status;
    logic [25:0] case_tx;
    logic [25:0] case_ty;
    logic [15:0] case_rot;
    logic [25:0] new_tx;
    logic [25:0] new_ty;
    logic [15:0] new_rot;
    int die;
    int beam;
    int last_row;

    load_case(case_names[0]);
    if (last_header < 0) begin
      fail("the die table case holds no header");
      return;
    end
    die = int'(case_beats[last_header][117:114]);

    // a beam that is lit in the last row
    beam = 0;
    last_row = word_count / 32 - 1;
    for (int word = 31; word >= 0; word--)
      for (int lane = 7; lane >= 0; lane--)
        if (case_words[32 * last_row + word][8*lane +: 8] != 8'd0)
          beam = 32 * lane + word;

    reset_both();
    apply_case_writes();
    case_tx = die_tx[die];
    case_ty = die_ty[die];
    case_rot = die_rot[die];
    new_tx = case_tx + 26'd2400;
    new_ty = case_ty + 26'd1280;
    new_rot = case_rot + 16'd900;
    start_sink(READY_ALWAYS);
    start_stream(GAPS_NONE);
    while (beat_index <= last_header || sink_index == 0)
      @(posedge clk_core);

    // writes while the job is held mid-render
    write_register(CTRL, CTRL_RUN | CTRL_PAUSE, 1'b0);
    if (sink_index >= word_count)
      fail("the job ended before it could be paused; the case is too short for this test");
    read_register(STATUS, status, 1'b0);
    if (status[9:8] === 2'b00 || status[10] !== 1'b1)
      fail($sformatf("STATUS %08h while a job is held, expected a bank in use and the feeder busy", status));
    write_register(CAL_BASE + 12'(4 * beam), 32'h0, 1'b1);
    write_register(die_address(die, 0), 32'(new_tx), 1'b0);
    write_register(die_address(die, 1), 32'(new_ty), 1'b0);
    write_register(die_address(die, 2), 32'(new_rot), 1'b0);
    expect_register(die_address(die, 0), 32'(new_tx), 32'h03ff_ffff);
    expect_register(die_address(die, 1), 32'(new_ty), 32'h03ff_ffff);
    expect_register(die_address(die, 2), 32'(new_rot), 32'h0000_ffff);
    write_register(CTRL, CTRL_RUN, 1'b0);
    wait_words(word_count);
    finish_case();

    // half-written entry
    write_register(die_address(die, 0), 32'(case_tx), 1'b0);
    write_register(die_address(die, 1), 32'(case_ty), 1'b0);
    write_register(die_address(die, 2), 32'(case_rot), 1'b0);
    write_register(die_address(die, 0), 32'(new_tx), 1'b0);
    write_register(die_address(die, 1), 32'(new_ty), 1'b0);
    expect_register(die_address(die, 0), 32'(case_tx), 32'h03ff_ffff);
    expect_register(die_address(die, 1), 32'(case_ty), 32'h03ff_ffff);
    start_sink(READY_ALWAYS);
    start_stream(GAPS_NONE);
    wait_words(word_count);
    finish_case();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_text));
    void'($value$plusargs("ready=%s", ready_text));
    void'($value$plusargs("seed=%d", seed));
    split_cases();
    $display("test %s, cases %s, seed %0d", test_name, case_text, seed);

    case (test_name)
      "directed": test_directed();
      "workload": test_workload();
      "stalls": test_stalls();
      "random": test_random();
      "resets": test_resets();
      "die_table": test_die_table();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
