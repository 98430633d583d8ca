`timescale 1ns/1ps

// Unit bench of the feeder against a case's segment beats.
module dmod_feeder_tb;

  import dmod_pkg::job_t;
  import dmod_pkg::JOB_SLOTS;

  // LIMITS
  localparam int MAX_WRITES = 1024;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_SEGMENTS = 16384;
  localparam int MAX_JOBS = 64;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_ROW_SEGMENTS = 512;
  localparam int MAX_ROWS = 4096;
  localparam int IDLE_LIMIT = 20000;     // cycles without a row end

  // OPTIONS
  string case_dir;
  int seed = 1;
  int stall_percent = 0;                 // chance of a stall request in a cycle
  int deny_percent = 0;                  // chance of a refused read
  int cut_through = 0;                   // records appear over time
  int beat_percent = 50;                 // chance of a record beat in a cycle, cut-through only
  int verbose = 0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.4705 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE
  logic stall_tap = 1'b0;
  logic run = 1'b0;
  logic [JOB_SLOTS-1:0] job_valid = '0;
  logic [JOB_SLOTS-1:0] job_closed = '0;
  logic [JOB_SLOTS-1:0][9:0] job_count = '0;
  job_t [JOB_SLOTS-1:0] job_info = '0;
  logic [JOB_SLOTS-1:0] job_done;
  logic [JOB_SLOTS-1:0][8:0] free_words;
  logic [JOB_SLOTS-1:0][7:0] job_base = '0;
  logic rd_req;
  logic rd_bank;
  logic [7:0] rd_addr;
  logic rd_gnt;
  logic [127:0] rd_data = '0;
  logic seg_valid;
  logic seg_row_end;
  logic seg_emit;
  logic seg_cont;
  logic seg_dir;
  logic [3:0] seg_first;
  logic [3:0] seg_last;
  logic [223:0] seg_x;
  logic starve_q;
  logic late_edge;
  logic busy;

  dmod_feeder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .stall_tap   (stall_tap),
    .run         (run),
    .job_valid   (job_valid),
    .job_closed  (job_closed),
    .job_count   (job_count),
    .job_info    (job_info),
    .job_base    (job_base),
    .job_done    (job_done),
    .free_words  (free_words),
    .rd_req      (rd_req),
    .rd_bank     (rd_bank),
    .rd_addr     (rd_addr),
    .rd_gnt      (rd_gnt),
    .rd_data     (rd_data),
    .seg_valid   (seg_valid),
    .seg_row_end (seg_row_end),
    .seg_emit    (seg_emit),
    .seg_cont    (seg_cont),
    .seg_dir     (seg_dir),
    .seg_first   (seg_first),
    .seg_last    (seg_last),
    .seg_x       (seg_x),
    .starve_q    (starve_q),
    .late_edge   (late_edge),
    .busy        (busy)
  );

  // CASE FILES
  logic [31:0] counts [5];
  logic [43:0] apb_mem [MAX_WRITES];
  logic [129:0] stream_mem [MAX_BEATS];
  logic [239:0] expected [MAX_SEGMENTS];
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // DIE TABLE AND JOBS, BUILT AS THE INGEST WOULD
  logic [25:0] die_tx [16];
  logic [25:0] die_ty [16];
  logic [15:0] die_rot [16];
  job_t jobs [MAX_JOBS];
  logic [63:0] records [MAX_JOBS][MAX_RECORDS];
  int record_count [MAX_JOBS];
  int job_total = 0;

  task automatic apply_writes();
    logic [25:0] staged_tx;
    logic [25:0] staged_ty;
    logic [11:0] address;
    logic [31:0] data;
    int entry;
    staged_tx = '0;
    staged_ty = '0;
    for (int i = 0; i < 16; i++) begin
      die_tx[i] = '0;
      die_ty[i] = '0;
      die_rot[i] = '0;
    end
    for (int i = 0; i < int'(counts[0]); i++) begin
      address = apb_mem[i][43:32] & 12'hFFC;
      data = apb_mem[i][31:0];
      entry = int'((address - 12'h100) >> 4);
      if (address == 12'h000) begin
        run = data[0];
      end else if (address >= 12'h100 && address < 12'h200) begin
        case (address[3:2])
          2'd0: staged_tx = data[25:0];
          2'd1: staged_ty = data[25:0];
          2'd2: begin
            die_tx[entry] = staged_tx;
            die_ty[entry] = staged_ty;
            die_rot[entry] = data[15:0];
          end
          default: ;
        endcase
      end
    end
  endtask

  task automatic build_jobs();
    int state;                           // 0 header due, 1 records, 2 dropping
    int open_records;
    logic [127:0] data;
    logic tlast;
    logic tuser;
    logic [9:0] edge_count;
    state = 0;
    open_records = 0;
    for (int i = 0; i < int'(counts[1]); i++) begin
      tuser = stream_mem[i][129];
      tlast = stream_mem[i][128];
      data = stream_mem[i][127:0];
      if (tuser) begin
        if (state == 1) begin
          record_count[job_total] = open_records;
          job_total++;
        end
        edge_count = data[113:104];
        if (data[103:92] == '0 || edge_count == '0 || edge_count > 10'd512 || tlast) begin
          state = 2;
        end else begin
          jobs[job_total].origin_x = data[25:0];
          jobs[job_total].origin_y = data[51:26];
          jobs[job_total].swath_x = data[71:52];
          jobs[job_total].first_row = data[91:72];
          jobs[job_total].row_count = data[103:92];
          jobs[job_total].edge_count = edge_count;
          jobs[job_total].die = data[117:114];
          jobs[job_total].last_job = data[118];
          jobs[job_total].tx = die_tx[data[117:114]];
          jobs[job_total].ty = die_ty[data[117:114]];
          jobs[job_total].rot = die_rot[data[117:114]];
          open_records = 0;
          state = 1;
        end
      end else if (state == 1) begin
        for (int half = 0; half < 2; half++) begin
          if (open_records < int'(jobs[job_total].edge_count)) begin
            records[job_total][open_records] = data[64*half +: 64];
            open_records++;
          end
        end
        if (open_records == int'(jobs[job_total].edge_count) || tlast) begin
          record_count[job_total] = open_records;
          job_total++;
          state = 0;
        end
      end else if (state == 0) begin
        state = 2;
      end
    end
  endtask

  // EDGE STORE
  // Four job slots over two banks, slot s in bank s mod 2, each bank a ring of 256 words in
  // which a job starts after the job two slots back. A job's word reaches the older job's words
  // only past the ring's end, and may then be written only below the older job's free_words. Without
  // cut-through, every word that may be written is written at once; with it, one word in a
  // cycle that has a beat. Jobs are written one after the other, as the stream brings them, so
  // a slot two back always holds an older job.
  logic [127:0] bank_mem [2][256];
  int slot_job [JOB_SLOTS];              // job held in the slot
  int next_job = 0;
  int next_slot = 0;
  logic [JOB_SLOTS-1:0] beat = '0;       // a record beat for the slot in this cycle
  logic [1:0] writing = '0;              // a word is written into the bank in this cycle
  logic deny = 1'b0;
  logic taken_q = 1'b0;
  int overlap_words = 0;                 // words written over those of the held job two slots back
  int overlap_rereads = 0;               // re-reads while such words were in the bank
  logic [JOB_SLOTS-1:0] overlapped = '0;

  int bank_next [2] = '{0, 0};           // ring word after the last one written

  function automatic int limit_words(input int slot);
    int older;
    older = (slot + 2) % JOB_SLOTS;
    if (!job_valid[older]) begin
      return 256;
    end else if (dut.first_reads[older]) begin
      return 0;
    end
    return 256 - (int'(job_count[older]) + 1) / 2 + int'(free_words[older]);
  endfunction

  always @(posedge clk) begin
    int job;
    int written;
    int older;
    if (!rst_n) begin
      job_valid <= '0;
      job_closed <= '0;
      job_count <= '0;
      next_job = 0;
      next_slot = 0;
      overlapped <= '0;
      bank_next = '{0, 0};
    end else begin
      for (int b = 0; b < JOB_SLOTS; b++) begin
        older = (b + 2) % JOB_SLOTS;
        if (job_done[b]) begin
          if (!job_valid[b]) begin
            fail($sformatf("job done for the empty slot %0d", b));
          end
          job_valid[b] <= 1'b0;
          job_closed[b] <= 1'b0;
          job_count[b] <= '0;
          overlapped[b] <= 1'b0;
        end else if (job_valid[b] && !job_closed[b]) begin
          job = slot_job[b];
          written = int'(job_count[b]);
          while (written < record_count[job] && written / 2 < limit_words(b)
                 && (cut_through == 0 || (beat[b] && written == int'(job_count[b])))) begin
            bank_mem[b % 2][(int'(job_base[b]) + written / 2) % 256] = {records[job][written + 1], records[job][written]};
            bank_next[b % 2] = (int'(job_base[b]) + written / 2 + 1) % 256;
            if (job_valid[older] && written / 2 + (int'(job_count[older]) + 1) / 2 >= 256) begin
              overlap_words++;
              overlapped[older] <= 1'b1;
            end
            written = written + 2 > record_count[job] ? record_count[job] : written + 2;
          end
          job_count[b] <= 10'(written);
          job_closed[b] <= written == record_count[job];
        end
      end
      // As on the stream, a job opens only once the job before it is closed.
      if (next_job < job_total && !job_valid[next_slot] && !job_done[next_slot]
          && (job_closed | ~job_valid) == '1) begin
        job = next_job;
        slot_job[next_slot] = job;
        job_info[next_slot] <= jobs[job];
        job_base[next_slot] <= 8'(bank_next[next_slot % 2]);
        job_valid[next_slot] <= 1'b1;
        job_count[next_slot] <= '0;
        job_closed[next_slot] <= record_count[job] == 0;
        next_job = next_job + 1;
        next_slot = (next_slot + 1) % JOB_SLOTS;
      end
    end
  end

  // A word write blocks a read of the same bank, and a refused read is repeated.
  always @(negedge clk) begin
    writing = '0;
    for (int b = 0; b < JOB_SLOTS; b++) begin
      beat[b] = cut_through != 0 && job_valid[b] && !job_closed[b]
                && $urandom_range(99) < 32'(beat_percent);
      if (job_valid[b] && !job_closed[b] && int'(job_count[b]) / 2 < limit_words(b)
          && (cut_through == 0 || beat[b])) begin
        writing[b % 2] = 1'b1;
      end
    end
    deny = deny_percent != 0 && $urandom_range(99) < 32'(deny_percent);
  end

  assign rd_gnt = !writing[rd_bank] && !deny;

  // Each word read must be the word of the job that the read is for, whatever was written into
  // the bank since: the records of the read's slot and word.
  int read_job;
  int read_word;
  logic read_check = 1'b0;

  always @(posedge clk) begin
    taken_q <= rd_req && rd_gnt;
    read_check <= 1'b0;
    if (rd_req && rd_gnt) begin
      rd_data <= bank_mem[rd_bank][rd_addr];
      read_job <= slot_job[dut.u_fetch.req_slot];
      read_word <= (int'(rd_addr) - int'(job_base[dut.u_fetch.req_slot]) + 256) % 256;
      read_check <= 1'b1;
      if (dut.u_fetch.req_slot[0] != rd_bank) begin
        fail("a read of a slot went to the other bank");
      end
    end else begin
      rd_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(negedge clk) begin
    if (rst_n && read_check) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (2 * read_word + lane < record_count[read_job]
            && rd_data[64*lane +: 64] !== records[read_job][2 * read_word + lane]) begin
          fail($sformatf("record %0d of job %0d read back as %016h, written as %016h", 2 * read_word + lane,
                         read_job, rd_data[64*lane +: 64], records[read_job][2 * read_word + lane]));
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.restart && overlapped[dut.restart_slot]) begin
      overlap_rereads++;
    end
  end

  // STALL PATH, condition to root to tap
  logic stall_root = 1'b0;
  logic stall_q = 1'b0;

  always @(posedge clk) begin
    stall_root <= starve_q || (stall_percent != 0 && $urandom_range(99) < 32'(stall_percent));
    stall_tap <= stall_root;
    stall_q <= stall_tap;
  end

  // ROWS EXPECTED
  int row_first_beat [MAX_ROWS];
  int row_beats [MAX_ROWS];
  int expected_rows = 0;

  task automatic split_rows();
    int start;
    start = 0;
    for (int i = 0; i < int'(counts[3]); i++) begin
      if (expected[i][234]) begin
        row_first_beat[expected_rows] = start;
        row_beats[expected_rows] = i - start + 1;
        expected_rows++;
        start = i + 1;
      end
    end
  endtask

  function automatic logic same_segment(input logic [239:0] a, input logic [239:0] b);
    logic [3:0] first;
    logic [3:0] last;
    first = a[227:224];
    last = a[231:228];
    if (a[232] != b[232] || first != b[227:224] || last != b[231:228]) begin
      return 1'b0;
    end
    for (int k = int'(first); k <= int'(last); k++) begin
      if (a[14*k +: 14] != b[14*k +: 14]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ROWS SEEN, sampled where the held part of the feeder takes a clock edge
  logic [239:0] row_got [MAX_ROW_SEGMENTS];
  logic used [MAX_ROW_SEGMENTS];
  int got_count = 0;
  int rows_seen = 0;
  int segments_seen = 0;
  longint held_edges = 0;
  longint last_end_edge = 0;
  longint first_end_cycle = 0;
  longint last_end_cycle = 0;
  longint workload_start = 0;
  longint workload_end = 0;
  int workload_rows = 0;
  int longest_row = 0;
  logic late_seen = 1'b0;
  logic [1:0] done_q = '0;

  task automatic check_row(input logic emit, input logic cont);
    int first;
    int count;
    int matched;
    logic [239:0] want;
    if (rows_seen >= expected_rows) begin
      fail($sformatf("row %0d was not expected", rows_seen));
      return;
    end
    first = row_first_beat[rows_seen];
    count = row_beats[rows_seen];
    want = expected[first + count - 1];
    if (emit != want[235] || cont != want[236]) begin
      fail($sformatf("row %0d flags emit %0b cont %0b, expected %0b %0b",
                     rows_seen, emit, cont, want[235], want[236]));
    end
    for (int i = 0; i < count; i++) begin
      used[i] = 1'b0;
    end
    matched = 0;
    for (int g = 0; g < got_count; g++) begin
      for (int i = 0; i < count; i++) begin
        if (!used[i] && expected[first + i][233] && same_segment(expected[first + i], row_got[g])) begin
          used[i] = 1'b1;
          matched++;
          break;
        end
      end
    end
    if (verbose != 0) begin
      for (int g = 0; g < got_count; g++) begin
        $display("  got  row %0d: dir %0b k %0d..%0d x0 %0d x15 %0d", rows_seen, row_got[g][232],
                 row_got[g][227:224], row_got[g][231:228], $signed(row_got[g][13:0]), $signed(row_got[g][223:210]));
      end
      for (int i = 0; i < count; i++) begin
        $display("  want row %0d: dir %0b k %0d..%0d x0 %0d x15 %0d valid %0b", rows_seen, expected[first+i][232],
                 expected[first+i][227:224], expected[first+i][231:228], $signed(expected[first+i][13:0]),
                 $signed(expected[first+i][223:210]), expected[first+i][233]);
      end
    end
    if (matched != got_count || got_count != count - (want[233] ? 0 : 1)) begin
      fail($sformatf("row %0d has %0d segments, %0d of them expected, %0d expected in all",
                     rows_seen, got_count, matched, count - (want[233] ? 0 : 1)));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      done_q <= job_done;
      if ((job_done & done_q) != '0) begin
        fail("job done lasts more than one cycle");
      end
      if (late_edge) begin
        late_seen <= 1'b1;
      end
      if (cut_through == 0 && stall_percent == 0 && starve_q) begin
        fail("starve raised with every record written");
      end
    end
    if (rst_n && !stall_q) begin
      held_edges <= held_edges + 1;
      if (seg_valid) begin
        if (got_count < MAX_ROW_SEGMENTS) begin
          row_got[got_count] = {3'b0, 1'b0, 1'b0, 1'b0, 1'b1, seg_dir, seg_last, seg_first, seg_x};
        end
        got_count++;
        segments_seen++;
      end
      if (seg_row_end) begin
        if (rows_seen > 0 && held_edges - last_end_edge < 32) begin
          fail($sformatf("row ends %0d cycles apart", held_edges - last_end_edge));
        end
        if (verbose != 0 && rows_seen > 0 && held_edges - last_end_edge > 32) begin
          $display("  row %0d ends %0d cycles after the one before", rows_seen, held_edges - last_end_edge);
        end
        if (rows_seen > 0 && int'(held_edges - last_end_edge) > longest_row) begin
          longest_row = int'(held_edges - last_end_edge);
        end
        if (rows_seen == 0) begin
          first_end_cycle = cycle;
        end
        last_end_cycle = cycle;
        last_end_edge = held_edges;
        check_row(seg_emit, seg_cont);
        rows_seen++;
        got_count = 0;
      end
    end
  end

  // RUN
  initial begin
    logic [239:0] unused_beat;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/basic";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("deny=%d", deny_percent));
    void'($value$plusargs("cut=%d", cut_through));
    void'($value$plusargs("beat=%d", beat_percent));
    void'($value$plusargs("verbose=%d", verbose));
    void'($urandom(seed));
    unused_beat = '0;

    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/apb.hex"}, apb_mem);
    $readmemh({case_dir, "/stream.hex"}, stream_mem);
    $readmemh({case_dir, "/segments.hex"}, expected);
    apply_writes();
    build_jobs();
    split_rows();

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;

    while (rows_seen < expected_rows && cycle - last_end_cycle < IDLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    if (rows_seen != expected_rows) begin
      fail($sformatf("%0d rows seen, %0d expected", rows_seen, expected_rows));
    end
    if (late_seen != counts[4][1]) begin
      fail($sformatf("late edge %0b, expected %0b", late_seen, counts[4][1]));
    end
    if (busy) begin
      fail("busy after the last row");
    end
    $display("FIGURE overlap %0d words written below a held job, %0d re-reads of such a job",
             overlap_words, overlap_rereads);
    if (rows_seen > 1) begin
      $display("FIGURE feeder_row_cycles %0.2f mean, %0d longest, %0d rows",
               real'(last_end_cycle - first_end_cycle) / real'(rows_seen - 1), longest_row, rows_seen);
    end
    if (errors == 0) begin
      $display("PASS %s: %0d rows, %0d segments, %0d jobs", case_dir, rows_seen, segments_seen, job_total);
    end else begin
      $fatal(1, "FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

endmodule
