// Four-state control output testbench

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 0.4715;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int BLOCK_WORDS = 512;

  logic clk = 1'b1;
  logic aclk = 1'b1;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic in_sob = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic out_sob;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bit checking = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;
  int register_accesses = 0;

  mannheim_fec dut (.*);

  // clocks, aclk rising on every other clk rising edge
  initial begin
    forever begin
      #(CLK_HALF_NS);
      clk = 1'b0;
      #(CLK_HALF_NS);
      clk = 1'b1;
      aclk = ~aclk;
    end
  end

  // resets, then traffic on both links
  initial begin
    int words;

    repeat (2 * RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("both resets have acted, checking control outputs from %0t", $time);
    @(negedge clk);
    aresetn = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // stream random words with in_sob on the first word of each block
    words = 0;
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      if (in_valid && in_ready) begin
        words = (words + 1) % BLOCK_WORDS;
      end
      in_valid = 1'($urandom_range(0, 3) != 0);
      in_sob = (words == 0);
      in_data = {$urandom, $urandom, $urandom, $urandom};
      out_ready = 1'($urandom_range(0, 3) != 0);
    end
    finish_run();
  end

  // register accesses on the AXI slave
  initial begin
    wait (aresetn);
    axi_write(12'h000, 32'h0);
    for (int address = 'h000; address <= 'h028; address += 4) begin
      axi_read(12'(address));
    end
    axi_write(12'h100, 32'hffff_ffff);
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge aclk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
      @(negedge aclk);
    end
    while (s_axi_bvalid !== 1'b1) @(negedge aclk);
    @(negedge aclk);
    s_axi_bready = 1'b0;
    register_accesses++;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    while (s_axi_arvalid) begin
      @(posedge aclk);
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
      @(negedge aclk);
    end
    while (s_axi_rvalid !== 1'b1) @(negedge aclk);
    @(negedge aclk);
    s_axi_rready = 1'b0;
    register_accesses++;
  endtask

  // check control outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({in_ready, out_valid, out_sob, s_axi_awready, s_axi_wready, s_axi_arready,
                      s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp})) begin
        if (unknown_cycles < 10) begin
          $display("%0t: unknown control output: in_ready %b out_valid %b out_sob %b awready %b wready %b",
                   $time, in_ready, out_valid, out_sob, s_axi_awready, s_axi_wready);
          $display("%0t:   arready %b bvalid %b rvalid %b bresp %b rresp %b", $time, s_axi_arready,
                   s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp);
        end
        unknown_cycles++;
      end
    end
  end

  task automatic finish_run();
    $display("%0d register accesses completed", register_accesses);
    $display("%0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles == 0 && checked_cycles > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown control outputs");
    end
    $finish;
  endtask

endmodule
