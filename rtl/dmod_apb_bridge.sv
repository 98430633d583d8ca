// APB slave in pclk with a four-phase request and acknowledge into the core clock.
module dmod_apb_bridge (
  // APB SIDE
  input  logic        pclk,
  input  logic        preset_n,        // synchronized pclk reset
  input  logic        rst_core_async_n,
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,           // core reset tap
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // CROSSING SIGNALS
  logic        req;                // pclk
  logic [11:0] hold_addr;          // pclk, stable while req is high
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic        ack;                // clk
  logic [31:0] ack_rdata;          // clk, stable while ack is high
  logic        ack_error;

  // CORE STATE SEEN FROM PCLK
  // The core reset synchronized into pclk asserts with the pin and stays low for two pclk
  // edges after it, so even a core reset shorter than a pclk cycle is seen. Only its copy in
  // core_down, one flop later, reaches the logic, so that no flop but that one samples the
  // asynchronous assertion. A request raised in the cycle the reset asserts ends with pslverr
  // in the next one, and the core ignores it. Waiting for armed keeps a request from
  // being raised while the core would ignore it, whatever the ratio of the clocks.
  logic core_reset_n;
  logic core_down;
  logic armed;
  logic armed_sync;
  logic core_ready;

  dmod_reset_sync u_core_reset_sync (
    .clk(pclk),
    .rst_async_n(rst_core_async_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_reset_n)
  );

  always_ff @(posedge pclk) begin
    core_down <= !core_reset_n;
  end

  // Not reset, so that it follows the core through a pclk reset.
  dmod_sync #(.STAGES(2)) u_armed_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(armed),
    .q(armed_sync)
  );

  assign core_ready = armed_sync && !core_down;

  // ACKNOWLEDGE INTO PCLK
  // The synchronizer is never reset, so that after a pclk reset it shows the real
  // acknowledge and no request starts while the core still holds the previous one.
  logic ack_sync;

  dmod_sync #(.STAGES(2)) u_ack_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(ack),
    .q(ack_sync)
  );

  // PCLK FRONT END
  // req is set only from idle, so a start at the edge of a reset assertion that resolves
  // either way leaves no second flop to disagree with it. After the acknowledge the access
  // waits one more cycle in done, so that a core reset up to then still ends it with pslverr.
  logic start;
  logic done;

  // An access starts on psel alone, so one whose setup phase fell inside a pclk reset is
  // still taken. It completes only in an access phase.
  assign start = apb_psel && !req && !apb_pready;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      req <= 1'b0;
      done <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (!req) begin
        if (start && !core_ready) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (start && !ack_sync) begin
          req <= 1'b1;
        end
      end else if (!core_ready) begin
        req <= 1'b0;
        done <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (done && apb_penable) begin
        req <= 1'b0;
        done <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= ack_error;
        apb_prdata <= ack_rdata;
      end else if (ack_sync) begin
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // REQUEST INTO THE CORE
  // Not reset either: after a core reset the core side waits until it has seen the real
  // request low, so a request left over from before the reset is never performed.
  logic req_sync;

  dmod_sync #(.STAGES(2)) u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(req),
    .q(req_sync)
  );

  // CORE SIDE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= armed && req_sync && !ack && !reg_valid;
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (reg_valid) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (armed && req_sync && !ack && !reg_valid) begin
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
      reg_write <= hold_write;
    end
  end

  // Not reset, so that a core reset cannot change them under the pclk edge that completes an
  // access. They change only with reg_valid, which the reset holds low.
  always_ff @(posedge clk) begin
    if (reg_valid) begin
      ack_rdata <= reg_rdata;
      ack_error <= reg_error;
    end
  end

endmodule
