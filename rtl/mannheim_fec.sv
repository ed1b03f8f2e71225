// Mannheim-FEC staircase decoder

module mannheim_fec
  import fec_pkg::*;
#(
  parameter int DECODERS = 3
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // deinterleaver link
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sob,

  // client link
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sob,

  // AXI4-Lite slave
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAG_W = 1 + 3 + 3 + SEQ_W + ROW_W;

  // chains are stitched after synthesis
  assign scan_out = '0;

  logic [1:0]                                      mode;

  // window numbering
  logic                                            period_start;
  logic [SEQ_W-1:0]                                cur_seq;
  logic [2:0]                                      cur_buffer;
  logic [2:0]                                      cur_slot;
  logic [3:0]                                      cur_index;
  logic                                            running;
  logic                                            aligned;
  logic                                            clear_done;
  logic                                            pair_cleared;
  logic                                            memory_ready;

  // deposits
  logic                                            row_dep_valid;
  logic                                            row_dep_ready;
  logic [ROW_W-1:0]                                row_dep_row;
  logic [SYNDROME_W-1:0]                           row_dep_syndrome;
  logic                                            row_dep_previous;
  logic                                            col_dep_valid;
  logic                                            col_dep_previous;
  logic                                            col_dep_ready;
  logic [ROW_W-1:0]                                col_dep_column;
  logic [4*SYNDROME_W-1:0]                         col_dep_syndrome;

  // flips
  logic                                            flip_valid;
  logic                                            flip_ready;
  logic [2:0]                                      flip_buffer;
  logic [SEQ_W-1:0]                                flip_block_seq;
  logic [ROW_W-1:0]                                flip_row;
  logic                                            flip_word;
  logic [DATA_W-1:0]                               flip_mask;
  logic                                            flip_strip_read;
  logic [BUFFERS-1:0]                              flip_pending;
  logic [BUFFERS-1:0]                              window_flips_pending;

  // syndrome updates
  logic                                            own_valid;
  logic                                            own_ready;
  logic                                            own_visit;
  logic [2:0]                                      own_slot;
  logic [SEQ_W-1:0]                                own_seq;
  logic [ROW_W-1:0]                                own_row;
  logic [SYNDROME_W-1:0]                           own_syndrome;
  logic [1:0]                                      cross_valid;
  logic [1:0]                                      cross_ready;
  logic [1:0]                                      cross_visit;
  logic [1:0][2:0]                                 cross_slot;
  logic [1:0][SEQ_W-1:0]                           cross_seq;
  logic [1:0][ROW_W-1:0]                           cross_row;
  logic [1:0][SYNDROME_W-1:0]                      cross_syndrome;
  logic [1:0]                                      update_busy;
  logic                                            update_waiting;
  logic [1:0]                                      correction_busy;

  // sweep and dispatch
  logic [SYNDROME_MACROS-1:0]                      sweep_read;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] sweep_address;
  logic [SYNDROME_MACROS-1:0][63:0]                sweep_data;
  logic                                            hold;
  logic [DECODERS-1:0]                             dispatch_valid;
  logic [DECODERS-1:0][SYNDROME_W-1:0]             dispatch_syndrome;
  logic [DECODERS-1:0][TAG_W-1:0]                  dispatch_tag;

  // decoder results
  logic [DECODERS-1:0]                             result_valid;
  logic [DECODERS-1:0][TAG_W-1:0]                  result_tag;
  logic [DECODERS-1:0][SYNDROME_W-1:0]             result_syndrome;
  logic [DECODERS-1:0]                             result_fail;
  logic [DECODERS-1:0][1:0]                        result_count;
  logic [DECODERS-1:0][2:0][POSITION_W-1:0]        result_position;

  // counter events
  logic [2:0]                                      decode_count;
  logic [2:0]                                      fail_count;
  logic [3:0]                                      corrected_count;
  logic                                            align_error;
  logic                                            block_in;
  logic                                            block_out;

  // macro ports
  logic [DATA_MACROS-1:0]                          data_enable;
  logic [DATA_MACROS-1:0]                          data_write;
  logic [DATA_MACROS-1:0][DATA_ADDR_W-1:0]         data_address;
  logic [DATA_MACROS-1:0][DATA_W-1:0]              data_write_data;
  logic [DATA_MACROS-1:0][DATA_W-1:0]              data_read_data;
  logic [SYNDROME_MACROS-1:0]                      syndrome_read_enable;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] syndrome_read_address;
  logic [SYNDROME_MACROS-1:0][63:0]                syndrome_read_data;
  logic [SYNDROME_MACROS-1:0]                      syndrome_write_enable;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] syndrome_write_address;
  logic [SYNDROME_MACROS-1:0][63:0]                syndrome_write_data;

  // registers and counters
  fec_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .aclk            (aclk),
    .aresetn         (aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .decode_count    (decode_count),
    .fail_count      (fail_count),
    .corrected_count (corrected_count),
    .align_error     (align_error),
    .block_in        (block_in),
    .block_out       (block_out),
    .core_clear_done (memory_ready),
    .core_aligned    (aligned),
    .active_mode     (mode)
  );

  // ingest, strip reader, release and bank arbiter
  fec_data_side u_data_side (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mode                 (mode),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .in_sob               (in_sob),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_data             (out_data),
    .out_sob              (out_sob),
    .period_start         (period_start),
    .cur_seq              (cur_seq),
    .cur_buffer           (cur_buffer),
    .cur_slot             (cur_slot),
    .cur_index            (cur_index),
    .running              (running),
    .aligned              (aligned),
    .clear_done           (clear_done),
    .row_dep_valid        (row_dep_valid),
    .row_dep_ready        (row_dep_ready),
    .row_dep_row          (row_dep_row),
    .row_dep_syndrome     (row_dep_syndrome),
    .row_dep_previous     (row_dep_previous),
    .col_dep_valid        (col_dep_valid),
    .col_dep_previous     (col_dep_previous),
    .col_dep_ready        (col_dep_ready),
    .col_dep_column       (col_dep_column),
    .col_dep_syndrome     (col_dep_syndrome),
    .flip_valid           (flip_valid),
    .flip_ready           (flip_ready),
    .flip_buffer          (flip_buffer),
    .flip_block_seq       (flip_block_seq),
    .flip_row             (flip_row),
    .flip_word            (flip_word),
    .flip_mask            (flip_mask),
    .flip_strip_read      (flip_strip_read),
    .flip_pending         (flip_pending),
    .window_flips_pending (window_flips_pending),
    .align_error          (align_error),
    .block_in             (block_in),
    .block_out            (block_out),
    .bank_enable          (data_enable),
    .bank_write           (data_write),
    .bank_address         (data_address),
    .bank_write_data      (data_write_data),
    .bank_read_data       (data_read_data)
  );

  // block buffers: buffer b is banks 2b and 2b + 1
  for (genvar k = 0; k < DATA_MACROS; k++) begin : g_data_bank
    fec_data_bank u_bank (
      .clk        (clk),
      .enable     (data_enable[k]),
      .write      (data_write[k]),
      .address    (data_address[k]),
      .write_data (data_write_data[k]),
      .read_data  (data_read_data[k])
    );
  end

  // syndrome memory and its update lanes
  fec_syndrome_memory u_syndrome_memory (
    .clk                (clk),
    .rst_n              (rst_n),
    .period_start       (period_start),
    .cur_seq            (cur_seq),
    .cur_slot           (cur_slot),
    .clear_done         (clear_done),
    .pair_cleared       (pair_cleared),
    .memory_ready       (memory_ready),
    .update_busy        (update_busy),
    .update_waiting     (update_waiting),
    .row_dep_valid      (row_dep_valid),
    .row_dep_ready      (row_dep_ready),
    .row_dep_row        (row_dep_row),
    .row_dep_syndrome   (row_dep_syndrome),
    .row_dep_previous   (row_dep_previous),
    .col_dep_valid      (col_dep_valid),
    .col_dep_previous   (col_dep_previous),
    .col_dep_ready      (col_dep_ready),
    .col_dep_column     (col_dep_column),
    .col_dep_syndrome   (col_dep_syndrome),
    .own_valid          (own_valid),
    .own_ready          (own_ready),
    .own_visit          (own_visit),
    .own_slot           (own_slot),
    .own_seq            (own_seq),
    .own_row            (own_row),
    .own_syndrome       (own_syndrome),
    .cross_valid        (cross_valid),
    .cross_ready        (cross_ready),
    .cross_visit        (cross_visit),
    .cross_slot         (cross_slot),
    .cross_seq          (cross_seq),
    .cross_row          (cross_row),
    .cross_syndrome     (cross_syndrome),
    .sweep_read         (sweep_read),
    .sweep_address      (sweep_address),
    .sweep_data         (sweep_data),
    .bank_read_enable   (syndrome_read_enable),
    .bank_read_address  (syndrome_read_address),
    .bank_read_data     (syndrome_read_data),
    .bank_write_enable  (syndrome_write_enable),
    .bank_write_address (syndrome_write_address),
    .bank_write_data    (syndrome_write_data)
  );

  for (genvar k = 0; k < SYNDROME_MACROS; k++) begin : g_syndrome_bank
    fec_syndrome_bank u_bank (
      .clk           (clk),
      .read_enable   (syndrome_read_enable[k]),
      .read_address  (syndrome_read_address[k]),
      .read_data     (syndrome_read_data[k]),
      .write_enable  (syndrome_write_enable[k]),
      .write_address (syndrome_write_address[k]),
      .write_data    (syndrome_write_data[k])
    );
  end

  // window scheduler
  fec_scheduler #(
    .DECODERS (DECODERS)
  ) u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .mode              (mode),
    .running           (running),
    .cur_seq           (cur_seq),
    .cur_slot          (cur_slot),
    .cur_buffer        (cur_buffer),
    .cur_index         (cur_index),
    .clear_done        (pair_cleared),
    .sweep_read        (sweep_read),
    .sweep_address     (sweep_address),
    .sweep_data        (sweep_data),
    .results_busy      (correction_busy | update_busy),
    .update_waiting    (update_waiting),
    .hold              (hold),
    .dispatch_valid    (dispatch_valid),
    .dispatch_syndrome (dispatch_syndrome),
    .dispatch_tag      (dispatch_tag),
    .decode_count      (decode_count)
  );

  // component decoders
  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    logic [POSITION_W-1:0] position [3];

    fec_decoder #(
      .TAG_W (TAG_W)
    ) u_decoder (
      .clk          (clk),
      .rst_n        (rst_n),
      .mode         (mode),
      .in_valid     (dispatch_valid[d]),
      .in_syndrome  (dispatch_syndrome[d]),
      .in_tag       (dispatch_tag[d]),
      .out_valid    (result_valid[d]),
      .out_tag      (result_tag[d]),
      .out_syndrome (result_syndrome[d]),
      .out_fail     (result_fail[d]),
      .out_count    (result_count[d]),
      .out_position (position)
    );

    for (genvar k = 0; k < 3; k++) begin : g_position
      assign result_position[d][k] = position[k];
    end
  end

  // correction unit
  fec_correction #(
    .DECODERS (DECODERS)
  ) u_correction (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mode                 (mode),
    .cur_seq              (cur_seq),
    .dispatch_valid       (dispatch_valid),
    .dispatch_tag         (dispatch_tag),
    .hold                 (hold),
    .results_busy         (correction_busy),
    .result_valid         (result_valid),
    .result_tag           (result_tag),
    .result_syndrome      (result_syndrome),
    .result_fail          (result_fail),
    .result_count         (result_count),
    .result_position      (result_position),
    .flip_valid           (flip_valid),
    .flip_ready           (flip_ready),
    .flip_buffer          (flip_buffer),
    .flip_block_seq       (flip_block_seq),
    .flip_row             (flip_row),
    .flip_word            (flip_word),
    .flip_mask            (flip_mask),
    .flip_strip_read      (flip_strip_read),
    .window_flips_pending (window_flips_pending),
    .own_valid            (own_valid),
    .own_ready            (own_ready),
    .own_visit            (own_visit),
    .own_slot             (own_slot),
    .own_seq              (own_seq),
    .own_row              (own_row),
    .own_syndrome         (own_syndrome),
    .cross_valid          (cross_valid),
    .cross_ready          (cross_ready),
    .cross_visit          (cross_visit),
    .cross_slot           (cross_slot),
    .cross_seq            (cross_seq),
    .cross_row            (cross_row),
    .cross_syndrome       (cross_syndrome),
    .fail_count           (fail_count),
    .corrected_count      (corrected_count)
  );

endmodule
