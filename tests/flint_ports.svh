// Port signals, block, clocks and common steps of a test module that sets CLK_PERIOD, PCLK_PERIOD and WAIT_LIMIT

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        hit_valid;
  logic        hit_ready;
  logic [31:0] hit_data;
  logic [3:0]  hit_layer;
  logic        hit_last;
  logic        trk_valid;
  logic        trk_ready;
  logic [63:0] trk_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  flint_hse dut (.*);

  // clk can be held low, to reset the core without a clock edge
  bit clk_running = 1'b1;

  always begin
    #(CLK_PERIOD / 2.0);
    clk = clk_running ? ~clk : 1'b0;
  end

  initial begin
    #(PCLK_PERIOD / 4.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("%s", message);
  endfunction

  // idle inputs, APB for a test that makes no transfer
  task automatic hit_idle();
    hit_valid = 1'b0;
    hit_data = '0;
    hit_layer = '0;
    hit_last = 1'b0;
  endtask

  task automatic apb_quiet();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
  endtask

  // Offers one hit word {hit_last, hit_layer, hit_data} from just after a clk edge, and returns just after the edge
  // that takes it
  task automatic offer_hit(input logic [36:0] word);
    int waited;
    hit_valid = 1'b1;
    {hit_last, hit_layer, hit_data} = word;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (hit_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (hit_ready !== 1'b1)
      fail($sformatf("hit word %h is never taken", word));
    #(CLK_PERIOD / 10.0);
  endtask

  // Both resets from power-up, the register file released first
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(PCLK_PERIOD * 0.3);
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD * 0.4);
    rst_n = 1'b1;
  endtask

  // trailer words taken at the track port
  int trailers = 0;

  always @(posedge clk)
    if (rst_n === 1'b1 && trk_valid === 1'b1 && trk_ready === 1'b1 && trk_data[63])
      trailers++;

  task automatic wait_trailers(input int count, input int limit);
    int waited;
    waited = 0;
    while (trailers < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (trailers < count)
      fail($sformatf("%0d of %0d trailers received", trailers, count));
  endtask
