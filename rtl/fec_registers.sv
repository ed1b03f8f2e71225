// Registers and error counters

module fec_registers
  import fec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic [2:0]  decode_count,
  input  logic [2:0]  fail_count,
  input  logic [3:0]  corrected_count,
  input  logic        align_error,
  input  logic        block_in,
  input  logic        block_out,

  input  logic        core_clear_done,
  input  logic        core_aligned,
  output logic [1:0]  active_mode
);

  // word addresses, byte address bits 11:2
  localparam logic [9:0] WORD_MODE = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_CORRECTED = 10'h004;
  localparam logic [9:0] WORD_FAILED = 10'h005;
  localparam logic [9:0] WORD_DECODES = 10'h006;
  localparam logic [9:0] WORD_ALIGN_ERRORS = 10'h007;
  localparam logic [9:0] WORD_BLOCKS_IN = 10'h008;
  localparam logic [9:0] WORD_BLOCKS_OUT = 10'h009;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;

  // Core side, clk domain

  logic [1:0]  mode_register;
  logic [31:0] corrected_total;
  logic [31:0] failed_total;
  logic [31:0] decode_total;
  logic [31:0] align_error_total;
  logic [31:0] blocks_in_total;
  logic [31:0] blocks_out_total;

  function automatic logic [31:0] saturating_add(input logic [31:0] total, input logic [3:0] increment);
    logic [32:0] sum;
    sum = {1'b0, total} + 33'(increment);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // Load the active mode during core reset. aresetn is left out because it arrives late in the aclk
  // cycle. With both resets low, MODE turns to the default on the next aclk edge and the active mode
  // follows one clk edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_mode <= mode_register;
    end
  end

  // Register the events first, because their sources sit far away in the core.
  logic [2:0] decode_event;
  logic [2:0] fail_event;
  logic [3:0] corrected_event;
  logic       align_error_event;
  logic       block_in_event;
  logic       block_out_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_event <= '0;
      fail_event <= '0;
      corrected_event <= '0;
      align_error_event <= 1'b0;
      block_in_event <= 1'b0;
      block_out_event <= 1'b0;
    end else begin
      decode_event <= decode_count;
      fail_event <= fail_count;
      corrected_event <= corrected_count;
      align_error_event <= align_error;
      block_in_event <= block_in;
      block_out_event <= block_out;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_total <= '0;
      failed_total <= '0;
      decode_total <= '0;
      align_error_total <= '0;
      blocks_in_total <= '0;
      blocks_out_total <= '0;
    end else begin
      corrected_total <= saturating_add(corrected_total, corrected_event);
      failed_total <= saturating_add(failed_total, {1'b0, fail_event});
      decode_total <= saturating_add(decode_total, {1'b0, decode_event});
      align_error_total <= saturating_add(align_error_total, {3'b0, align_error_event});
      blocks_in_total <= saturating_add(blocks_in_total, {3'b0, block_in_event});
      blocks_out_total <= saturating_add(blocks_out_total, {3'b0, block_out_event});
    end
  end

  // AXI side, aclk domain

  // Ready pulses for one cycle after both AW and W are seen valid, so that no port input reaches a
  // port output in the same cycle.
  logic write_ready;
  logic write_fire;
  logic write_mode;

  assign write_fire = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign write_mode = s_axi_awaddr[11:2] == WORD_MODE && s_axi_wstrb[0] && s_axi_wdata[1:0] != MODE_RESERVED;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && (!s_axi_bvalid || s_axi_bready);
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // MODE follows the core while only the AXI side is in reset
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      mode_register <= rst_n ? active_mode : MODE_DEFAULT;
    end else if (write_fire && write_mode) begin
      mode_register <= s_axi_wdata[1:0];
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bresp = RESPONSE_OKAY;

  // read address is taken with the ready pulse
  logic       read_ready;
  logic       read_fire;
  logic [9:0] read_word;
  logic [31:0] read_value;

  assign read_fire = read_ready && s_axi_arvalid;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready <= !read_ready && s_axi_arvalid && (!s_axi_rvalid || s_axi_rready);
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_arready = read_ready;

  always_ff @(posedge aclk) begin
    if (!read_ready && s_axi_arvalid) begin
      read_word <= s_axi_araddr[11:2];
    end
  end

  always_comb begin
    case (read_word)
      WORD_MODE: read_value = {30'd0, mode_register};
      WORD_STATUS: read_value = {25'd0, core_aligned, core_clear_done, !rst_n, 2'd0, active_mode};
      WORD_CORRECTED: read_value = corrected_total;
      WORD_FAILED: read_value = failed_total;
      WORD_DECODES: read_value = decode_total;
      WORD_ALIGN_ERRORS: read_value = align_error_total;
      WORD_BLOCKS_IN: read_value = blocks_in_total;
      WORD_BLOCKS_OUT: read_value = blocks_out_total;
      default: read_value = '0;
    endcase
  end

  // Counters are copied on the aclk edge of the read handshake. An event reaches its counter two clk
  // edges after it is presented, so an event in the clk cycle before that edge is seen by the next read.
  always_ff @(posedge aclk) begin
    if (read_fire) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_rresp = RESPONSE_OKAY;

endmodule
