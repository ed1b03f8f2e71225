// Register unit testbench

module fec_registers_tb;

  localparam logic [11:0] ADDRESS_MODE = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CORRECTED = 12'h010;
  localparam logic [11:0] ADDRESS_FAILED = 12'h014;
  localparam logic [11:0] ADDRESS_DECODES = 12'h018;
  localparam logic [11:0] ADDRESS_ALIGN_ERRORS = 12'h01C;
  localparam logic [11:0] ADDRESS_BLOCKS_IN = 12'h020;
  localparam logic [11:0] ADDRESS_BLOCKS_OUT = 12'h024;

  logic clk;
  logic rst_n;
  logic aclk;
  logic aresetn;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [2:0] decode_count;
  logic [2:0] fail_count;
  logic [3:0] corrected_count;
  logic align_error;
  logic block_in;
  logic block_out;
  logic core_clear_done;
  logic core_aligned;
  logic [1:0] active_mode;

  fec_registers dut (.*);

  // aclk is clk divided by two, rising edges aligned
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    aclk = 1'b0;
    #1 aclk = 1'b1;
    forever #2 aclk = ~aclk;
  end

  int passed;
  int failed;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // reference model, updated with nonblocking assignments so that both clocks see values from before the edge
  logic [1:0] model_mode;
  logic [1:0] model_active;
  logic [31:0] model_total [6];
  int model_event [6];
  bit clk_started;

  function automatic logic [31:0] saturate(logic [31:0] total, int increment);
    longint sum;
    sum = longint'(total) + longint'(increment);
    return sum > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(sum);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      model_active <= model_mode;
      for (int i = 0; i < 6; i++) begin
        model_total[i] <= '0;
      end
      for (int i = 0; i < 6; i++) begin
        model_event[i] <= 0;
      end
    end else begin
      model_event[0] <= int'(corrected_count);
      model_event[1] <= int'(fail_count);
      model_event[2] <= int'(decode_count);
      model_event[3] <= int'(align_error);
      model_event[4] <= int'(block_in);
      model_event[5] <= int'(block_out);
      for (int i = 0; i < 6; i++) begin
        model_total[i] <= saturate(model_total[i], model_event[i]);
      end
    end
    clk_started <= 1'b1;
    if (clk_started && active_mode !== model_active) begin
      check(1'b0, $sformatf("active_mode %0d, expected %0d", active_mode, model_active));
    end
  end

  function automatic logic [31:0] expected_read(logic [11:0] address);
    case (address[11:2])
      10'h000: return {30'd0, model_mode};
      10'h001: return {25'd0, core_aligned, core_clear_done, !rst_n, 2'd0, model_active};
      10'h004: return model_total[0];
      10'h005: return model_total[1];
      10'h006: return model_total[2];
      10'h007: return model_total[3];
      10'h008: return model_total[4];
      10'h009: return model_total[5];
      default: return '0;
    endcase
  endfunction

  // scoreboard and protocol checks on aclk
  logic [31:0] expected_data [$];
  logic [11:0] expected_address [$];
  logic [31:0] last_rdata;
  bit reset_seen;
  bit last_bvalid_stalled;
  bit last_rvalid_stalled;
  int writes_open;
  int write_handshakes;
  int read_handshakes;
  longint aclk_cycle;
  longint read_handshake_cycle;
  longint write_handshake_cycle;

  always @(posedge aclk) begin
    aclk_cycle <= aclk_cycle + 1;
    if (reset_seen) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        check(1'b0, "AXI ready or valid while aresetn is low");
      end
    end
    reset_seen <= !aresetn;

    if (!aresetn) begin
      model_mode <= rst_n ? model_active : 2'd0;
      expected_data.delete();
      expected_address.delete();
      writes_open <= 0;
      last_bvalid_stalled <= 1'b0;
      last_rvalid_stalled <= 1'b0;
    end else begin
      // write channel
      if (s_axi_awready != s_axi_wready) begin
        check(1'b0, "awready and wready differ");
      end
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        write_handshakes <= write_handshakes + 1;
        write_handshake_cycle <= aclk_cycle;
        if (writes_open + (s_axi_bvalid && s_axi_bready ? -1 : 0) != 0) begin
          check(1'b0, "second write accepted while a response is open");
        end
        if (s_axi_awaddr[11:2] == 10'h000 && s_axi_wstrb[0] && s_axi_wdata[1:0] != 2'd3) begin
          model_mode <= s_axi_wdata[1:0];
        end
      end
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
        check(1'b0, "write ready without both valids");
      end
      if (last_bvalid_stalled && !s_axi_bvalid) begin
        check(1'b0, "bvalid dropped before bready");
      end
      if (s_axi_bvalid) begin
        check(s_axi_bresp == 2'b00, "bresp OKAY");
      end
      writes_open <= writes_open + (s_axi_awvalid && s_axi_awready ? 1 : 0) - (s_axi_bvalid && s_axi_bready ? 1 : 0);
      last_bvalid_stalled <= s_axi_bvalid && !s_axi_bready;

      // read channel
      if (s_axi_arvalid && s_axi_arready) begin
        read_handshakes <= read_handshakes + 1;
        read_handshake_cycle <= aclk_cycle;
        if (expected_data.size() != 0 && !(s_axi_rvalid && s_axi_rready)) begin
          check(1'b0, "second read accepted while data is open");
        end
        expected_data.push_back(expected_read(s_axi_araddr));
        expected_address.push_back(s_axi_araddr);
      end
      if (last_rvalid_stalled && (!s_axi_rvalid || s_axi_rdata != last_rdata)) begin
        check(1'b0, "read data changed before rready");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (expected_data.size() == 0) begin
          check(1'b0, "read data without a request");
        end else begin
          check(s_axi_rdata == expected_data[0] && s_axi_rresp == 2'b00,
                $sformatf("read %h gave %h, expected %h", expected_address[0], s_axi_rdata, expected_data[0]));
          void'(expected_data.pop_front());
          void'(expected_address.pop_front());
        end
      end
      last_rvalid_stalled <= s_axi_rvalid && !s_axi_rready;
      last_rdata <= s_axi_rdata;
    end
  end

  // Cycle model of the ready and valid outputs. It starts at the first edge that samples aresetn low,
  // because the outputs are undefined before it.
  bit protocol_known;
  bit model_write_ready;
  bit model_read_ready;
  bit model_bvalid;
  bit model_rvalid;

  always @(posedge aclk) begin
    if (protocol_known) begin
      check(s_axi_awready === model_write_ready && s_axi_wready === model_write_ready
            && s_axi_arready === model_read_ready && s_axi_bvalid === model_bvalid && s_axi_rvalid === model_rvalid,
            $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b, expected %b %b %b %b %b",
                      s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                      model_write_ready, model_write_ready, model_read_ready, model_bvalid, model_rvalid));
    end

    if (!aresetn) begin
      protocol_known <= 1'b1;
      model_write_ready <= 1'b0;
      model_read_ready <= 1'b0;
      model_bvalid <= 1'b0;
      model_rvalid <= 1'b0;
    end else if (protocol_known) begin
      model_write_ready <= !model_write_ready && s_axi_awvalid && s_axi_wvalid && (!model_bvalid || s_axi_bready);
      model_bvalid <= (model_write_ready && s_axi_awvalid && s_axi_wvalid) || (model_bvalid && !s_axi_bready);
      model_read_ready <= !model_read_ready && s_axi_arvalid && (!model_rvalid || s_axi_rready);
      model_rvalid <= (model_read_ready && s_axi_arvalid) || (model_rvalid && !s_axi_rready);
    end
  end

  // random core events on clk
  bit events_on;

  always @(negedge clk) begin
    if (events_on) begin
      decode_count <= 3'($urandom_range(4));
      fail_count <= 3'($urandom_range(4));
      corrected_count <= 4'($urandom_range(12));
      align_error <= $urandom_range(15) == 0;
      block_in <= $urandom_range(7) == 0;
      block_out <= $urandom_range(7) == 0;
    end
  end

  task automatic events_off();
    @(negedge clk);
    events_on = 1'b0;
    decode_count = '0;
    fail_count = '0;
    corrected_count = '0;
    align_error = 1'b0;
    block_in = 1'b0;
    block_out = 1'b0;
  endtask

  // AXI master, driving on the clk falling edge after an aclk rising edge
  task automatic next_cycle();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             int address_delay, int data_delay);
    bit address_done;
    bit data_done;
    int cycle_count;
    address_done = 1'b0;
    data_done = 1'b0;
    cycle_count = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(address_done && data_done)) begin
      if (!address_done) begin
        s_axi_awvalid = cycle_count >= address_delay;
      end
      if (!data_done) begin
        s_axi_wvalid = cycle_count >= data_delay;
      end
      @(posedge aclk);
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      @(negedge clk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      cycle_count++;
    end
  endtask

  task automatic finish_write(int stall);
    s_axi_bready = stall == 0;
    for (int i = 0; i < stall; i++) begin
      next_cycle();
    end
    s_axi_bready = 1'b1;
    do begin
      @(posedge aclk);
    end while (!s_axi_bvalid);
    @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int address_delay = 0, int data_delay = 0, int stall = 0);
    start_write(address, data, strobe, address_delay, data_delay);
    finish_write(stall);
  endtask

  task automatic start_read(logic [11:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge aclk);
    end while (!s_axi_arready);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
  endtask

  task automatic finish_read(int stall, output logic [31:0] data);
    s_axi_rready = stall == 0;
    for (int i = 0; i < stall; i++) begin
      next_cycle();
    end
    s_axi_rready = 1'b1;
    do begin
      @(posedge aclk);
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    @(negedge clk);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input int stall = 0);
    start_read(address);
    finish_read(stall, data);
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    axi_read(address, data);
    check(data == value, $sformatf("%s: read %h gave %h, expected %h", what, address, data, value));
  endtask

  task automatic read_all();
    logic [31:0] data;
    for (int i = 0; i < 10; i++) begin
      axi_read(12'(4 * i), data);
    end
  endtask

  // deposit a value into every counter; the model follows
  logic [31:0] preload_value;

  task automatic preload(logic [31:0] value);
    events_off();
    @(negedge clk);
    preload_value = value;
    force dut.corrected_total = preload_value;
    force dut.failed_total = preload_value;
    force dut.decode_total = preload_value;
    force dut.align_error_total = preload_value;
    force dut.blocks_in_total = preload_value;
    force dut.blocks_out_total = preload_value;
    @(negedge clk);
    release dut.corrected_total;
    release dut.failed_total;
    release dut.decode_total;
    release dut.align_error_total;
    release dut.blocks_in_total;
    release dut.blocks_out_total;
    for (int i = 0; i < 6; i++) begin
      model_total[i] = value;
    end
  endtask

  task automatic max_events(int cycles);
    @(negedge clk);
    decode_count = 3'd7;
    fail_count = 3'd7;
    corrected_count = 4'd15;
    align_error = 1'b1;
    block_in = 1'b1;
    block_out = 1'b1;
    repeat (cycles) @(negedge clk);
    decode_count = '0;
    fail_count = '0;
    corrected_count = '0;
    align_error = 1'b0;
    block_in = 1'b0;
    block_out = 1'b0;
  endtask

  // stop a hung handshake
  initial begin
    #100000;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "register unit test timed out");
  end

  initial begin
    logic [31:0] data;
    logic [31:0] earlier;
    longint ready_cycle;
    longint offer_cycle;
    int handshakes_before;

    passed = 0;
    failed = 0;
    aclk_cycle = 0;
    writes_open = 0;
    write_handshakes = 0;
    read_handshakes = 0;
    reset_seen = 1'b0;
    protocol_known = 1'b0;
    clk_started = 1'b0;
    last_bvalid_stalled = 1'b0;
    last_rvalid_stalled = 1'b0;
    model_mode = 'x;
    model_active = 'x;
    for (int i = 0; i < 6; i++) begin
      model_total[i] = '0;
      model_event[i] = 0;
    end
    rst_n = 1'b0;
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    core_clear_done = 1'b0;
    core_aligned = 1'b0;
    events_on = 1'b0;
    events_off();

    $display("power-up with both resets");
    repeat (4) next_cycle();
    aresetn = 1'b1;
    rst_n = 1'b1;
    read_expect(ADDRESS_MODE, 32'd0, "MODE after power-up");
    read_expect(ADDRESS_STATUS, 32'd0, "STATUS after power-up");
    read_expect(ADDRESS_CORRECTED, 32'd0, "CORRECTED after power-up");
    core_clear_done = 1'b1;
    core_aligned = 1'b1;
    read_expect(ADDRESS_STATUS, 32'h60, "STATUS with clear done and aligned");

    $display("reads, writes and strobes");
    axi_write(ADDRESS_MODE, 32'd2);
    read_expect(ADDRESS_MODE, 32'd2, "MODE write");
    axi_write(ADDRESS_MODE, 32'd1, 4'b1110);
    read_expect(ADDRESS_MODE, 32'd2, "MODE write without byte 0");
    axi_write(ADDRESS_MODE, 32'd3);
    read_expect(ADDRESS_MODE, 32'd2, "MODE write of 3");
    axi_write(ADDRESS_MODE, 32'hFFFF_FF01, 4'b0001);
    read_expect(ADDRESS_MODE, 32'd1, "MODE write with byte 0 only");
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDRESS_CORRECTED, 32'h1234_5678);
    axi_write(12'h100, 32'hFFFF_FFFF);
    read_expect(ADDRESS_STATUS, 32'h60, "STATUS after a write");
    read_expect(ADDRESS_CORRECTED, 32'd0, "CORRECTED after a write");
    read_expect(12'h008, 32'd0, "unmapped 0x008");
    read_expect(12'h00C, 32'd0, "unmapped 0x00C");
    read_expect(12'h028, 32'd0, "unmapped 0x028");
    read_expect(12'h100, 32'd0, "unmapped 0x100");
    read_expect(12'hFFC, 32'd0, "unmapped 0xFFC");
    check(active_mode == 2'd0, "active mode unchanged by MODE writes");

    $display("write channel orders and response stalls");
    for (int delay = 0; delay <= 3; delay++) begin
      axi_write(ADDRESS_MODE, 32'(delay % 3), 4'hF, delay, 0);
      read_expect(ADDRESS_MODE, 32'(delay % 3), "AW late");
      axi_write(ADDRESS_MODE, 32'((delay + 1) % 3), 4'hF, 0, delay);
      read_expect(ADDRESS_MODE, 32'((delay + 1) % 3), "W late");
    end
    for (int n = 0; n < 8; n++) begin
      axi_write(ADDRESS_MODE, 32'(n % 3), 4'hF, 0, 0, n % 4);
    end
    read_expect(ADDRESS_MODE, 32'd1, "back-to-back writes");

    // next write offered while the response is stalled
    start_write(ADDRESS_MODE, 32'd2, 4'hF, 0, 0);
    s_axi_bready = 1'b0;
    fork
      finish_write(6);
      start_write(ADDRESS_MODE, 32'd0, 4'hF, 0, 0);
    join
    finish_write(0);
    read_expect(ADDRESS_MODE, 32'd0, "write after a stalled response");

    $display("ready rules with one write channel offered");
    repeat (3) next_cycle();
    handshakes_before = write_handshakes;
    s_axi_awaddr = ADDRESS_MODE;
    s_axi_wdata = 32'd2;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    repeat (4) next_cycle();
    check(write_handshakes == handshakes_before, "write taken with AW alone");
    s_axi_wvalid = 1'b1;
    offer_cycle = aclk_cycle;
    repeat (2) next_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    check(write_handshakes == handshakes_before + 1 && write_handshake_cycle == offer_cycle + 1,
          "AW first, both handshakes in the cycle after W");
    finish_write(0);
    read_expect(ADDRESS_MODE, 32'd2, "AW first");
    handshakes_before = write_handshakes;
    s_axi_wdata = 32'd1;
    s_axi_wvalid = 1'b1;
    repeat (4) next_cycle();
    check(write_handshakes == handshakes_before, "write taken with W alone");
    s_axi_awvalid = 1'b1;
    offer_cycle = aclk_cycle;
    repeat (2) next_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    check(write_handshakes == handshakes_before + 1 && write_handshake_cycle == offer_cycle + 1,
          "W first, both handshakes in the cycle after AW");
    finish_write(0);
    read_expect(ADDRESS_MODE, 32'd1, "W first");
    offer_cycle = aclk_cycle;
    start_read(ADDRESS_MODE);
    check(read_handshake_cycle == offer_cycle + 1, "AR handshake in the cycle after arvalid");
    finish_read(0, data);

    $display("read and write of MODE at one edge");
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    fork
      start_write(ADDRESS_MODE, 32'd2, 4'hF, 0, 0);
      start_read(ADDRESS_MODE);
    join
    check(read_handshake_cycle == write_handshake_cycle, "AR and write handshakes at one edge");
    fork
      finish_write(0);
      finish_read(0, data);
    join
    check(data == 32'd1, "read at the write handshake edge returns the old MODE");
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    fork
      start_write(ADDRESS_MODE, 32'd0, 4'hF, 0, 0);
      begin
        next_cycle();
        start_read(ADDRESS_MODE);
      end
    join
    check(read_handshake_cycle == write_handshake_cycle + 1, "AR handshake in the first bvalid cycle");
    fork
      finish_write(0);
      finish_read(0, data);
    join
    check(data == 32'd0, "read in the first bvalid cycle returns the new MODE");

    $display("reads with rready stalls");
    events_on = 1'b1;
    for (int n = 0; n < 20; n++) begin
      axi_read(12'(4 * $urandom_range(9)), data, n % 5);
    end
    start_read(ADDRESS_DECODES);
    s_axi_rready = 1'b0;
    fork
      finish_read(5, data);
      start_read(ADDRESS_FAILED);
    join
    finish_read(0, data);

    $display("random master on both channels");
    fork
      for (int n = 0; n < 300; n++) begin
        repeat ($urandom_range(2)) next_cycle();
        axi_write($urandom_range(3) == 0 ? 12'(4 * $urandom_range(9)) : ADDRESS_MODE, 32'($urandom_range(3)),
                  4'($urandom_range(15)), $urandom_range(3), $urandom_range(3), $urandom_range(3));
      end
      for (int n = 0; n < 300; n++) begin
        repeat ($urandom_range(2)) next_cycle();
        axi_read(12'(4 * $urandom_range(9)), data, $urandom_range(3));
      end
    join

    $display("counters under random events");
    repeat (30) read_all();

    $display("aresetn alone in mid-traffic");
    axi_write(ADDRESS_MODE, 32'd2);
    @(negedge clk);
    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    axi_write(ADDRESS_MODE, 32'd1);
    check(model_active == 2'd2 && active_mode == 2'd2, "active mode m128 and MODE m192 before aresetn");
    axi_read(ADDRESS_DECODES, earlier);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDRESS_CORRECTED;
    next_cycle();
    aresetn = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (4) next_cycle();
    aresetn = 1'b1;
    // read in the first cycle after the reset
    axi_read(ADDRESS_MODE, data);
    check(data == 32'd2, "MODE takes the active mode on aresetn");
    axi_read(ADDRESS_DECODES, data);
    check(earlier != 0 && data > earlier, "counters keep counting through aresetn");
    read_all();
    next_cycle();
    aresetn = 1'b0;
    repeat (2) next_cycle();
    aresetn = 1'b1;
    // write in the first cycle after the reset
    axi_write(ADDRESS_MODE, 32'd1);
    read_expect(ADDRESS_MODE, 32'd1, "write in the first cycle after aresetn");

    $display("aresetn for one edge");
    next_cycle();
    aresetn = 1'b0;
    next_cycle();
    aresetn = 1'b1;
    offer_cycle = aclk_cycle;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    fork
      start_write(ADDRESS_MODE, 32'd1, 4'hF, 0, 0);
      start_read(ADDRESS_MODE);
    join
    check(write_handshake_cycle == offer_cycle + 1 && read_handshake_cycle == offer_cycle + 1,
          "requests offered in cycle 0 are taken at the end of cycle 1");
    fork
      finish_write(0);
      finish_read(0, data);
    join
    check(data == 32'd2, "MODE holds the active mode after one aresetn edge");

    $display("aresetn at a handshake edge");
    s_axi_awaddr = ADDRESS_MODE;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDRESS_MODE;
    s_axi_arvalid = 1'b1;
    next_cycle();
    check(s_axi_awready && s_axi_wready && s_axi_arready, "readies up in the cycle after the valids");
    aresetn = 1'b0;
    next_cycle();
    aresetn = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (4) next_cycle();
    read_expect(ADDRESS_MODE, 32'd2, "write taken at an aresetn edge is dropped");

    $display("aresetn with responses waiting");
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    fork
      start_write(ADDRESS_MODE, 32'd1, 4'hF, 0, 0);
      start_read(ADDRESS_DECODES);
    join
    repeat (2) next_cycle();
    check(s_axi_bvalid && s_axi_rvalid, "both responses waiting");
    aresetn = 1'b0;
    next_cycle();
    aresetn = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (4) next_cycle();
    read_expect(ADDRESS_MODE, 32'd2, "MODE after aresetn with responses waiting");
    axi_write(ADDRESS_MODE, 32'd1);

    $display("rst_n alone in mid-traffic");
    fork
      begin
        repeat (3) next_cycle();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (9) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) begin
          axi_read(ADDRESS_STATUS, data);
          axi_read(ADDRESS_CORRECTED, data);
        end
      end
    join
    check(active_mode == 2'd1, "active mode loaded from MODE on rst_n");
    read_all();
    // read in the first cycle after the core reset
    @(negedge clk);
    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    axi_read(ADDRESS_STATUS, data);
    check(data[4] == 1'b0 && data[1:0] == 2'd1, "STATUS in the first cycle after rst_n");
    read_all();

    $display("both resets");
    axi_write(ADDRESS_MODE, 32'd1);
    next_cycle();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    aresetn = 1'b1;
    read_expect(ADDRESS_MODE, 32'd0, "MODE after both resets");
    check(active_mode == 2'd0, "active mode m256 after both resets");
    read_all();

    $display("adder carries and saturation");
    preload(32'h0000_FFFF);
    max_events(1);
    read_all();
    read_expect(ADDRESS_CORRECTED, 32'h0001_000E, "carry into bit 16");
    preload(32'h7FFF_FFFE);
    max_events(1);
    read_expect(ADDRESS_ALIGN_ERRORS, 32'h7FFF_FFFF, "one below bit 31");
    read_expect(ADDRESS_DECODES, 32'h8000_0005, "carry into bit 31");
    preload(32'hFFFF_FFF0);
    max_events(1);
    read_expect(ADDRESS_CORRECTED, 32'hFFFF_FFFF, "exactly full");
    read_expect(ADDRESS_FAILED, 32'hFFFF_FFF7, "below full");
    read_expect(ADDRESS_BLOCKS_IN, 32'hFFFF_FFF1, "single event");
    max_events(3);
    read_all();
    read_expect(ADDRESS_CORRECTED, 32'hFFFF_FFFF, "CORRECTED saturated");
    read_expect(ADDRESS_FAILED, 32'hFFFF_FFFF, "FAILED saturated");
    read_expect(ADDRESS_DECODES, 32'hFFFF_FFFF, "DECODES saturated");
    read_expect(ADDRESS_BLOCKS_OUT, 32'hFFFF_FFF4, "BLOCKS_OUT below full");
    preload(32'hFFFF_FFFE);
    max_events(4);
    read_all();
    read_expect(ADDRESS_ALIGN_ERRORS, 32'hFFFF_FFFF, "ALIGN_ERRORS saturated");
    read_expect(ADDRESS_BLOCKS_IN, 32'hFFFF_FFFF, "BLOCKS_IN saturated");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    read_expect(ADDRESS_CORRECTED, 32'd0, "saturated counter cleared by rst_n");

    $display("read racing a counter update");
    events_off();
    axi_read(ADDRESS_CORRECTED, earlier);
    fork
      start_read(ADDRESS_CORRECTED);
      begin
        // Ready rises on the first aclk edge and the handshake is on the second. The counter takes
        // the 3 on the clk edge between them and the 5 on the handshake edge.
        @(negedge clk);
        corrected_count = 4'd3;
        @(posedge aclk);
        ready_cycle = aclk_cycle;
        @(negedge clk);
        corrected_count = 4'd5;
        @(negedge clk);
        corrected_count = 4'd0;
      end
    join
    finish_read(0, data);
    check(read_handshake_cycle == ready_cycle + 1, "handshake on the second aclk edge");
    check(data == earlier + 32'd3, $sformatf("racing read gave %0d, expected %0d", data - earlier, 3));
    read_expect(ADDRESS_CORRECTED, earlier + 32'd8, "next read sees the racing event");

    events_on = 1'b1;
    repeat (10) read_all();
    events_off();
    repeat (4) next_cycle();

    $display("%0d write and %0d read handshakes", write_handshakes, read_handshakes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register unit test failed");
    end
    $finish;
  end

endmodule
