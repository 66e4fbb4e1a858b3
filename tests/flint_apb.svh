// APB master of a test module that includes flint_ports.svh, with unknown address and data between transfers

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int cycles;
    @(posedge pclk);
    #(PCLK_PERIOD / 10.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(posedge pclk);
    #(PCLK_PERIOD / 10.0);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 100);
    if (apb_pready !== 1'b1)
      fail($sformatf("APB transfer to %h does not complete", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    #(PCLK_PERIOD / 10.0);
    apb_idle();
  endtask

  // reads and writes that must not fail
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h ends with apb_pslverr %b", address, error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ends with apb_pslverr %b", data, address, error));
  endtask
