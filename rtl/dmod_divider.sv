// Restoring divider for trunc(n * 2^14 / d), one division a cycle in 15 stages of two quotient bits.
module dmod_divider #(
  parameter int SIDE_W = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic out_ready,                // the item of the last stage is taken
  input  logic flush,
  input  logic in_valid,
  input  logic [16:0] in_dividend,       // n, taken as n * 2^14
  input  logic [16:0] in_divisor,
  input  logic [SIDE_W-1:0] in_side,
  output logic out_valid,
  output logic [31:0] out_quotient,
  output logic [16:0] out_divisor,
  output logic [SIDE_W-1:0] out_side,
  output logic in_ready                  // the first stage loads
);

  // The quotient has 31 bits. The first stage divides the top three bits of
  // n on their own, which needs compares against a divisor of three bits
  // only, and each later stage forms two more bits. The dividend ends in
  // 14 zeros, so a stage keeps only the bits of n still to come (rest) and
  // the quotient so far.
  localparam int STAGES = 15;

  logic valid [STAGES];
  logic [16:0] remainder [STAGES];
  logic [13:0] rest [STAGES];
  logic [30:0] quotient [STAGES];        // the low 2 * i + 3 bits are kept
  logic [16:0] divisor [STAGES];
  logic [SIDE_W-1:0] side [STAGES];

  // TOP THREE BITS
  logic short_divisor;
  logic [2:0] top_quotient;
  logic [2:0] top_remainder;

  assign short_divisor = in_divisor[16:3] == '0;

  always_comb begin
    logic [3:0] partial;
    logic fits;
    top_remainder = '0;
    for (int b = 2; b >= 0; b--) begin
      partial = {top_remainder, in_dividend[14+b]};
      fits = short_divisor && partial >= {1'b0, in_divisor[2:0]};
      top_quotient[b] = fits;
      top_remainder = 3'(fits ? partial - {1'b0, in_divisor[2:0]} : partial);
    end
  end

  // DIGIT OF EACH STAGE, formed from the stage before
  // Each digit is two restoring steps of one bit, so no stage needs 3 * d.
  logic [1:0] digit [STAGES];
  logic [16:0] remainder_next [STAGES];

  for (genvar i = 1; i < STAGES; i++) begin : g_digit
    logic [17:0] partial_high;
    logic [17:0] partial_low;
    logic [17:0] less_high;
    logic [17:0] less_low;
    logic [16:0] remainder_high;

    assign partial_high = {remainder[i-1], rest[i-1][13]};
    assign less_high = partial_high - 18'(divisor[i-1]);
    assign digit[i][1] = partial_high >= 18'(divisor[i-1]);
    assign remainder_high = digit[i][1] ? less_high[16:0] : partial_high[16:0];

    assign partial_low = {remainder_high, rest[i-1][12]};
    assign less_low = partial_low - 18'(divisor[i-1]);
    assign digit[i][0] = partial_low >= 18'(divisor[i-1]);
    assign remainder_next[i] = digit[i][0] ? less_low[16:0] : partial_low[16:0];
  end

  assign digit[0] = '0;
  assign remainder_next[0] = {14'b0, top_remainder};

  // STAGE LOADS
  // A stage loads when it or any stage after it is empty, or when the last
  // stage's item is taken, so no empty stage is held through a stall while
  // the queue in front holds divisions. Each load is the AND of the valid
  // bits from its stage on, not a chain through the stages after it.
  logic load [STAGES];

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      logic full_after;
      full_after = 1'b1;
      for (int j = i; j < STAGES; j++) begin
        full_after &= valid[j];
      end
      load[i] = out_ready || !full_after;
    end
  end

  assign in_ready = load[0];

  // STAGE REGISTERS
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    localparam int REST_W = i < 7 ? 14 - 2 * i : 0;
    localparam int QUOTIENT_W = 2 * i + 3;
    localparam int REMAINDER_W = i == 0 ? 3 : 17;
    localparam bit LAST = i == STAGES - 1;

    logic valid_in;
    logic [16:0] divisor_in;
    logic [SIDE_W-1:0] side_in;
    logic [QUOTIENT_W-1:0] quotient_in;
    logic [13:0] rest_in;

    if (i == 0) begin : g_first
      assign valid_in = in_valid;
      assign divisor_in = in_divisor;
      assign side_in = in_side;
      assign quotient_in = top_quotient;
      assign rest_in = in_dividend[13:0];
    end else begin : g_next
      assign valid_in = valid[i-1];
      assign divisor_in = divisor[i-1];
      assign side_in = side[i-1];
      assign quotient_in = {quotient[i-1][QUOTIENT_W-3:0], digit[i]};
      assign rest_in = {rest[i-1][11:0], 2'b0};
    end

    logic valid_q;
    logic [QUOTIENT_W-1:0] quotient_q;
    logic [16:0] divisor_q;
    logic [SIDE_W-1:0] side_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (flush) begin
        valid_q <= 1'b0;
      end else if (load[i]) begin
        valid_q <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      if (load[i]) begin
        quotient_q <= quotient_in;
        divisor_q <= divisor_in;
        side_q <= side_in;
      end
    end

    assign valid[i] = valid_q;
    assign quotient[i] = 31'(quotient_q);
    assign divisor[i] = divisor_q;
    assign side[i] = side_q;

    if (!LAST) begin : g_divide
      logic [REMAINDER_W-1:0] remainder_q;

      always_ff @(posedge clk) begin
        if (load[i]) begin
          remainder_q <= remainder_next[i][REMAINDER_W-1:0];
        end
      end

      assign remainder[i] = 17'(remainder_q);
    end else begin : g_end
      assign remainder[i] = '0;
    end

    if (REST_W > 0) begin : g_rest
      logic [REST_W-1:0] rest_q;

      always_ff @(posedge clk) begin
        if (load[i]) begin
          rest_q <= rest_in[13:14-REST_W];
        end
      end

      assign rest[i] = 14'(rest_q) << (14 - REST_W);
    end else begin : g_no_rest
      assign rest[i] = '0;
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_quotient = {1'b0, quotient[STAGES-1]};
  assign out_divisor = divisor[STAGES-1];
  assign out_side = side[STAGES-1];

endmodule
