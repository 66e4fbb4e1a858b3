// Scan shift through every chain of the flint_hse netlist, against the stitched chain lengths
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL_BITS = 64;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        hit_ready;
  logic        trk_valid;
  logic [63:0] trk_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // In the shift mode test_mode takes the resets past their synchronizers, and both stay released.
  flint_hse dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .hit_valid(1'b0),
    .hit_ready(hit_ready),
    .hit_data(32'h0),
    .hit_layer(4'h0),
    .hit_last(1'b0),
    .trk_valid(trk_valid),
    .trk_ready(1'b0),
    .trk_data(trk_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks run in phase at the shift rate. Every chain holds flops of one clock only.
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) pclk = ~pclk;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // chain lengths from the stitch report
  int chain_length [CHAINS];
  string chain_clock [CHAINS];

  task automatic read_chains(input string path);
    int fd;
    int index;
    int count;
    string line;
    string clock;
    for (int c = 0; c < CHAINS; c++)
      chain_length[c] = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read the chain list ", path});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if ($sscanf(line, "chain %d %s %d", index, clock, count) != 3)
        continue;
      if (index < 0 || index >= CHAINS || count < 1 || count > MAX_LENGTH - PATTERN_BITS)
        fail($sformatf("chain list line out of range: %s", line));
      else begin
        chain_length[index] = count;
        chain_clock[index] = clock;
      end
    end
    $fclose(fd);
    for (int c = 0; c < CHAINS; c++)
      if (chain_length[c] == 0)
        fail($sformatf("chain %0d is not in the chain list", c));
  endtask

  // Bits shifted in and seen at each chain's output, by shift cycle
  logic sent [CHAINS][MAX_LENGTH];
  logic seen [CHAINS][MAX_LENGTH];
  logic [31:0] pattern_state = 32'h1357_9bdf;

  function automatic logic next_bit();
    pattern_state ^= pattern_state << 13;
    pattern_state ^= pattern_state >> 17;
    pattern_state ^= pattern_state << 5;
    return pattern_state[0];
  endfunction

  // The length at which the last bits seen on chain c follow the bits sent, or 0 when none does.
  function automatic int seen_length(int c, int cycles);
    for (int length = 1; length <= cycles - TAIL_BITS; length++) begin
      bit match;
      match = 1'b1;
      for (int k = cycles - TAIL_BITS; k < cycles && match; k++)
        match = (seen[c][k] === sent[c][k - length + 1]);
      if (match)
        return length;
    end
    return 0;
  endfunction

  string chain_file;
  int cycles;
  int longest;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file))
      chain_file = "";
    read_chains(chain_file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (chain_length[c] > longest)
        longest = chain_length[c];
    cycles = longest + PATTERN_BITS;

    // Bit k goes onto scan_in before rising edge k, and scan_out is read before the next bit goes on.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      if (k > 0)
        for (int c = 0; c < CHAINS; c++)
          seen[c][k - 1] = scan_out[c];
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][k] = next_bit();
        scan_in[c] = sent[c][k];
      end
    end
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++)
      seen[c][cycles - 1] = scan_out[c];

    // After edge k a chain of length L shows the bit sent before edge k - L + 1.
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int wrong;
      length = chain_length[c];
      if (length == 0)
        continue;
      wrong = 0;
      for (int k = length - 1; k < cycles; k++)
        if (seen[c][k] !== sent[c][k - length + 1])
          wrong++;
      if (wrong == 0) begin
        $display("chain %0d (%s): %0d flops, %0d bits through intact", c, chain_clock[c], length,
                 cycles - length + 1);
      end else begin
        int found;
        found = seen_length(c, cycles);
        if (found > 0)
          fail($sformatf("chain %0d (%s): %0d of %0d bits wrong, the chain shifts as %0d flops, the list has %0d",
                         c, chain_clock[c], wrong, cycles - length + 1, found, length));
        else
          fail($sformatf("chain %0d (%s): %0d of %0d bits wrong, no chain length matches the output", c,
                         chain_clock[c], wrong, cycles - length + 1));
      end
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD * (MAX_LENGTH + 100));
    fail("watchdog: the shift did not end");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
