// APB master tasks of the project's own benches. The including module declares the APB signals (apb_psel,
// apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr), pclk and a task
// fail(string).

  // APB transfer with setup and access phases, inputs driven 1 ns after the edge
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 16) begin
      waits++;
      @(posedge pclk);
    end
    rdata = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("%s %03h: pready %b, pslverr %b", write ? "write" : "read", addr, apb_pready,
                     apb_pslverr));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    apb_transfer(1'b1, addr, data, rdata);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    apb_transfer(1'b0, addr, 32'd0, data);
  endtask
