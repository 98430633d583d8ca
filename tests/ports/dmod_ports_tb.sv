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

  // APB MASTER
  realtime apb_setup_time;
  realtime apb_sample_time;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    apb_setup_time = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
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
  task automatic reset_all();
    rst_core_n = 1'b0;
    preset_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    preset_n = 1'b1;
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

  // ROW RATE OVER SPARSE ROWS, THEN FULL ROWS
  // Rows 0 to 3 are sparse (8 vertical edges over the full row height and 56 horizontal records
  // without crossings), rows 4 to 7 full (16 rectangles at the pitch of rate_row, their vertical
  // edges over the full row height). Every row holds 64 records, shuffled with an xorshift generator
  // seeded by SHUFFLE_SEED.
  int unsigned shuffle_state;

  function automatic int unsigned shuffle_next();
    shuffle_state ^= shuffle_state << 13;
    shuffle_state ^= shuffle_state >> 17;
    shuffle_state ^= shuffle_state << 5;
    return shuffle_state;
  endfunction

  function automatic record_list shuffled_row(input int row, input bit sparse);
    record_list  verticals;
    record_list  horizontals;
    record_list  records;
    logic [63:0] swap;
    int x0, x1, pick;
    for (int k = 0; k < (sparse ? SPARSE_RECTANGLES : RATE_RECTANGLES); k++) begin
      x0 = 1024 * k + 64;
      x1 = 1024 * k + 320;
      verticals.push_back(record_word(x0, 64 * row, x0, 64 * row + 64));
      verticals.push_back(record_word(x1, 64 * row + 64, x1, 64 * row));
      if (!sparse) begin
        horizontals.push_back(record_word(x0, 64 * row + 62, x1, 64 * row + 62));
        horizontals.push_back(record_word(x1, 64 * row, x0, 64 * row));
      end
    end
    if (sparse) begin
      for (int m = 0; m < SPARSE_RUN_RECORDS; m++) begin
        horizontals.push_back(record_word(200 * m + 10, 64 * row + m, 200 * m + 150, 64 * row + m));
      end
    end
    foreach (verticals[i]) begin
      records.push_back(verticals[i]);
    end
    foreach (horizontals[i]) begin
      records.push_back(horizontals[i]);
    end

    // shuffle
    for (int i = records.size() - 1; i > 0; i--) begin
      pick = shuffle_next() % (i + 1);
      swap = records[i];
      records[i] = records[pick];
      records[pick] = swap;
    end
    return records;
  endfunction

  // One job of 8 rows, streamed before CTRL.run.
  task automatic case_row_rate_sparse_rows(output bit pass, output string figures);
    record_list  records;
    record_list  row_records;
    logic [31:0] status;
    logic        error;
    bit          done;
    int          total;
    string       spacing;

    pass = 1'b1;
    figures = "";
    beam_ready = 1'b1;
    reset_all();

    shuffle_state = SHUFFLE_SEED;
    records = {};
    for (int row = 0; row < RATE_ROWS; row++) begin
      row_records = shuffled_row(row, row < SPARSE_ROWS);
      foreach (row_records[i]) records.push_back(row_records[i]);
    end
    push_job(header_word(0, 0, 0, 0, RATE_ROWS, records.size(), 0, 1'b1), records);
    wait_stream(4000, done);
    if (!done) begin
      figures = {figures, $sformatf("%0d of %0d beats taken; ", next_beat, beats.size())};
      pass = 1'b0;
    end
    apb_write_retry(CTRL, CTRL_RUN, done);
    if (!done) begin
      figures = {figures, "CTRL write refused; "};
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
    figures = {figures, $sformatf("beam_last spacing%s, %0d cycles from the first row to the last (expected %0d)",
                                  spacing, total, RATE_ROW_CYCLES * (RATE_ROWS - 1))};
  endtask

  // SEQUENCE
  initial begin
    string name;
    string variant;
    string figures;
    bit    pass;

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
          case_row_rate_sparse_rows(pass, figures);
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
