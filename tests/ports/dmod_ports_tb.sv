// Port cases of dmod_top: calibration under a stall, reads met by a core reset, the row rate.
`timescale 1ns/1ps
module dmod_ports_tb;

  localparam real PCLK_NS = 10.0;
  localparam int ROW_WORDS = 32;
  localparam int RESET_CYCLES = 16;
  localparam int APB_RETRIES = 8;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CAL_BASE = 12'h400;
  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_PAUSE = 32'h2;

  // CALIBRATION CASE
  localparam int CAL_ROWS = 34;
  localparam int CAL_NEXT_ROWS = 2;
  localparam int CAL_WAIT_CYCLES = 6000;
  localparam int PAUSE_AT_CYCLES = 3000;
  localparam int CAL_BEAMS [2] = '{2, 60};
  localparam int HIGH_WATER_WORDS = 240;    // lowest occupancy taken as a full buffer

  // READ SWEEP
  localparam real SWEEP_STEP_NS = 0.1;
  localparam real SWEEP_BEFORE_NS = 32.0;   // first reset this long before the reference sample edge
  localparam real SWEEP_AFTER_NS = 2.0;
  localparam real WINDOW_LOW = 1.1;         // pclk cycles before the sample edge
  localparam real WINDOW_HIGH = 1.9;
  localparam int WINDOW_MIN_POINTS = 40;

  // ROW RATE CASE
  localparam int RATE_ROWS = 8;
  localparam int RATE_RECTANGLES = 16;
  localparam int RATE_ROW_CYCLES = 32;
  localparam int SPARSE_ROWS = 4;
  localparam int SPARSE_RECTANGLES = 4;
  localparam int SPARSE_RUN_RECORDS = 56;
  localparam int ROW_RECORDS = 64;
  localparam int unsigned SHUFFLE_SEED = 32'h9e3779b8;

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

  // CYCLE COUNT
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  realtime core_edge_time;
  realtime core_period;

  always @(posedge clk_core) begin
    core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // APB MASTER
  realtime apb_setup_time;
  realtime apb_sample_time;
  int      apb_enable_cycle;                // next core edge after the bridge sees psel

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    apb_transfer(write, addr, wdata, rdata, error);
  endtask

  // The same access from the pclk edge that the caller has just waited for.
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    apb_setup_time = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_enable_cycle = cycle;
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    apb_sample_time = $realtime;
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, addr, wdata, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic error);
    apb_access(1'b0, addr, 32'h0, rdata, error);
  endtask

  // A write met by the end of a reset can be refused, so it is repeated a few times.
  task automatic apb_write_retry(input logic [11:0] addr, input logic [31:0] wdata, output bit done);
    logic error;
    done = 1'b0;
    for (int i = 0; i < APB_RETRIES && !done; i++) begin
      apb_write(addr, wdata, error);
      done = !error;
    end
  endtask

  // STREAM
  // Each beat is {tuser, tlast, tdata}.
  typedef logic [63:0] record_list [$];

  logic [129:0] beats [$];
  int next_beat = 0;
  int last_beat_cycle = -1;

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready) begin
      next_beat++;
      last_beat_cycle = cycle;
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if (next_beat < beats.size()) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tuser <= beats[next_beat][129];
        s_axis_tlast <= beats[next_beat][128];
        s_axis_tdata <= beats[next_beat][127:0];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  function automatic logic [127:0] header_word(input int origin_x, input int origin_y, input int swath_x,
                                               input int first_row, input int row_count,
                                               input int edge_count, input int die, input bit last_job);
    logic [127:0] word;
    word = '0;
    word[25:0] = origin_x[25:0];
    word[51:26] = origin_y[25:0];
    word[71:52] = swath_x[19:0];
    word[91:72] = first_row[19:0];
    word[103:92] = row_count[11:0];
    word[113:104] = edge_count[9:0];
    word[117:114] = die[3:0];
    word[118] = last_job;
    return word;
  endfunction

  function automatic logic [63:0] record_word(input int x0, input int y0, input int x1, input int y1);
    return {y1[15:0], x1[15:0], y0[15:0], x0[15:0]};
  endfunction

  task automatic push_job(input logic [127:0] header, input record_list records);
    logic [127:0] word;
    beats.push_back({1'b1, 1'b0, header});
    for (int i = 0; i < records.size(); i += 2) begin
      word = '0;
      word[63:0] = records[i];
      if (i + 1 < records.size()) begin
        word[127:64] = records[i + 1];
      end
      beats.push_back({1'b0, i + 2 >= records.size(), word});
    end
  endtask

  task automatic wait_stream(input int limit, output bit done);
    int start;
    start = cycle;
    while (next_beat < beats.size() && cycle - start < limit) begin
      @(posedge clk_core);
    end
    done = (next_beat >= beats.size());
  endtask

  // BEAM PORT
  logic [64:0] beam_words [$];
  int last_word_cycles [$];

  always @(posedge clk_core) begin
    if (beam_valid && beam_ready) begin
      beam_words.push_back({beam_last, beam_data});
      if (beam_last) begin
        last_word_cycles.push_back(cycle);
      end
    end
  end

  task automatic wait_words(input int count, input int limit, output bit done);
    int start;
    start = cycle;
    while (beam_words.size() < count && cycle - start < limit) begin
      @(posedge clk_core);
    end
    repeat (200) @(posedge clk_core);
    done = (beam_words.size() == count);
  endtask

  task automatic set_beam_ready(input logic value);
    @(negedge clk_core);
    beam_ready = value;
  endtask

  // RESET
  int reset_cycle;                          // first core edge after the reset

  task automatic reset_all();
    rst_core_n = 1'b0;
    preset_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    preset_n = 1'b1;
    reset_cycle = cycle;
    repeat (3) @(posedge pclk);
  endtask

  // CALIBRATION WHILE A ROW IS HELD
  // hold names what holds the pipeline when the CAL writes come: buffer (beam_ready low from the
  // start), pause (the full buffer first, then CTRL.pause while the buffer drains) or none
  // (beam_ready high, where both writes must be taken).
  task automatic case_cal_stall(input string hold, output bit pass, output string figures);
    record_list records;
    logic [31:0] status;
    logic        error;
    logic        cal_error [2];
    bit          done;
    int          start;
    int          off_beams;
    int          flag_errors;
    string       examples;

    pass = 1'b1;
    figures = "";
    beam_ready = (hold == "none");
    reset_all();
    apb_write_retry(CTRL, CTRL_RUN, done);
    if (!done) begin
      figures = {figures, "CTRL write refused; "};
      pass = 1'b0;
    end

    // FIRST JOB
    // One rectangle over the whole swath and all 34 rows, listed by first row.
    records = {};
    records.push_back(record_word(0, 0, 0, 64 * CAL_ROWS));
    records.push_back(record_word(16384, 64 * CAL_ROWS, 16384, 0));
    records.push_back(record_word(16384, 0, 0, 0));
    records.push_back(record_word(0, 64 * CAL_ROWS, 16384, 64 * CAL_ROWS));
    push_job(header_word(0, 0, 0, 0, CAL_ROWS, records.size(), 0, 1'b0), records);
    wait_stream(1000, done);
    if (!done) begin
      figures = {figures, "first job not taken; "};
      pass = 1'b0;
    end
    start = last_beat_cycle;

    // PAUSE OVER THE FULL BUFFER
    // The pause is written while the full buffer still holds the pipeline, so it takes over the
    // hold with the row where the buffer left it, and the buffer then drains to the beam port.
    if (hold == "pause") begin
      while (cycle < start + PAUSE_AT_CYCLES) begin
        @(posedge clk_core);
      end
      apb_write(CTRL, CTRL_RUN | CTRL_PAUSE, error);
      if (error) begin
        figures = {figures, "pause write refused; "};
        pass = 1'b0;
      end
      set_beam_ready(1'b1);
    end

    // CAL WRITES
    while (cycle < start + CAL_WAIT_CYCLES) begin
      @(posedge clk_core);
    end
    for (int i = 0; i < 2; i++) begin
      apb_write(CAL_BASE + 12'(4 * CAL_BEAMS[i]), 32'h0, cal_error[i]);
    end
    apb_read(STATUS, status, error);
    figures = {figures, $sformatf("CAL[%0d] pslverr %0d, CAL[%0d] pslverr %0d, STATUS %08h (%0d buffer words); ",
                                  CAL_BEAMS[0], cal_error[0], CAL_BEAMS[1], cal_error[1], status, status[24:16])};

    // The block must look idle but for the row in the drain, or the case shows nothing.
    if (status[10:8] != 3'b000) begin
      figures = {figures, "a bank or the feeder is still busy at the writes; "};
      pass = 1'b0;
    end
    if (hold == "buffer" && status[24:16] < HIGH_WATER_WORDS) begin
      figures = {figures, "the buffer is not full at the writes; "};
      pass = 1'b0;
    end
    if (hold != "buffer" && status[24:16] != 0) begin
      figures = {figures, "the buffer is not empty at the writes; "};
      pass = 1'b0;
    end

    if (hold == "none") begin
      if (cal_error[0] || cal_error[1]) begin
        figures = {figures, "a write was refused while nothing held the pipeline; "};
        pass = 1'b0;
      end
    end else begin
      if (!cal_error[0] || !cal_error[1]) begin
        figures = {figures, "a write was taken while the pipeline held the job's last row; "};
        pass = 1'b0;
      end
    end

    // SECOND JOB
    if (hold == "pause") begin
      apb_write(CTRL, CTRL_RUN, error);
      if (error) begin
        figures = {figures, "pause release refused; "};
        pass = 1'b0;
      end
    end
    set_beam_ready(1'b1);
    records = {};
    records.push_back(record_word(0, 64 * CAL_ROWS, 0, 64 * (CAL_ROWS + CAL_NEXT_ROWS)));
    records.push_back(record_word(16384, 64 * (CAL_ROWS + CAL_NEXT_ROWS), 16384, 64 * CAL_ROWS));
    records.push_back(record_word(16384, 64 * CAL_ROWS, 0, 64 * CAL_ROWS));
    records.push_back(record_word(0, 64 * (CAL_ROWS + CAL_NEXT_ROWS), 16384, 64 * (CAL_ROWS + CAL_NEXT_ROWS)));
    push_job(header_word(0, 0, 0, CAL_ROWS, CAL_NEXT_ROWS, records.size(), 0, 1'b1), records);
    wait_stream(1000, done);
    wait_words(ROW_WORDS * (CAL_ROWS + CAL_NEXT_ROWS), 20000, done);
    if (!done) begin
      figures = {figures, $sformatf("%0d beam words of %0d; ", beam_words.size(), ROW_WORDS * (CAL_ROWS + CAL_NEXT_ROWS))};
      pass = 1'b0;
    end

    // FIRST JOB'S ROWS AT THE BEAM PORT
    off_beams = 0;
    flag_errors = 0;
    examples = "";
    for (int w = 0; w < beam_words.size(); w++) begin
      if (beam_words[w][64] !== (w % ROW_WORDS == ROW_WORDS - 1)) begin
        flag_errors++;
      end
      if (w < ROW_WORDS * CAL_ROWS) begin
        for (int j = 0; j < 8; j++) begin
          if (beam_words[w][8*j +: 8] !== 8'hff) begin
            off_beams++;
            if (off_beams <= 8) begin
              examples = {examples, $sformatf(" row %0d beam %0d dose %0d;", w / ROW_WORDS,
                                              32 * j + w % ROW_WORDS, beam_words[w][8*j +: 8])};
            end
          end
        end
      end
    end
    figures = {figures, $sformatf("%0d of %0d beams of rows 0 to %0d off 255", off_beams,
                                  256 * CAL_ROWS, CAL_ROWS - 1)};
    if (off_beams != 0) begin
      figures = {figures, " (", examples.substr(1, examples.len() - 2), ")"};
      pass = 1'b0;
    end
    if (flag_errors != 0) begin
      figures = {figures, $sformatf(", %0d words with beam_last misplaced", flag_errors)};
      pass = 1'b0;
    end
  endtask

  // READ OF CTRL MET BY A CORE RESET
  // Each point starts a CTRL read at pclk edge S and pulls rst_core_n low at S plus an offset. The
  // offsets step across three pclk cycles before the edge at which a reference read was sampled.
  // Every completed read must carry pslverr or CTRL's value.
  task automatic case_apb_reset_read(output bit pass, output string figures);
    logic [31:0] data;
    logic        error;
    bit          done;
    realtime     reference_ns;
    realtime     offset_ns;
    realtime     reset_time;
    realtime     lead;
    realtime     wrong_lead_low;
    realtime     wrong_lead_high;
    int          points;
    int          errors;
    int          values;
    int          wrong;
    int          in_window;
    int          wrong_in_window;
    string       examples;

    pass = 1'b1;
    reset_all();
    apb_write_retry(CTRL, CTRL_RUN, done);
    apb_read(CTRL, data, error);
    reference_ns = apb_sample_time - apb_setup_time;
    if (!done || error || data !== CTRL_RUN) begin
      figures = $sformatf("reference read gave pslverr %0d data %08h; ", error, data);
      pass = 1'b0;
    end else begin
      figures = "";
    end

    points = 0;
    errors = 0;
    values = 0;
    wrong = 0;
    in_window = 0;
    wrong_in_window = 0;
    examples = "";
    for (int step = 0; step <= int'((SWEEP_BEFORE_NS + SWEEP_AFTER_NS) / SWEEP_STEP_NS); step++) begin
      offset_ns = reference_ns - SWEEP_BEFORE_NS + step * SWEEP_STEP_NS;
      @(posedge pclk);
      fork
        begin
          #(offset_ns + PCLK_NS);
          reset_time = $realtime;
          rst_core_n = 1'b0;
          repeat (RESET_CYCLES) @(posedge clk_core);
          @(negedge clk_core);
          rst_core_n = 1'b1;
        end
        apb_read(CTRL, data, error);
      join
      points++;
      lead = (apb_sample_time - reset_time) / PCLK_NS;
      if (lead >= WINDOW_LOW && lead <= WINDOW_HIGH) begin
        in_window++;
      end
      if (error === 1'b1) begin
        errors++;
      end else if (data === CTRL_RUN) begin
        values++;
      end else begin
        wrong++;
        if (lead >= WINDOW_LOW && lead <= WINDOW_HIGH) begin
          wrong_in_window++;
        end
        if (wrong == 1 || lead < wrong_lead_low) begin
          wrong_lead_low = lead;
        end
        if (wrong == 1 || lead > wrong_lead_high) begin
          wrong_lead_high = lead;
        end
        if (wrong <= 2) begin
          examples = {examples, $sformatf(" reset %0.2f pclk before the sample edge, pslverr %b, prdata %08h;",
                                          lead, error, data)};
        end
      end

      // CTRL again for the next point
      repeat (4) @(posedge pclk);
      apb_write_retry(CTRL, CTRL_RUN, done);
      if (!done) begin
        figures = {figures, "CTRL write refused after a reset; "};
        pass = 1'b0;
        break;
      end
    end

    figures = {figures, $sformatf("%0d reads (reference %0.1f ns from setup to sample), %0d with pslverr, %0d returned 1, %0d returned other data without pslverr; %0d resets %0.1f to %0.1f pclk before the sample edge, %0d of their reads wrong",
                                  points, reference_ns, errors, values, wrong, in_window, WINDOW_LOW,
                                  WINDOW_HIGH, wrong_in_window)};
    if (wrong != 0) begin
      figures = {figures, $sformatf("; the wrong reads met resets %0.2f to %0.2f pclk before the sample edge (%s)",
                                    wrong_lead_low, wrong_lead_high, examples.substr(1, examples.len() - 2))};
      pass = 1'b0;
    end
    if (in_window < WINDOW_MIN_POINTS) begin
      figures = {figures, $sformatf("; fewer than %0d resets in the window", WINDOW_MIN_POINTS)};
      pass = 1'b0;
    end
  endtask

  // ROW RATE BEHIND A RUN OF RECORDS WITHOUT CROSSINGS
  // Row R holds 16 rectangles of 32 segments and 64 records, all with R as their first row.
  function automatic record_list rate_row(input int row, input bit horizontals_first);
    record_list verticals;
    record_list horizontals;
    record_list records;
    int x0, x1, y0, y1;
    for (int k = 0; k < RATE_RECTANGLES; k++) begin
      x0 = 1024 * k + 64;
      x1 = 1024 * k + 320;
      y0 = 64 * row + 16;
      y1 = 64 * row + 48;
      verticals.push_back(record_word(x0, y0, x0, y1));
      verticals.push_back(record_word(x1, y1, x1, y0));
      horizontals.push_back(record_word(x0, y1, x1, y1));
      horizontals.push_back(record_word(x1, y0, x0, y0));
    end
    foreach (verticals[i]) begin
      if (!horizontals_first) records.push_back(verticals[i]);
    end
    foreach (horizontals[i]) begin
      records.push_back(horizontals[i]);
    end
    foreach (verticals[i]) begin
      if (horizontals_first) records.push_back(verticals[i]);
    end
    return records;
  endfunction

  // load names the stream: loaded (one job of 8 rows, row 4 listing its horizontal edges first,
  // streamed before CTRL.run), streamed (the same job streamed with CTRL.run set) or two_jobs
  // (rows 0 to 3 listing edges first, rows 4 to 7 listing horizontal edges first, both jobs
  // streamed before CTRL.run).
  task automatic case_row_rate(input string load, output bit pass, output string figures);
    record_list records;
    record_list row_records;
    bit         done;
    int         total;
    string      spacing;

    pass = 1'b1;
    figures = "";
    beam_ready = 1'b1;
    reset_all();
    if (load == "streamed") begin
      apb_write_retry(CTRL, CTRL_RUN, done);
      if (!done) begin
        figures = {figures, "CTRL write refused; "};
        pass = 1'b0;
      end
    end

    if (load == "two_jobs") begin
      for (int job = 0; job < 2; job++) begin
        records = {};
        for (int row = 4 * job; row < 4 * job + 4; row++) begin
          row_records = rate_row(row, job == 1);
          foreach (row_records[i]) records.push_back(row_records[i]);
        end
        push_job(header_word(0, 0, 0, 4 * job, 4, records.size(), 0, job == 1), records);
      end
    end else begin
      records = {};
      for (int row = 0; row < RATE_ROWS; row++) begin
        row_records = rate_row(row, row == 4);
        foreach (row_records[i]) records.push_back(row_records[i]);
      end
      push_job(header_word(0, 0, 0, 0, RATE_ROWS, records.size(), 0, 1'b1), records);
    end
    wait_stream(4000, done);
    if (!done) begin
      figures = {figures, $sformatf("%0d of %0d beats taken; ", next_beat, beats.size())};
      pass = 1'b0;
    end
    if (load != "streamed") begin
      apb_write_retry(CTRL, CTRL_RUN, done);
      if (!done) begin
        figures = {figures, "CTRL write refused; "};
        pass = 1'b0;
      end
    end

    wait_words(ROW_WORDS * RATE_ROWS, 4000, done);
    if (!done || last_word_cycles.size() != RATE_ROWS) begin
      figures = {figures, $sformatf("%0d beam words and %0d with beam_last of %0d rows; ",
                                    beam_words.size(), last_word_cycles.size(), RATE_ROWS)};
      pass = 1'b0;
    end
    spacing = "";
    for (int i = 1; i < last_word_cycles.size(); i++) begin
      spacing = {spacing, $sformatf(" %0d", last_word_cycles[i] - last_word_cycles[i - 1])};
      if (last_word_cycles[i] - last_word_cycles[i - 1] != RATE_ROW_CYCLES) begin
        pass = 1'b0;
      end
    end
    total = last_word_cycles.size() > 1 ? last_word_cycles[last_word_cycles.size() - 1] - last_word_cycles[0] : 0;
    figures = {figures, $sformatf("beam_last spacing%s, %0d cycles from the first row to the last (expected %0d)",
                                  spacing, total, RATE_ROW_CYCLES * (RATE_ROWS - 1))};
  endtask

  // ROW RATE AFTER A JOB THAT SPENT THE LEAD
  // Row R of a first job: the rectangles of rate_row at the given pitch, verticals first, then
  // horizontal records without crossings that also take R as their first row.
  function automatic record_list lead_row(input int row, input int rectangles, input int pitch,
                                          input int slivers);
    record_list verticals;
    record_list horizontals;
    record_list records;
    int x0, x1, y0, y1;
    for (int k = 0; k < rectangles; k++) begin
      x0 = pitch * k + 64;
      x1 = pitch * k + 320;
      y0 = 64 * row + 16;
      y1 = 64 * row + 48;
      verticals.push_back(record_word(x0, y0, x0, y1));
      verticals.push_back(record_word(x1, y1, x1, y0));
      horizontals.push_back(record_word(x0, y1, x1, y1));
      horizontals.push_back(record_word(x1, y0, x0, y0));
    end
    foreach (verticals[i]) begin
      records.push_back(verticals[i]);
    end
    foreach (horizontals[i]) begin
      records.push_back(horizontals[i]);
    end
    for (int m = 0; m < slivers; m++) begin
      y0 = 64 * row + 16 + 2 * m;
      records.push_back(record_word(1000 * m + 100, y0, 1000 * m + 900, y0));
    end
    return records;
  endfunction

  // lead names the first job, which the rate job of case_row_rate (8 rows, row 4 listing its
  // horizontal edges first) follows on the stream: wide_rows (6 rows of 80 records), pass (a row of
  // 64 records, then a row of 40 active edges that needs an overflow pass), slivers (7 rows of 68
  // records) or kept (the rate job's own 8 rows). Both jobs are streamed before CTRL.run, and only
  // the second job's rows are timed.
  task automatic case_row_rate_after_lead(input string lead, output bit pass, output string figures);
    record_list  records;
    record_list  row_records;
    logic [31:0] status;
    logic        error;
    bit          done;
    int          lead_rows;
    int          first_last;
    int          total;
    string       spacing;

    pass = 1'b1;
    figures = "";
    beam_ready = 1'b1;
    reset_all();

    // FIRST JOB
    case (lead)
      "wide_rows": lead_rows = 6;
      "pass": lead_rows = 2;
      "slivers": lead_rows = 7;
      default: lead_rows = RATE_ROWS;
    endcase
    records = {};
    for (int row = 0; row < lead_rows; row++) begin
      case (lead)
        "wide_rows": row_records = lead_row(row, RATE_RECTANGLES, 1024, 16);
        "pass": row_records = lead_row(row, row == 0 ? RATE_RECTANGLES : 20, row == 0 ? 1024 : 819, 0);
        "slivers": row_records = lead_row(row, RATE_RECTANGLES, 1024, 4);
        default: row_records = rate_row(row, row == 4);
      endcase
      foreach (row_records[i]) records.push_back(row_records[i]);
    end
    push_job(header_word(0, 0, 0, 0, lead_rows, records.size(), 0, 1'b0), records);

    // RATE JOB
    records = {};
    for (int row = lead_rows; row < lead_rows + RATE_ROWS; row++) begin
      row_records = rate_row(row, row == lead_rows + 4);
      foreach (row_records[i]) records.push_back(row_records[i]);
    end
    push_job(header_word(0, 0, 0, lead_rows, RATE_ROWS, records.size(), 0, 1'b1), records);

    wait_stream(4000, done);
    if (!done) begin
      figures = {figures, $sformatf("%0d of %0d beats taken; ", next_beat, beats.size())};
      pass = 1'b0;
    end
    apb_read(STATUS, status, error);
    if (error || status[9:8] != 2'b11) begin
      figures = {figures, $sformatf("STATUS %08h before run, both banks should be in use; ", status)};
      pass = 1'b0;
    end
    apb_write_retry(CTRL, CTRL_RUN, done);
    if (!done) begin
      figures = {figures, "CTRL write refused; "};
      pass = 1'b0;
    end

    wait_words(ROW_WORDS * (lead_rows + RATE_ROWS), 4000, done);
    if (!done || last_word_cycles.size() != lead_rows + RATE_ROWS) begin
      figures = {figures, $sformatf("%0d beam words and %0d with beam_last of %0d rows; ",
                                    beam_words.size(), last_word_cycles.size(), lead_rows + RATE_ROWS)};
      pass = 1'b0;
    end
    apb_read(STATUS, status, error);
    if (error || status[1:0] != 2'b00) begin
      figures = {figures, $sformatf("STATUS %08h after the rows, framing_error or late_edge set; ", status)};
      pass = 1'b0;
    end

    // The rate job's rows are the last 8 with beam_last.
    first_last = last_word_cycles.size() > RATE_ROWS ? last_word_cycles.size() - RATE_ROWS : 0;
    spacing = "";
    for (int i = first_last + 1; i < last_word_cycles.size(); i++) begin
      spacing = {spacing, $sformatf(" %0d", last_word_cycles[i] - last_word_cycles[i - 1])};
      if (last_word_cycles[i] - last_word_cycles[i - 1] != RATE_ROW_CYCLES) begin
        pass = 1'b0;
      end
    end
    total = last_word_cycles.size() > first_last + 1 ?
            last_word_cycles[last_word_cycles.size() - 1] - last_word_cycles[first_last] : 0;
    figures = {figures, $sformatf("second job's beam_last spacing%s, %0d cycles from its first row to its last (expected %0d)",
                                  spacing, total, RATE_ROW_CYCLES * (RATE_ROWS - 1))};
  endtask

  // ROW BUILDERS
  // Rectangle k stands at x0 = 1024k + 64 to x1 = 1024k + 320, and sliver m runs from
  // x = 200m + 10 to 200m + 150 at y0 + m, so it has no crossings. Row R spans y = 64R to 64R + 64.
  function automatic record_list rectangle_verticals(input int y0, input int y1, input int count);
    record_list records;
    for (int k = 0; k < count; k++) begin
      records.push_back(record_word(1024 * k + 64, y0, 1024 * k + 64, y1));
      records.push_back(record_word(1024 * k + 320, y1, 1024 * k + 320, y0));
    end
    return records;
  endfunction

  function automatic record_list rectangle_horizontals(input int y, input int count, input bit rightward);
    record_list records;
    for (int k = 0; k < count; k++) begin
      if (rightward) begin
        records.push_back(record_word(1024 * k + 64, y, 1024 * k + 320, y));
      end else begin
        records.push_back(record_word(1024 * k + 320, y, 1024 * k + 64, y));
      end
    end
    return records;
  endfunction

  function automatic record_list slivers(input int row, input int count);
    record_list records;
    for (int m = 0; m < count; m++) begin
      records.push_back(record_word(200 * m + 10, 64 * row + m, 200 * m + 150, 64 * row + m));
    end
    return records;
  endfunction

  // 16 rectangles over the full row height: the vertical edges, then per rectangle its bottom
  // edge at y0 + 62 and its top edge.
  function automatic record_list full_row(input int row);
    record_list records;
    record_list bottom;
    record_list top;
    records = rectangle_verticals(64 * row, 64 * row + 64, RATE_RECTANGLES);
    bottom = rectangle_horizontals(64 * row + 62, RATE_RECTANGLES, 1'b1);
    top = rectangle_horizontals(64 * row, RATE_RECTANGLES, 1'b0);
    for (int k = 0; k < RATE_RECTANGLES; k++) begin
      records.push_back(bottom[k]);
      records.push_back(top[k]);
    end
    return records;
  endfunction

  // XORSHIFT GENERATOR
  int unsigned xorshift_state;

  function automatic int unsigned xorshift_next();
    xorshift_state ^= xorshift_state << 13;
    xorshift_state ^= xorshift_state >> 17;
    xorshift_state ^= xorshift_state << 5;
    return xorshift_state;
  endfunction

  function automatic record_list shuffled(input record_list records);
    logic [63:0] swap;
    int pick;
    for (int i = records.size() - 1; i > 0; i--) begin
      pick = xorshift_next() % (i + 1);
      swap = records[i];
      records[i] = records[pick];
      records[pick] = swap;
    end
    return records;
  endfunction

  // A variant seed_<8 hex digits> names a nonzero seed.
  function automatic bit seed_variant(input string variant, output int unsigned seed);
    seed = 0;
    if (variant.len() != 13 || variant.substr(0, 4) != "seed_") begin
      return 1'b0;
    end
    if ($sscanf(variant.substr(5, 12), "%h", seed) != 1) begin
      return 1'b0;
    end
    return seed != 0 && variant.tolower() == $sformatf("seed_%08h", seed);
  endfunction

  // ROW RATE AT EVERY RUN OFFSET
  // A job's rows can leave on different cycles of the core's four-cycle slots depending on the
  // cycle at which CTRL.run is set, so each job is loaded and timed once at every offset of the
  // run write from the core reset, modulo 4.
  localparam int RUN_OFFSETS = 4;
  localparam int RUN_EDGE_LIMIT = 64;

  task automatic clear_ports();
    beats.delete();
    next_beat = 0;
    last_beat_cycle = -1;
    beam_words.delete();
    last_word_cycles.delete();
  endtask

  // The bridge takes a write at the pclk edge after its setup, and the core sets CTRL.run a fixed
  // number of cycles later. The write is set up at the first pclk edge whose next edge falls offset
  // core cycles (modulo 4) past the reset. The clocks never share an edge, so the number of core
  // edges up to the next pclk edge follows from the time since the last one.
  task automatic write_run_at(input int offset, output int run_cycle, output bit done);
    logic [31:0] unused;
    logic        error;
    int          edges;
    int          next_cycle;

    edges = 0;
    do begin
      @(posedge pclk);
      edges++;
      next_cycle = cycle + int'($floor((PCLK_NS + $realtime - core_edge_time) / core_period));
    end while ((next_cycle - reset_cycle) % RUN_OFFSETS != offset && edges < RUN_EDGE_LIMIT);
    apb_transfer(1'b1, CTRL, CTRL_RUN, unused, error);
    run_cycle = apb_enable_cycle - reset_cycle;
    done = !error && run_cycle % RUN_OFFSETS == offset;
  endtask

  // One job of 8 rows from row 0, streamed before CTRL.run, once at every run offset. The figures
  // give for each run the core cycle after the reset at which the bridge took the run write, the
  // beam_last spacing and the total.
  task automatic time_rate_job(input record_list records, output bit pass, output string figures);
    logic [31:0] status;
    logic        error;
    bit          done;
    int          run_cycle;
    int          total;
    string       spacing;

    pass = 1'b1;
    figures = "";
    beam_ready = 1'b1;
    for (int offset = 0; offset < RUN_OFFSETS; offset++) begin
      clear_ports();
      reset_all();
      push_job(header_word(0, 0, 0, 0, RATE_ROWS, records.size(), 0, 1'b1), records);
      wait_stream(4000, done);
      if (!done) begin
        figures = {figures, $sformatf("%0d of %0d beats taken; ", next_beat, beats.size())};
        pass = 1'b0;
      end
      write_run_at(offset, run_cycle, done);
      if (!done) begin
        figures = {figures, $sformatf("run write at cycle %0d refused or off offset %0d; ", run_cycle, offset)};
        pass = 1'b0;
      end

      wait_words(ROW_WORDS * RATE_ROWS, 4000, done);
      if (!done || last_word_cycles.size() != RATE_ROWS) begin
        figures = {figures, $sformatf("%0d beam words and %0d with beam_last of %0d rows; ",
                                      beam_words.size(), last_word_cycles.size(), RATE_ROWS)};
        pass = 1'b0;
      end
      apb_read(STATUS, status, error);
      if (error || status[1:0] != 2'b00) begin
        figures = {figures, $sformatf("STATUS %08h after the rows, framing_error or late_edge set; ", status)};
        pass = 1'b0;
      end

      spacing = "";
      for (int i = 1; i < last_word_cycles.size(); i++) begin
        spacing = {spacing, $sformatf(" %0d", last_word_cycles[i] - last_word_cycles[i - 1])};
        if (last_word_cycles[i] - last_word_cycles[i - 1] != RATE_ROW_CYCLES) begin
          pass = 1'b0;
        end
      end
      total = last_word_cycles.size() > 1 ? last_word_cycles[last_word_cycles.size() - 1] - last_word_cycles[0] : 0;
      figures = {figures, $sformatf("run taken at %0d: spacing%s, %0d; ", run_cycle, spacing, total)};
    end
    figures = {figures, $sformatf("expected %0d in every run", RATE_ROW_CYCLES * (RATE_ROWS - 1))};
  endtask

  // ROW RATE OVER SPARSE ROWS, THEN FULL ROWS
  // Rows 0 to 3 are sparse (8 vertical edges over the full row height and 56 slivers), rows 4 to 7
  // full. Every row holds 64 records and is shuffled.
  function automatic record_list shuffled_row(input int row, input bit sparse);
    record_list records;
    if (sparse) begin
      records = {rectangle_verticals(64 * row, 64 * row + 64, SPARSE_RECTANGLES), slivers(row, SPARSE_RUN_RECORDS)};
    end else begin
      records = full_row(row);
    end
    return shuffled(records);
  endfunction

  task automatic case_row_rate_sparse_rows(input int unsigned seed, output bit pass, output string figures);
    record_list records;

    xorshift_state = seed;
    records = {};
    for (int row = 0; row < RATE_ROWS; row++) begin
      records = {records, shuffled_row(row, row < SPARSE_ROWS)};
    end
    time_rate_job(records, pass, figures);
  endtask

  // ROW RATE BEHIND LONG RUNS OF RECORDS WITHOUT CROSSINGS
  // Row kinds: full (full_row), sparse (56 slivers, then the vertical edges of 4 rectangles),
  // edges_first and edges_last (the vertical edges of one rectangle before or after 62 slivers).
  function automatic record_list long_run_row(input int row, input string kind);
    record_list verticals;
    verticals = rectangle_verticals(64 * row, 64 * row + 64, kind == "sparse" ? SPARSE_RECTANGLES : 1);
    case (kind)
      "sparse": return {slivers(row, SPARSE_RUN_RECORDS), verticals};
      "edges_first": return {verticals, slivers(row, ROW_RECORDS - 2)};
      "edges_last": return {slivers(row, ROW_RECORDS - 2), verticals};
      default: return full_row(row);
    endcase
  endfunction

  // runs names the rows: sparse_row (row 4 sparse, 88 records without crossings from row 3 on),
  // one_rectangle (row 3 edges_first and row 4 edges_last, a run of 124) or alternating.
  task automatic case_row_rate_long_runs(input string runs, output bit pass, output string figures);
    record_list records;
    string      kinds [RATE_ROWS];

    case (runs)
      "sparse_row": kinds = '{"full", "full", "full", "full", "sparse", "full", "full", "full"};
      "one_rectangle": kinds = '{"full", "full", "full", "edges_first", "edges_last", "full", "full", "full"};
      default: kinds = '{"full", "edges_first", "edges_last", "full", "full", "edges_first", "edges_last", "full"};
    endcase
    records = {};
    for (int row = 0; row < RATE_ROWS; row++) begin
      records = {records, long_run_row(row, kinds[row])};
    end
    time_rate_job(records, pass, figures);
  endtask

  // ROW RATE OVER RANDOM LEGAL ROWS
  // Each row holds 1 to 16 rectangles over the full row height (a single one in over a quarter of
  // the rows), then their bottom and top edges and slivers up to its size: 64 records in half of
  // the rows, 2 per rectangle to 64 in the rest. Its vertical edges come first, last or shuffled
  // among the rest. shape gives rectangles/records and the order.
  function automatic record_list mixed_row(input int row, output string shape);
    record_list records;
    record_list horizontals;
    int         rectangles;
    int         size;
    int         order;

    rectangles = xorshift_next() % 4 == 0 ? 1 : 1 + xorshift_next() % RATE_RECTANGLES;
    size = xorshift_next() % 2 == 0 ? ROW_RECORDS :
           2 * rectangles + xorshift_next() % (ROW_RECORDS - 2 * rectangles + 1);
    order = xorshift_next() % 3;

    for (int k = 0; k < rectangles && horizontals.size() < size - 2 * rectangles; k++) begin
      horizontals.push_back(record_word(1024 * k + 64, 64 * row + 62, 1024 * k + 320, 64 * row + 62));
      if (horizontals.size() < size - 2 * rectangles) begin
        horizontals.push_back(record_word(1024 * k + 320, 64 * row, 1024 * k + 64, 64 * row));
      end
    end
    for (int m = 0; horizontals.size() < size - 2 * rectangles; m++) begin
      horizontals.push_back(record_word(200 * m + 10, 64 * row + m, 200 * m + 150, 64 * row + m));
    end

    records = rectangle_verticals(64 * row, 64 * row + 64, rectangles);
    case (order)
      0: begin
        records = {records, horizontals};
        shape = $sformatf("%0d/%0d first", rectangles, size);
      end
      1: begin
        records = {horizontals, records};
        shape = $sformatf("%0d/%0d last", rectangles, size);
      end
      default: begin
        records = shuffled({records, horizontals});
        shape = $sformatf("%0d/%0d shuffled", rectangles, size);
      end
    endcase
    return records;
  endfunction

  task automatic case_row_rate_mixed_rows(input int unsigned seed, output bit pass, output string figures);
    record_list records;
    string      shape;
    string      shapes;

    xorshift_state = seed;
    records = {};
    shapes = "";
    for (int row = 0; row < RATE_ROWS; row++) begin
      records = {records, mixed_row(row, shape)};
      shapes = {shapes, row == 0 ? "" : ", ", shape};
    end
    time_rate_job(records, pass, figures);
    figures = {"rows ", shapes, "; ", figures};
  endtask

  // ROW RATE OVER A ROW WITHOUT ACTIVE EDGES OF ITS OWN
  // Rows 0 to 2 and 6 to 7 are full. Row 3 lists the vertical edges of 16 rectangles that span rows
  // 3 to 5, then their top edges and 16 slivers, row 4 holds 64 slivers, and row 5 the rectangles'
  // bottom edges at y = 382 and 48 slivers.
  task automatic case_row_rate_rows_without_edges(output bit pass, output string figures);
    record_list records;

    records = {};
    for (int row = 0; row < RATE_ROWS; row++) begin
      case (row)
        3: records = {records, rectangle_verticals(192, 384, RATE_RECTANGLES),
                      rectangle_horizontals(192, RATE_RECTANGLES, 1'b0),
                      slivers(row, ROW_RECORDS - 3 * RATE_RECTANGLES)};
        4: records = {records, slivers(row, ROW_RECORDS)};
        5: records = {records, rectangle_horizontals(382, RATE_RECTANGLES, 1'b1),
                      slivers(row, ROW_RECORDS - RATE_RECTANGLES)};
        default: records = {records, full_row(row)};
      endcase
    end
    time_rate_job(records, pass, figures);
  endtask

  // SEQUENCE
  initial begin
    string       name;
    string       variant;
    string       figures;
    bit          pass;
    int unsigned seed;

    if (!$value$plusargs("case=%s", name)) begin
      name = "cal_stall";
    end
    if (!$value$plusargs("variant=%s", variant)) begin
      variant = "";
    end

    case (name)
      "cal_stall": begin
        if (variant == "") variant = "buffer";
        if (variant == "buffer" || variant == "pause" || variant == "none") begin
          case_cal_stall(variant, pass, figures);
        end else begin
          pass = 1'b0;
          figures = "unknown variant";
        end
      end
      "apb_reset_read": begin
        if (variant == "") variant = "sweep";
        case_apb_reset_read(pass, figures);
      end
      "row_rate_runs": begin
        if (variant == "") variant = "loaded";
        if (variant == "loaded" || variant == "streamed" || variant == "two_jobs") begin
          case_row_rate(variant, pass, figures);
        end else begin
          pass = 1'b0;
          figures = "unknown variant";
        end
      end
      "row_rate_after_lead": begin
        if (variant == "") variant = "wide_rows";
        if (variant == "wide_rows" || variant == "pass" || variant == "slivers" || variant == "kept") begin
          case_row_rate_after_lead(variant, pass, figures);
        end else begin
          pass = 1'b0;
          figures = "unknown variant";
        end
      end
      "row_rate_sparse_rows": begin
        if (variant == "") variant = "shuffled";
        if (variant == "shuffled") begin
          case_row_rate_sparse_rows(SHUFFLE_SEED, pass, figures);
        end else if (seed_variant(variant, seed)) begin
          case_row_rate_sparse_rows(seed, pass, figures);
        end else begin
          pass = 1'b0;
          figures = "unknown variant";
        end
      end
      "row_rate_long_runs": begin
        if (variant == "") variant = "sparse_row";
        if (variant == "sparse_row" || variant == "one_rectangle" || variant == "alternating") begin
          case_row_rate_long_runs(variant, pass, figures);
        end else begin
          pass = 1'b0;
          figures = "unknown variant";
        end
      end
      "row_rate_mixed_rows": begin
        if (variant == "") variant = $sformatf("seed_%08h", SHUFFLE_SEED);
        if (seed_variant(variant, seed)) begin
          case_row_rate_mixed_rows(seed, pass, figures);
        end else begin
          pass = 1'b0;
          figures = "unknown variant";
        end
      end
      "row_rate_rows_without_edges": begin
        if (variant == "") variant = "tall";
        if (variant == "tall") begin
          case_row_rate_rows_without_edges(pass, figures);
        end else begin
          pass = 1'b0;
          figures = "unknown variant";
        end
      end
      default: begin
        pass = 1'b0;
        figures = "unknown case";
      end
    endcase

    $display("PORT CASE %s %s %s: %s", name, variant, pass ? "PASS" : "FAIL", figures);
    $finish;
  end

  // A run that hangs ends with a verdict of its own.
  initial begin
    #1ms;
    $display("PORT CASE time limit FAIL: no verdict after 1 ms");
    $finish;
  end

endmodule
