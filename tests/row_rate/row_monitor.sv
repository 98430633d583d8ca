// Per-cycle state of the feeder for the record of where a row's cycles go.
module row_monitor;

  // The free clock of the core. Every line is one cycle, read by scripts/row_cycles.py.
  logic divider_busy;

  always_comb begin
    divider_busy = 1'b0;
    for (int i = 0; i < $size(dmod_tb.dut.u_feeder.u_divider.valid); i++)
      divider_busy |= dmod_tb.dut.u_feeder.u_divider.valid[i];
  end

  always @(posedge dmod_tb.dut.clk_core) begin
    if (dmod_tb.dut.u_feeder.rst_n === 1'b1)
      $display("CYCLE window=%0d ticket=%0d head=%0d divider=%0d queue=%0d accept=%0d word=%0d live=%0d denied=%0d unwritten=%0d job=%0d row_end=%0d",
        dmod_tb.dut.u_feeder.u_scan.window,
        dmod_tb.dut.u_feeder.ticket_valid,
        dmod_tb.dut.u_feeder.head_valid,
        divider_busy,
        dmod_tb.dut.u_feeder.u_setup.count,
        dmod_tb.dut.u_feeder.accept,
        dmod_tb.dut.u_feeder.u_setup.tag.valid,
        dmod_tb.dut.u_feeder.u_setup.first_in || dmod_tb.dut.u_feeder.u_setup.second_in,
        dmod_tb.dut.u_feeder.rd_req && !dmod_tb.dut.u_feeder.rd_gnt,
        dmod_tb.dut.u_feeder.fetch_waiting,
        dmod_tb.dut.u_feeder.u_fetch.seq_run,
        dmod_tb.dut.u_feeder.seg_valid && dmod_tb.dut.u_feeder.seg_row_end);
  end

endmodule
