// Reset release of both clock domains of flint_hse, including resets without a clock edge inside them
`timescale 1ns/1ps
module reset_release_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 40.0;
  localparam int WAIT_LIMIT = 4000;

  // The core units leave reset at the third clk edge after rst_n rises (two synchronizer flops and the flop of
  // each unit), the register file at the second pclk edge after presetn rises.
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int APB_RELEASE_EDGES = 2;
  localparam int CORE_UNITS = 9;

  `include "flint_ports.svh"

  assign trk_ready = 1'b1;

  initial begin
    hit_idle();
    apb_quiet();
  end

  // reference of the release: edges seen since the reset input rose
  int core_edges = 0;
  int apb_edges = 0;

  always @(negedge rst_n)
    core_edges = 0;

  always @(posedge clk)
    if (rst_n === 1'b1 && core_edges < CORE_RELEASE_EDGES)
      core_edges <= core_edges + 1;

  always @(negedge presetn)
    apb_edges = 0;

  always @(posedge pclk)
    if (presetn === 1'b1 && apb_edges < APB_RELEASE_EDGES)
      apb_edges <= apb_edges + 1;

  // Every unit's reset is compared with the reference every nanosecond, half-way between the times at which the
  // clocks and the resets switch.
  bit checking = 1'b0;
  logic [CORE_UNITS-1:0] core_expected;
  logic apb_expected;

  initial begin
    #0.5;
    forever begin
      if (checking) begin
        core_expected = (rst_n === 1'b1 && core_edges == CORE_RELEASE_EDGES) ? '1 : '0;
        apb_expected = presetn === 1'b1 && apb_edges == APB_RELEASE_EDGES;
        if (dut.core_rst_n !== core_expected)
          fail($sformatf("core unit resets are %b at %t, expected %b (%0d clk edges since rst_n rose)",
                         dut.core_rst_n, $realtime, core_expected, core_edges));
        if (dut.apb_rst_n !== apb_expected)
          fail($sformatf("register file reset is %b at %t, expected %b (%0d pclk edges since presetn rose)",
                         dut.apb_rst_n, $realtime, apb_expected, apb_edges));
        if (core_expected != '1 && (hit_ready !== 1'b0 || trk_valid !== 1'b0))
          fail($sformatf("hit_ready %b and trk_valid %b in the core reset at %t", hit_ready, trk_valid,
                         $realtime));
        if (!apb_expected && apb_pready !== 1'b0)
          fail($sformatf("apb_pready %b in the APB reset at %t", apb_pready, $realtime));
      end
      #1.0;
    end
  end

  task automatic wait_hit_ready(input string after);
    int waited;
    waited = 0;
    while (hit_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (hit_ready !== 1'b1)
      fail({"hit_ready never rises after ", after});
  endtask

  // A reset pulse that starts a fraction of a period after a rising edge, with its length in periods
  task automatic core_pulse(input real start, input real length);
    @(posedge clk);
    #(CLK_PERIOD * start);
    rst_n = 1'b0;
    #(CLK_PERIOD * length);
    rst_n = 1'b1;
  endtask

  task automatic apb_pulse(input real start, input real length);
    @(posedge pclk);
    #(PCLK_PERIOD * start);
    presetn = 1'b0;
    #(PCLK_PERIOD * length);
    presetn = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // power-up with both clocks running
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    #1.0;
    checking = 1'b1;
    repeat (4) @(posedge pclk);
    #(PCLK_PERIOD * 0.32);
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD * 0.42);
    rst_n = 1'b1;
    wait_hit_ready("the first reset");

    // core resets with no clk edge inside, with one edge inside, and over several edges
    core_pulse(0.12, 0.6);
    wait_hit_ready("a core reset between two clk edges");
    core_pulse(0.62, 0.6);
    wait_hit_ready("a core reset over one clk edge");
    core_pulse(0.32, 4.5);
    wait_hit_ready("a core reset over four clk edges");

    // a core reset while clk is stopped
    @(posedge clk);
    #(CLK_PERIOD * 0.62);
    clk_running = 1'b0;
    #(CLK_PERIOD * 2.02);
    rst_n = 1'b0;
    #(CLK_PERIOD * 3.0);
    rst_n = 1'b1;
    #(CLK_PERIOD * 2.0);
    clk_running = 1'b1;
    wait_hit_ready("a core reset with clk stopped");

    // APB resets between two pclk edges and over several
    apb_pulse(0.12, 0.6);
    repeat (4) @(posedge pclk);
    apb_pulse(0.32, 3.5);
    repeat (4) @(posedge pclk);

    // both at once, the core released first
    @(posedge pclk);
    #(PCLK_PERIOD * 0.12);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(CLK_PERIOD * 0.6);
    rst_n = 1'b1;
    #(PCLK_PERIOD * 2.0);
    presetn = 1'b1;
    wait_hit_ready("both resets");
    repeat (4) @(posedge pclk);

    if (errors == 0)
      $display("RESET RELEASE PASS");
    else
      $display("RESET RELEASE FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    fail("watchdog: the run did not end within 1 ms");
    $display("RESET RELEASE FAIL");
    $finish;
  end

endmodule
