`timescale 1ns/1ps

module rob_tb;

  rob_bus bus ();
  rob_env env;

  rob_top dut (
    .issue_valid     (bus.issue_valid),
    .issue_data      (bus.issue_data),
    .issue_ready     (bus.issue_ready),
    .done0_valid     (bus.done0_valid),
    .done1_valid     (bus.done1_valid),
    .done0_data      (bus.done0_data),
    .done1_data      (bus.done1_data),
    .cmpl_valid      (bus.cmpl_valid),
    .cmpl_data       (bus.cmpl_data),
    .cmpl_ready      (bus.cmpl_ready),
    .retire_valid    (bus.retire_valid),
    .retire_data     (bus.retire_data),
    .ring_in_strobe  (bus.ring_in_strobe),
    .ring_in_data    (bus.ring_in_data),
    .ring_out_strobe (bus.ring_out_strobe),
    .ring_out_data   (bus.ring_out_data),
    .clk             (bus.clk),
    .ring_clk        (bus.ring_clk),
    .rst_n           (bus.rst_n),
    .ring_rst_n      (bus.ring_rst_n),
    .scan_en         (bus.scan_en),
    .scan_in         (bus.scan_in),
    .scan_out        (bus.scan_out)
  );

  // clk from +period_ns, held low while clk_stop is set, ring_clk at 5 ns with an unrelated phase
  initial begin
    real period;
    real low;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    low = $floor(period * 500.0) / 1000.0;
    bus.clk = 0;
    #(low);
    forever begin
      if (bus.clk_stop)
        wait (!bus.clk_stop);
      bus.clk = 1;
      #(period - low);
      bus.clk = 0;
      #(low);
    end
  end

  initial begin
    bus.ring_clk = 0;
    #1.7;
    forever begin
      bus.ring_clk = 1;
      #2.5;
      bus.ring_clk = 0;
      #2.5;
    end
  end

  initial begin
    env = new(bus);
    env.run();
  end

  always @(negedge bus.clk)
    env.core_step();

  always @(negedge bus.ring_clk)
    env.ring_step();

endmodule
