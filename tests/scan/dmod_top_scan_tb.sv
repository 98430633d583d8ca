`timescale 1ns/1ps

module dmod_top_scan_tb;

  localparam int CHAINS = 17;
  localparam int CORE_CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 3 * MAX_LENGTH;
  localparam int MAX_ERRORS = 8;
  localparam int ALTERNATE_CYCLES = 256;

  // PORTS
  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         preset_n = 1'b1;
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
  logic         scan_mode = 1'b1;  // resets from the pins
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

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

  // The APB clock has a period of its own, so its edges drift against those of clk_core.
  always #0.5 clk_core = !clk_core;
  always #0.8 pclk = !pclk;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest [2];
  int table_errors = 0;

  task automatic read_chains(input string path);
    int file;
    int chain;
    int position;
    string flop;
    string header;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    void'($fgets(header, file));
    foreach (length[index])
      length[index] = 0;
    while ($fscanf(file, "%d %d %s", chain, position, flop) == 3) begin
      if (chain < 0 || chain >= CHAINS || position != length[chain]) begin
        $display("ERROR: %s: chain %0d position %0d out of order", path, chain, position);
        table_errors++;
      end
      else begin
        length[chain]++;
      end
    end
    $fclose(file);
    longest = '{0, 0};
    foreach (length[index])
      if (length[index] > longest[domain(index)])
        longest[domain(index)] = length[index];
    foreach (longest[index])
      if (longest[index] == 0 || longest[index] > MAX_LENGTH)
        $fatal(1, "%s: longest chain %0d of %s does not fit the bench", path, longest[index], clock_name(index));
  endtask

  function automatic int domain(input int chain);
    return int'(chain >= CORE_CHAINS);
  endfunction

  function automatic string clock_name(input int index);
    return index == 0 ? "clk_core" : "pclk";
  endfunction

  // PATTERN
  // Alternating bits first, then a random stream for each chain. The alternating part is cut to
  // the longest chain of the clock, so that the short APB chain is filled with random bits too.
  logic [MAX_CYCLES-1:0] pattern [CHAINS];

  function automatic logic [31:0] step(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic make_pattern(input int seed);
    logic [31:0] state;
    int alternate;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'(seed) * 32'h9e37_79b9 + 32'(chain + 1) * 32'h85eb_ca6b;
      if (state == 0)
        state = 32'h1;
      alternate = longest[domain(chain)] < ALTERNATE_CYCLES ? longest[domain(chain)] : ALTERNATE_CYCLES;
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        if (cycle < alternate) begin
          pattern[chain][cycle] = 1'(cycle + chain);
        end
        else begin
          state = step(state);
          pattern[chain][cycle] = state[31];
        end
      end
    end
  endtask

  // FLOP CONTENTS
  // The probes read every flop of the expanded table by name, the tiles' flops included, after
  // each clock's chains have filled. Two swapped neighbours hold equal bits in half of the cycles,
  // and eight reads let one such pair through in a run, so the flops are read in 32 cycles.
  localparam int ORDER_CYCLES = 32;

  logic flop_value [CHAINS][MAX_LENGTH];
  int   order_errors [CHAINS];

  `include "scan_top_probes.svh"

  task automatic check_order(input int first, input int last, input int cycle);
    logic expected;
    read_flops();
    for (int chain = first; chain < last; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        expected = pattern[chain][cycle - 1 - position] ^ 1'((position + 1) % 2);
        if (flop_value[chain][position] !== expected) begin
          order_errors[chain]++;
          if (order_errors[chain] <= MAX_ERRORS)
            $display("ERROR: chain %0d position %0d holds %b at cycle %0d, expected %b",
                     chain, position, flop_value[chain][position], cycle, expected);
        end
      end
    end
  endtask

  // SHIFT AND COMPARE
  // Every SDFH flop drives the next scan input from QN, so a chain of odd length returns the
  // pattern inverted.
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  first_known [CHAINS];
  int  cycles [2];
  bit  four_state;
  logic probe;

  // One falling edge of a clock for the chains [first, last) of that clock.
  task automatic shift_cycle(input int first, input int last, input int cycle);
    int   span;
    logic expected;
    span = longest[domain(first)];
    if (cycle >= 2 * span && cycle < 2 * span + ORDER_CYCLES)
      check_order(first, last, cycle);
    for (int chain = first; chain < last; chain++) begin
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
        first_known[chain] = cycle;
      if (cycle >= length[chain]) begin
        expected = pattern[chain][cycle - length[chain]] ^ 1'(length[chain] % 2);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= MAX_ERRORS)
            $display("ERROR: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
      scan_in[chain] = pattern[chain][cycle];
    end
  endtask

  initial begin
    string chains_path;
    int seed;
    int failed_chains;
    bit failed;

    four_state = $isunknown(probe);
    if (!$value$plusargs("chains=%s", chains_path))
      chains_path = "build/tests/scan_top/chains_flat.txt";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(chains_path);
    make_pattern(seed);
    foreach (cycles[index])
      cycles[index] = 3 * longest[index];
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      order_errors[chain] = 0;
      first_known[chain] = -1;
      $display("chain %0d: %0d flops on %s in %s", chain, length[chain], clock_name(domain(chain)), chains_path);
    end

    scan_en = 1'b1;
    fork
      for (int cycle = 0; cycle < cycles[0]; cycle++) begin
        @(negedge clk_core);
        shift_cycle(0, CORE_CHAINS, cycle);
      end
      for (int cycle = 0; cycle < cycles[1]; cycle++) begin
        @(negedge pclk);
        shift_cycle(CORE_CHAINS, CHAINS, cycle);
      end
    join

    // A four-state run starts every flop at X, so the output turns known exactly when the first
    // bit arrives.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (four_state && first_known[chain] != length[chain]) begin
        $display("ERROR: chain %0d: scan_out known from cycle %0d, expected %0d", chain, first_known[chain], length[chain]);
        mismatches[chain]++;
      end
      failed = mismatches[chain] != 0 || order_errors[chain] != 0 || table_errors != 0;
      $display("chain %0d %s: %s, length %0d, %0d bits compared, %0d mismatches, %0d wrong flop reads%s",
               chain, failed ? "FAIL" : "PASS", clock_name(domain(chain)), length[chain], compared[chain],
               mismatches[chain], order_errors[chain],
               four_state ? $sformatf(", first known output at cycle %0d", first_known[chain]) : "");
      failed_chains += int'(failed);
    end
    if (failed_chains != 0)
      $error("%0d of %0d chains failed", failed_chains, CHAINS);
    $finish;
  end

endmodule
