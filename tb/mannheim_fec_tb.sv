`timescale 1ns / 1ps
// Mannheim-FEC top-level testbench

module mannheim_fec_tb;
  import mannheim_fec_tb_pkg::*;

  localparam int MAX_BLOCKS = 64;
  localparam int CASE_BLOCKS = 20;
  localparam int MAX_PAYLOAD_WORDS = 452;
  localparam int MAX_EVENTS = 512;
  localparam longint RUN_CYCLE_LIMIT = 150000;

  localparam logic [11:0] ADDRESS_MODE = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CORRECTED = 12'h010;
  localparam logic [11:0] ADDRESS_FAILED = 12'h014;
  localparam logic [11:0] ADDRESS_DECODES = 12'h018;
  localparam logic [11:0] ADDRESS_ALIGN_ERRORS = 12'h01c;
  localparam logic [11:0] ADDRESS_BLOCKS_IN = 12'h020;
  localparam logic [11:0] ADDRESS_BLOCKS_OUT = 12'h024;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  longint cycle = 0;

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

  // inputs set by the test tasks
  logic rst_n_next = 1'b0;
  logic aresetn_next = 1'b0;
  logic s_axi_awvalid_next = 1'b0;
  logic [11:0] s_axi_awaddr_next = '0;
  logic [2:0] s_axi_awprot_next = '0;
  logic s_axi_wvalid_next = 1'b0;
  logic [31:0] s_axi_wdata_next = '0;
  logic [3:0] s_axi_wstrb_next = '0;
  logic s_axi_bready_next = 1'b0;
  logic s_axi_arvalid_next = 1'b0;
  logic [11:0] s_axi_araddr_next = '0;
  logic [2:0] s_axi_arprot_next = '0;
  logic s_axi_rready_next = 1'b0;

  mannheim_fec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sob        (in_sob),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_sob       (out_sob),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // failure reporting
  int failures = 0;
  int payload_mismatches = 0;

  int reason_count[string];
  int kind_count[string];

  // Report a failed check; a reason seen three times is counted but no longer printed
  // Reasons that differ only in their numbers, such as the cycle, are one kind, and a kind is printed ten
  // times.
  function automatic void fail(input string reason);
    string kind;
    failures++;
    if (!reason_count.exists(reason)) begin
      reason_count[reason] = 0;
    end
    reason_count[reason]++;
    kind = "";
    for (int k = 0; k < reason.len(); k++) begin
      if (reason[k] < "0" || reason[k] > "9") begin
        kind = {kind, reason.substr(k, k)};
      end
    end
    if (!kind_count.exists(kind)) begin
      kind_count[kind] = 0;
    end
    kind_count[kind]++;
    if (reason_count[reason] <= 3 && kind_count[kind] <= 10) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, reason);
      $error("%s", reason);
    end
  endfunction

  // Clock generator
  // aclk is set before clk at each rising edge, so that every process woken by clk sees the aclk of the
  // same edge; its rising edges fall on every other rising edge of clk.
  real period_ns = 0.943;
  real high_ns;
  real low_ns;

  initial begin
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = longint'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    $display("bench: clk period %0d ps", period_ps);
    #(low_ns);
    forever begin
      cycle = cycle + 1;
      aclk = cycle[0];
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  // Apply the tasks' inputs at the falling edge of clk
  // A task resumes at a rising edge, where a change would reach some flip-flops at that edge and others at
  // the next one, depending on the simulator's order.
  always @(negedge clk) begin
    rst_n <= rst_n_next;
    aresetn <= aresetn_next;
    s_axi_awvalid <= s_axi_awvalid_next;
    s_axi_awaddr <= s_axi_awaddr_next;
    s_axi_awprot <= s_axi_awprot_next;
    s_axi_wvalid <= s_axi_wvalid_next;
    s_axi_wdata <= s_axi_wdata_next;
    s_axi_wstrb <= s_axi_wstrb_next;
    s_axi_bready <= s_axi_bready_next;
    s_axi_arvalid <= s_axi_arvalid_next;
    s_axi_araddr <= s_axi_araddr_next;
    s_axi_arprot <= s_axi_arprot_next;
    s_axi_rready <= s_axi_rready_next;
  end

  // mode and code tables
  logic [1:0] bench_mode = MODE_M256;
  int m = 256;
  int words_per_block = 512;
  int period = 512;
  int payload_words = 452;

  // Loop bounds below are variables so that the simulator does not unroll these loops into every inlined
  // copy of the functions that hold them.
  int table_chunks = 32;
  int parity_bits = 30;

  logic [29:0] row_remainder[32][256];
  logic [29:0] column_remainder[32][256];
  logic [29:0] row_syndrome[32][256];
  logic [29:0] column_syndrome[32][256];

  // Set the block sizes and chunk tables of a mode
  function automatic void configure_mode(input logic [1:0] mode);
    int column;
    bench_mode = mode;
    m = width_of(mode);
    words_per_block = words_of(mode);
    period = period_of(mode);
    payload_words = payload_words_of(mode);
    for (int k = 0; k < table_chunks; k++) begin
      row_remainder[k][0] = '0;
      column_remainder[k][0] = '0;
      row_syndrome[k][0] = '0;
      column_syndrome[k][0] = '0;
      for (int value = 1; value < 256; value++) begin
        int low;
        low = 0;
        while (!value[low]) begin
          low++;
        end
        column = 8 * k + low;
        row_remainder[k][value] = row_remainder[k][value & (value - 1)];
        column_remainder[k][value] = column_remainder[k][value & (value - 1)];
        row_syndrome[k][value] = row_syndrome[k][value & (value - 1)];
        column_syndrome[k][value] = column_syndrome[k][value & (value - 1)];
        if (column < m) begin
          row_remainder[k][value] ^= remainder_of_degree[m - 1 - column];
          column_remainder[k][value] ^= remainder_of_degree[2 * m - 1 - column];
          row_syndrome[k][value] ^= syndrome_of_degree[m - 1 - column];
          column_syndrome[k][value] ^= syndrome_of_degree[2 * m - 1 - column];
        end
      end
    end
    $display("bench: mode %0d, m = %0d, %0d words per block, period %0d", mode, m, words_per_block, period);
  endfunction

  function automatic logic [29:0] codeword_remainder(input logic [255:0] row, input logic [255:0] column);
    logic [29:0] result;
    result = '0;
    for (int k = 0; k < table_chunks; k++) begin
      result ^= row_remainder[k][row[8*k +: 8]] ^ column_remainder[k][column[8*k +: 8]];
    end
    return result;
  endfunction

  function automatic logic [29:0] codeword_syndrome(input logic [255:0] row, input logic [255:0] column);
    logic [29:0] result;
    result = '0;
    for (int k = 0; k < table_chunks; k++) begin
      result ^= row_syndrome[k][row[8*k +: 8]] ^ column_syndrome[k][column[8*k +: 8]];
    end
    return result;
  endfunction

  // transmitted blocks of the current segment
  logic [255:0] clean_rows[MAX_BLOCKS][256];
  logic [255:0] error_rows[MAX_BLOCKS][256];
  logic [127:0] payload[MAX_BLOCKS][MAX_PAYLOAD_WORDS];
  logic [127:0] payload_mask[MAX_BLOCKS][MAX_PAYLOAD_WORDS];
  int segment_blocks = 0;

  // Encode a chain of blocks from an all-zero B[-1]
  function automatic void generate_segment(input int count, input logic [31:0] seed);
    logic [255:0] previous_columns[256];
    logic [255:0] row;
    logic [255:0] row_mask;
    logic [511:0] packer;
    logic [29:0] parity;
    int fill;
    int word;

    if (count > MAX_BLOCKS) begin
      fail($sformatf("bench: segment of %0d blocks is too long", count));
      count = MAX_BLOCKS;
    end
    payload_state = seed;
    row_mask = (256'd1 << (m - 30)) - 256'd1;
    for (int r = 0; r < 256; r++) begin
      previous_columns[r] = '0;
    end

    for (int k = 0; k < count; k++) begin
      packer = '0;
      fill = 0;
      word = 0;
      for (int r = 0; r < m; r++) begin
        row = '0;
        for (int c = 0; c < m - 30; c++) begin
          row[c] = next_payload_bit();
        end
        packer = packer | ({256'd0, row & row_mask} << fill);
        fill += m - 30;
        while (fill >= 128) begin
          payload[k][word] = packer[127:0];
          payload_mask[k][word] = '1;
          word++;
          packer = packer >> 128;
          fill -= 128;
        end

        // place the parity in the last 30 columns
        parity = codeword_remainder(row, previous_columns[r]);
        for (int b = 0; b < parity_bits; b++) begin
          row[m - 1 - b] = parity[b];
        end
        if (codeword_syndrome(row, previous_columns[r]) != 0) begin
          fail($sformatf("bench: encoded codeword (%0d, %0d) has a nonzero syndrome", k, r));
        end
        clean_rows[k][r] = row;
        error_rows[k][r] = '0;
      end
      if (word != payload_words || fill != 0) begin
        fail("bench: payload packing does not fill the block");
      end
      for (int r = m; r < 256; r++) begin
        clean_rows[k][r] = '0;
        error_rows[k][r] = '0;
      end

      // transpose for the next block's column parts
      for (int c = 0; c < m; c++) begin
        previous_columns[c] = '0;
      end
      for (int r = 0; r < m; r++) begin
        row = clean_rows[k][r];
        for (int c = 0; c < m; c++) begin
          previous_columns[c][r] = row[c];
        end
      end
    end
    segment_blocks = count;
  endfunction

  function automatic logic [63:0] stream_chunk(input int block, input int chunk);
    int bit_index;
    logic [255:0] row;
    bit_index = 64 * chunk;
    row = clean_rows[block][bit_index / m] ^ error_rows[block][bit_index / m];
    return row[(bit_index % m) +: 64];
  endfunction

  function automatic logic [127:0] transmit_word(input int block, input int word);
    return {stream_chunk(block, 2 * word + 1), stream_chunk(block, 2 * word)};
  endfunction

  logic [127:0] golden[0:1535];
  logic [79:0] vectors[0:511];

  // Compare the encoder with the golden blocks of every mode
  task automatic check_golden();
    logic [1:0] mode;
    mode = MODE_M256;
    while (mode != 2'd3) begin
      check_golden_mode(mode);
      mode++;
    end
    set_mode(MODE_M256);
  endtask

  // Compare the encoder with the golden blocks of one mode
  task automatic check_golden_mode(input logic [1:0] mode);
    string path;
    int handle;
    int mismatches;
    path = $sformatf("tests/cases/golden_blocks_m%0d.hex", width_of(mode));
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("golden file %s is missing", path));
      return;
    end
    $fclose(handle);
    for (int w = 0; w < 1536; w++) begin
      golden[w] = 'x;
    end
    $readmemh(path, golden);
    set_mode(mode);
    new_segment(3, GOLDEN_SEED);
    mismatches = 0;
    for (int k = 0; k < 3; k++) begin
      for (int w = 0; w < words_per_block; w++) begin
        if (transmit_word(k, w) !== golden[k * words_per_block + w]) begin
          mismatches++;
        end
      end
    end
    if (payload[0][0] !== 128'h40cba7240b70a9d645c22da8b36218dd) begin
      fail("bench payload word 0 differs from the golden files' first payload word");
    end
    if (mismatches != 0) begin
      fail($sformatf("bench encoder differs from %s in %0d words", path, mismatches));
    end else begin
      $display("bench: encoder matches %s", path);
    end
  endtask

  // error patterns from the test cases
  logic [31:0] case_records[0:2047];
  bit cases_loaded = 1'b0;

  task automatic load_cases();
    int handle;
    handle = $fopen("tests/cases/error_patterns.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/error_patterns.hex is missing");
      return;
    end
    $fclose(handle);
    for (int k = 0; k < 2048; k++) begin
      case_records[k] = 32'hffffffff;
    end
    $readmemh("tests/cases/error_patterns.hex", case_records);
    cases_loaded = 1'b1;
  endtask

  // Find a case; returns its first error record, or -1
  function automatic int find_case(input int number, output logic [1:0] mode, output int count,
                                   output bit clean);
    for (int k = 0; k < 2048; k++) begin
      if (case_records[k] == 32'hffffffff) begin
        break;
      end
      if (case_records[k][31:28] == 4'h1 && case_records[k][23:16] == number) begin
        mode = case_records[k][25:24];
        count = case_records[k][15:8];
        clean = case_records[k][0];
        return k + 1;
      end
    end
    fail($sformatf("error pattern case %0d not found", number));
    return -1;
  endfunction

  // error bookkeeping
  function automatic void flip_error(input int block, input int row, input int column);
    if (block >= segment_blocks || row >= m || column >= m) begin
      fail($sformatf("bench: error position (%0d, %0d, %0d) outside the segment", block, row, column));
      return;
    end
    error_rows[block][row][column] = ~error_rows[block][row][column];
  endfunction

  function automatic void ignore_payload_bit(input int block, input int row, input int column);
    int bit_index;
    if (column >= m - 30) begin
      return;
    end
    bit_index = row * (m - 30) + column;
    payload_mask[block][bit_index / 128][bit_index % 128] = 1'b0;
  endfunction

  function automatic int column_errors(input int block, input int column);
    int total;
    total = 0;
    if (block < 0 || block >= segment_blocks) begin
      return 0;
    end
    for (int r = 0; r < m; r++) begin
      total += error_rows[block][r][column];
    end
    return total;
  endfunction

  // errors in codeword (pair, row): column row of B[pair-1] and row row of B[pair]
  function automatic int codeword_errors(input int pair, input int row);
    int total;
    total = column_errors(pair - 1, row);
    if (pair < segment_blocks) begin
      total += $countones(error_rows[pair][row]);
    end
    return total;
  endfunction

  // Inject the errors of a case; returns the blocks to send
  function automatic int inject_case(input int number, input bit mark_touched, output bit clean);
    logic [1:0] mode;
    int count;
    int first;
    int last_block;
    int block;
    int row;
    int column;
    first = find_case(number, mode, count, clean);
    if (first < 0) begin
      return 10;
    end
    if (mode != bench_mode) begin
      fail($sformatf("bench: case %0d is for mode %0d", number, mode));
    end
    last_block = 0;
    for (int k = first; k < first + count; k++) begin
      block = case_records[k][23:16];
      row = case_records[k][15:8];
      column = case_records[k][7:0];
      if (case_records[k][31:28] != 4'h2) begin
        fail($sformatf("error pattern case %0d: record %0d is not an error record", number, k));
        continue;
      end
      if (mark_touched && (codeword_errors(block, row) != 0 || codeword_errors(block + 1, column) != 0)) begin
        fail($sformatf("bench: case %0d shares a codeword with earlier errors", number));
      end
    end
    for (int k = first; k < first + count; k++) begin
      block = case_records[k][23:16];
      row = case_records[k][15:8];
      column = case_records[k][7:0];
      flip_error(block, row, column);
      if (!clean) begin
        ignore_payload_bit(block, row, column);
      end
      if (block > last_block) begin
        last_block = block;
      end
    end
    if (clean) begin
      $display("bench: case %0d, %0d errors up to B[%0d]", number, count, last_block);
    end else begin
      $display("bench: case %0d, %0d errors up to B[%0d], residual errors allowed there", number, count, last_block);
    end
    return (last_block + 6 > 10) ? last_block + 6 : 10;
  endfunction

  // Add errors at random positions of blocks first..last
  function automatic void inject_random_errors(input int first, input int last, input int per_block);
    int row;
    int column;
    for (int b = first; b <= last; b++) begin
      for (int k = 0; k < per_block; k++) begin
        row = random_below(m);
        column = random_below(m);
        if (error_rows[b][row][column]) begin
          k--;
          continue;
        end
        flip_error(b, row, column);
      end
    end
  endfunction

  // Shuffle the first count entries of a list
  function automatic void shuffle(ref int list[256], input int count);
    int pick;
    int kept;
    for (int k = count - 1; k > 0; k--) begin
      pick = random_below(k + 1);
      kept = list[k];
      list[k] = list[pick];
      list[pick] = kept;
    end
  endfunction

  // Add one error to every row and every column of blocks first..last
  function automatic void inject_permutation_errors(input int first, input int last);
    int column[256];
    for (int b = first; b <= last; b++) begin
      for (int r = 0; r < m; r++) begin
        column[r] = r;
      end
      shuffle(column, m);
      for (int r = 0; r < m; r++) begin
        flip_error(b, r, column[r]);
      end
    end
  endfunction

  // Add two errors to every even row and one to every odd row, one to every even column and two to every
  // odd column of blocks first..last
  // Row r of B[s] and column r of B[s-1] then hold three errors together. Each block is a permutation plus
  // a matching of even rows to odd columns, redrawn where the two would share a position.
  function automatic void inject_three_error_codewords(input int first, input int last);
    int column[256];
    int extra[256];
    int pick;
    int kept;
    bit clash;
    for (int b = first; b <= last; b++) begin
      for (int r = 0; r < m; r++) begin
        column[r] = r;
      end
      shuffle(column, m);
      for (int k = 0; k < m / 2; k++) begin
        extra[k] = 2 * k + 1;
      end
      shuffle(extra, m / 2);
      do begin
        clash = 1'b0;
        for (int k = 0; k < m / 2; k++) begin
          if (extra[k] == column[2 * k]) begin
            pick = random_below(m / 2);
            kept = extra[k];
            extra[k] = extra[pick];
            extra[pick] = kept;
            clash = 1'b1;
          end
        end
      end while (clash);
      for (int r = 0; r < m; r++) begin
        flip_error(b, r, column[r]);
      end
      for (int k = 0; k < m / 2; k++) begin
        flip_error(b, 2 * k, extra[k]);
      end
    end
  endfunction

  // Add three errors to every row and every column of the odd blocks among first..last, the three errors of a
  // row in one data word
  // Every codeword of the pairs that these blocks touch then holds three errors, all of them in the odd block,
  // and every flip of a row decode carries three crossing updates. Row r of half h takes the columns
  // 128 h + (order[r] + 43 k) mod 128 for k = 0 to 2, which gives every column of the half three rows.
  function automatic void inject_word_burst_errors(input int first, input int last);
    int order[256];
    int row;
    for (int b = first; b <= last; b++) begin
      if (b % 2 == 0) begin
        continue;
      end
      for (int half = 0; half < 2; half++) begin
        for (int r = 0; r < 128; r++) begin
          order[r] = r;
        end
        shuffle(order, 128);
        for (int r = 0; r < 128; r++) begin
          row = 128 * half + r;
          for (int k = 0; k < 3; k++) begin
            flip_error(b, row, 128 * half + (order[r] + 43 * k) % 128);
          end
        end
      end
    end
  endfunction

  // Leave the payload of blocks first..last unchecked
  function automatic void ignore_payload_blocks(input int first, input int last);
    for (int b = first; b <= last; b++) begin
      for (int w = 0; w < payload_words; w++) begin
        payload_mask[b][w] = '0;
      end
    end
  endfunction

  // Whether an error at (block, row, column) would be alone in both its codewords
  function automatic bit isolated_position(input int block, input int row, input int column);
    return codeword_errors(block, row) == 0 && codeword_errors(block + 1, column) == 0;
  endfunction

  // Add single errors that share no codeword with any other error
  function automatic void inject_isolated_errors(input int first, input int last, input int per_block,
                                                 input int row_low, input int row_high);
    int row;
    int column;
    int tries;
    for (int b = first; b <= last; b++) begin
      for (int k = 0; k < per_block; k++) begin
        tries = 0;
        do begin
          row = row_low + random_below(row_high - row_low + 1);
          column = random_below(m);
          tries++;
        end while (!isolated_position(b, row, column) && tries < 1000);
        if (tries < 1000) begin
          flip_error(b, row, column);
        end
      end
    end
  endfunction

  // Whether every error is alone in both of its codewords
  // That holds when no codeword, column r of B[b-1] with row r of B[b], holds two errors. The columns are
  // tracked as bit vectors to keep the check fast on dense segments.
  function automatic bit errors_isolated();
    logic [255:0] row;
    logic [255:0] columns_hit;
    logic [255:0] columns_twice;
    logic [255:0] previous_columns_hit;
    previous_columns_hit = '0;
    for (int b = 0; b < segment_blocks; b++) begin
      columns_hit = '0;
      columns_twice = '0;
      for (int r = 0; r < m; r++) begin
        row = error_rows[b][r];
        if ((row & (row - 256'd1)) != 0 || (row != 0 && previous_columns_hit[r])) begin
          return 1'b0;
        end
        columns_twice |= columns_hit & row;
        columns_hit |= row;
      end
      if (columns_twice != 0) begin
        return 1'b0;
      end
      previous_columns_hit = columns_hit;
    end
    return 1'b1;
  endfunction

  function automatic bit segment_has_errors();
    for (int b = 0; b < segment_blocks; b++) begin
      for (int r = 0; r < m; r++) begin
        if (error_rows[b][r] != 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic int errors_in_blocks(input int first, input int last);
    int total;
    total = 0;
    for (int b = first; b <= last && b < segment_blocks; b++) begin
      for (int r = 0; r < m; r++) begin
        total += $countones(error_rows[b][r]);
      end
    end
    return total;
  endfunction

  // Syndrome of a set of bits of one codeword, given by transmit-order index j
  function automatic logic [29:0] pattern_syndrome(input int positions[4], input int size);
    logic [29:0] result;
    result = '0;
    for (int k = 0; k < size; k++) begin
      result ^= syndrome_of_degree[2 * m - 1 - positions[k]];
    end
    return result;
  endfunction

  // Put failing four-error patterns into the row half of codewords (block, row..row+rows-1)
  // With beyond set, each pattern is one whose full-length locator has a root outside the 2m bits.
  function automatic void inject_failing_rows(input int block, input int row, input int rows, input bit beyond);
    int positions[4];
    int columns[4];
    int count;
    int degree[3];
    bit accepted;
    bit wanted;
    int tries;
    int placed;
    placed = 0;
    for (int r = row; r < m && placed < rows; r++) begin
      if (codeword_errors(block, r) != 0) begin
        continue;
      end
      tries = 0;
      do begin
        tries++;
        wanted = 1'b1;
        for (int k = 0; k < 4; k++) begin
          columns[k] = random_below(m);
          positions[k] = m + columns[k];
          for (int n = 0; n < k; n++) begin
            if (columns[n] == columns[k]) begin
              wanted = 1'b0;
            end
          end
          if (codeword_errors(block + 1, columns[k]) != 0) begin
            wanted = 1'b0;
          end
        end
        if (wanted) begin
          accepted = decode_syndrome(pattern_syndrome(positions, 4), 2 * m, count, degree);
          if (accepted) begin
            wanted = 1'b0;
          end else if (beyond) begin
            wanted = decode_syndrome(pattern_syndrome(positions, 4), 1023, count, degree) && count == 3;
          end
        end
      end while (!wanted && tries < 4000);
      if (!wanted) begin
        fail("bench: no failing pattern found");
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        flip_error(block, r, columns[k]);
      end
      placed++;
    end
  endfunction

  // Check the reference decoder against the decoder vectors
  task automatic check_decoder_vectors();
    int handle;
    int checked;
    int count;
    int degree[3];
    bit accepted;
    int width;
    int expected[3];
    int found;
    handle = $fopen("tests/cases/decoder_vectors.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/decoder_vectors.hex is missing");
      return;
    end
    $fclose(handle);
    for (int k = 0; k < 512; k++) begin
      vectors[k] = '1;
    end
    $readmemh("tests/cases/decoder_vectors.hex", vectors);
    checked = 0;
    for (int k = 0; k < 512; k++) begin
      if (vectors[k] == '1) begin
        break;
      end
      width = width_of(vectors[k][79:76]);
      accepted = decode_syndrome(vectors[k][29:0], 2 * width, count, degree);
      if (accepted == vectors[k][72] || (accepted && count != vectors[k][71:68])) begin
        fail($sformatf("bench decoder disagrees with decoder vector %0d", k));
      end else if (accepted) begin
        expected[0] = vectors[k][64:56];
        expected[1] = vectors[k][52:44];
        expected[2] = vectors[k][40:32];
        for (int n = 0; n < count; n++) begin
          found = 0;
          for (int e = 0; e < count; e++) begin
            if (2 * width - 1 - degree[n] == expected[e]) begin
              found = 1;
            end
          end
          if (!found) begin
            fail($sformatf("bench decoder positions disagree with decoder vector %0d", k));
          end
        end
      end
      checked++;
    end
    if (checked < 100) begin
      fail($sformatf("only %0d decoder vectors read", checked));
    end
    $display("bench: reference decoder agrees with %0d decoder vectors", checked);
  endtask

  // Generation jobs
  // The test tasks hand encoding and error placement to one process, so that this code is compiled once
  // instead of once for every call.
  typedef enum int {
    JOB_MODE,
    JOB_SEGMENT,
    JOB_RANDOM_ERRORS,
    JOB_ISOLATED_ERRORS,
    JOB_CASE,
    JOB_FAILING_ROWS,
    JOB_REVIEW_ERRORS,
    JOB_PERMUTATION_ERRORS,
    JOB_THREE_ERRORS,
    JOB_WORD_BURST_ERRORS,
    JOB_IGNORE_PAYLOAD
  } job_t;

  job_t job_kind;
  int job_argument[5];
  int job_result;
  bit job_flag;
  int job_request = 0;
  int job_done = 0;

  task automatic run_job(input job_t kind, input int a0, input int a1 = 0, input int a2 = 0, input int a3 = 0,
                         input int a4 = 0);
    job_kind = kind;
    job_argument[0] = a0;
    job_argument[1] = a1;
    job_argument[2] = a2;
    job_argument[3] = a3;
    job_argument[4] = a4;
    job_request++;
    wait (job_done == job_request);
  endtask

  initial begin
    forever begin
      wait (job_request != job_done);
      case (job_kind)
        JOB_MODE: configure_mode(job_argument[0][1:0]);
        JOB_SEGMENT: generate_segment(job_argument[0], job_argument[1]);
        JOB_RANDOM_ERRORS: inject_random_errors(job_argument[0], job_argument[1], job_argument[2]);
        JOB_ISOLATED_ERRORS: inject_isolated_errors(job_argument[0], job_argument[1], job_argument[2],
                                                    job_argument[3], job_argument[4]);
        JOB_CASE: job_result = inject_case(job_argument[0], 1'b1, job_flag);
        JOB_FAILING_ROWS: inject_failing_rows(job_argument[0], job_argument[1], job_argument[2], job_argument[3] != 0);
        JOB_REVIEW_ERRORS: inject_review_errors(job_argument[0]);
        JOB_PERMUTATION_ERRORS: inject_permutation_errors(job_argument[0], job_argument[1]);
        JOB_THREE_ERRORS: inject_three_error_codewords(job_argument[0], job_argument[1]);
        JOB_WORD_BURST_ERRORS: inject_word_burst_errors(job_argument[0], job_argument[1]);
        JOB_IGNORE_PAYLOAD: ignore_payload_blocks(job_argument[0], job_argument[1]);
        default: fail("bench: unknown job");
      endcase
      job_done = job_request;
    end
  end

  task automatic set_mode(input logic [1:0] mode);
    run_job(JOB_MODE, mode);
  endtask

  task automatic new_segment(input int count, input logic [31:0] seed);
    run_job(JOB_SEGMENT, count, seed);
  endtask

  task automatic add_random_errors(input int first, input int last, input int per_block);
    run_job(JOB_RANDOM_ERRORS, first, last, per_block);
  endtask

  task automatic add_isolated_errors(input int first, input int last, input int per_block, input int row_low,
                                     input int row_high);
    run_job(JOB_ISOLATED_ERRORS, first, last, per_block, row_low, row_high);
  endtask

  task automatic add_case(input int number, output int blocks, output bit clean);
    run_job(JOB_CASE, number);
    blocks = job_result;
    clean = job_flag;
  endtask

  task automatic add_failing_rows(input int block, input int row, input int rows, input bit beyond);
    run_job(JOB_FAILING_ROWS, block, row, rows, beyond);
  endtask

  task automatic add_review_errors(input int blocks);
    run_job(JOB_REVIEW_ERRORS, blocks);
  endtask

  task automatic add_permutation_errors(input int first, input int last);
    run_job(JOB_PERMUTATION_ERRORS, first, last);
  endtask

  task automatic add_three_error_codewords(input int first, input int last);
    run_job(JOB_THREE_ERRORS, first, last);
  endtask

  task automatic add_word_burst_errors(input int first, input int last);
    run_job(JOB_WORD_BURST_ERRORS, first, last);
  endtask

  task automatic ignore_payload(input int first, input int last);
    run_job(JOB_IGNORE_PAYLOAD, first, last);
  endtask

  // transmitter and client controls
  int transmit_block = 0;
  int transmit_word_index = 0;
  int transmit_limit = 0;
  bit transmit_pause = 1'b0;
  bit transmit_withdraw = 1'b0;
  int gap_percent = 0;
  int gap_longest = 1;
  int gap_left = 0;
  int stall_percent = 0;
  longint stall_until = 0;
  int sob_override_count = 0;
  int sob_override_block[16];
  int sob_override_word[16];
  bit sob_override_value[16];
  bit expect_line_rate = 1'b0;
  bit expect_latency = 1'b0;
  bit pace_line_rate = 1'b0;
  int pace_credit = 0;
  int early_ready_drops = 0;

  function automatic logic sob_for(input int block, input int word);
    logic value;
    value = (word == 0);
    for (int k = 0; k < sob_override_count; k++) begin
      if (sob_override_block[k] == block && sob_override_word[k] == word) begin
        value = sob_override_value[k];
      end
    end
    return value;
  endfunction

  // model of the core as seen at the links
  typedef enum int {
    PHASE_NONE,
    PHASE_RESET,
    PHASE_CLEAR,
    PHASE_DISCARD,
    PHASE_RUN
  } phase_t;

  phase_t phase = PHASE_NONE;
  bit previous_reset_low = 1'b0;
  int post_reset_cycle = 0;
  int period_index = 0;
  longint period_first_cycle = 0;
  int words_taken = 0;
  int blocks_in = 0;
  int blocks_out = 0;
  int out_word = 0;
  int expected_align_errors = 0;
  int discarded_words = 0;
  int block_source[256];
  longint first_in_cycle[256];
  longint last_in_cycle[256];
  longint last_out_cycle[256];
  real worst_latency = 0.0;
  bit traffic_seen = 1'b0;
  longint last_stall_cycle = -1;
  real worst_ready_latency = 0.0;
  bit ready_traffic_seen = 1'b0;
  logic [1:0] active_mode = MODE_M256;
  longint clear_done_cycle = 0;
  longint aligned_cycle = 0;
  longint reset_change_cycle = 0;
  bit offer_pending = 1'b0;
  logic [127:0] offered_data;
  logic offered_sob;
  bit clear_late_reported = 1'b0;

  // event times for the counter copies
  longint block_in_events[MAX_EVENTS];
  longint block_out_events[MAX_EVENTS];
  longint align_events[MAX_EVENTS];
  longint reset_edges[MAX_EVENTS];
  int block_in_event_count = 0;
  int block_out_event_count = 0;
  int align_event_count = 0;
  int reset_edge_count = 0;

  // model of the AXI slave
  bit axi_started = 1'b0;
  bit expected_write_ready = 1'b0;
  bit expected_arready = 1'b0;
  bit expected_bvalid = 1'b0;
  bit expected_rvalid = 1'b0;
  string previous_axi_inputs = "";
  bit previous_bvalid_hold = 1'b0;
  logic [1:0] previous_bresp;
  bit previous_rvalid_hold = 1'b0;
  logic [31:0] previous_rdata;
  logic [1:0] mode_register = MODE_M256;
  logic [1:0] mode_next = MODE_M256;
  longint snapshot_cycle = 0;
  logic [1:0] snapshot_mode_register;
  logic [31:0] snapshot_status;
  longint snapshot_status_change;
  int aw_handshakes = 0;
  int w_handshakes = 0;
  int b_handshakes = 0;
  int ar_handshakes = 0;
  int r_handshakes = 0;
  logic [31:0] r_handshake_data;
  int request_wait = 0;

  function automatic int count_events(input longint events[MAX_EVENTS], input int size, input longint after,
                                      input longint up_to);
    int total;
    total = 0;
    for (int k = 0; k < size; k++) begin
      if (events[k] > after && events[k] <= up_to) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic longint last_reset_before(input longint edge_cycle);
    longint result;
    result = -1;
    for (int k = 0; k < reset_edge_count; k++) begin
      if (reset_edges[k] <= edge_cycle && reset_edges[k] > result) begin
        result = reset_edges[k];
      end
    end
    return result;
  endfunction

  // Monitor and drivers, both clocks
  always @(posedge clk) begin
    logic sampled_reset;
    logic input_taken;
    logic output_taken;
    bit expected_ready;
    bit ahead_of_line_rate;
    int blocks_out_before;
    int source;
    logic [127:0] expected;
    logic [127:0] mask;

    // Check the AXI side on the edges shared with aclk
    if (aclk) begin
      logic aw_handshake;
      logic w_handshake;
      logic ar_handshake;
      logic b_handshake;
      logic r_handshake;

      if (axi_started) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
          fail("an AXI ready or valid output is unknown");
        end
        if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00) begin
          fail("bresp or rresp is not OKAY");
        end
        if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) begin
          fail("rdata is unknown while rvalid is high");
        end
      end

      // Compare the readies and valids with what the last aclk cycle called for
      // The rule is applied to the outputs that the slave really drove, so that each failure names one step.
      if (axi_started) begin
        if (s_axi_awready !== expected_write_ready || s_axi_wready !== expected_write_ready) begin
          fail($sformatf("awready %b, wready %b, expected %b (last aclk cycle: %s)", s_axi_awready, s_axi_wready,
                         expected_write_ready, previous_axi_inputs));
        end
        if (s_axi_arready !== expected_arready) begin
          fail($sformatf("arready %b, expected %b (last aclk cycle: %s)", s_axi_arready, expected_arready,
                         previous_axi_inputs));
        end
        if (s_axi_bvalid !== expected_bvalid) begin
          fail($sformatf("bvalid %b, expected %b (last aclk cycle: %s)", s_axi_bvalid, expected_bvalid,
                         previous_axi_inputs));
        end
        if (s_axi_rvalid !== expected_rvalid) begin
          fail($sformatf("rvalid %b, expected %b (last aclk cycle: %s)", s_axi_rvalid, expected_rvalid,
                         previous_axi_inputs));
        end
      end

      // responses stay until taken
      if (previous_bvalid_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp)) begin
        fail("the write response changed before bready");
      end
      if (previous_rvalid_hold && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== previous_rdata)) begin
        fail("the read response changed before rready");
      end

      aw_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
      w_handshake = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
      b_handshake = s_axi_bvalid === 1'b1 && s_axi_bready;
      r_handshake = s_axi_rvalid === 1'b1 && s_axi_rready;

      // Take a read copy at its AR handshake
      if (ar_handshake) begin
        snapshot_cycle = cycle;
        snapshot_mode_register = mode_register;
        snapshot_status = {25'd0, phase == PHASE_RUN, phase == PHASE_DISCARD || phase == PHASE_RUN,
                           previous_reset_low, 2'b00, active_mode};
        snapshot_status_change = (clear_done_cycle > aligned_cycle) ? clear_done_cycle : aligned_cycle;
        if (reset_change_cycle > snapshot_status_change) begin
          snapshot_status_change = reset_change_cycle;
        end
      end

      // Perform a write at its handshake, visible from the next aclk cycle on
      mode_next = mode_register;
      if (aw_handshake && w_handshake && aresetn) begin
        if ((s_axi_awaddr & 12'hffc) == ADDRESS_MODE && s_axi_wstrb[0] && s_axi_wdata[1:0] != 2'd3) begin
          mode_next = s_axi_wdata[1:0];
        end
      end

      aw_handshakes += aw_handshake;
      w_handshakes += w_handshake;
      b_handshakes += b_handshake;
      ar_handshakes += ar_handshake;
      if (r_handshake) begin
        r_handshake_data = s_axi_rdata;
        r_handshakes++;
      end
      if ((s_axi_awvalid && !aw_handshake) || (s_axi_wvalid && !w_handshake) || (s_axi_arvalid && !ar_handshake)) begin
        request_wait++;
        if (request_wait == 100) begin
          fail("an AXI request waited 100 aclk cycles");
        end
      end else begin
        request_wait = 0;
      end
      previous_bvalid_hold = s_axi_bvalid === 1'b1 && !b_handshake && aresetn;
      previous_bresp = s_axi_bresp;
      previous_rvalid_hold = s_axi_rvalid === 1'b1 && !r_handshake && aresetn;
      previous_rdata = s_axi_rdata;

      // Derive the next cycle's readies and valids
      // Each ready is raised for one cycle, the cycle after both valids are first seen with no response
      // waiting or one being taken, and each response rises in the cycle after its handshake.
      previous_axi_inputs = $sformatf("aresetn %b awvalid %b wvalid %b awready %b wready %b bvalid %b bready %b arvalid %b arready %b rvalid %b rready %b",
                                      aresetn, s_axi_awvalid, s_axi_wvalid, s_axi_awready, s_axi_wready,
                                      s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid,
                                      s_axi_rready);
      if (!aresetn) begin
        expected_write_ready = 1'b0;
        expected_arready = 1'b0;
        expected_bvalid = 1'b0;
        expected_rvalid = 1'b0;
      end else begin
        expected_write_ready = s_axi_awvalid && s_axi_wvalid && s_axi_awready !== 1'b1 && s_axi_wready !== 1'b1 &&
                               (s_axi_bvalid !== 1'b1 || s_axi_bready);
        expected_arready = s_axi_arvalid && s_axi_arready !== 1'b1 && (s_axi_rvalid !== 1'b1 || s_axi_rready);
        expected_bvalid = (aw_handshake && w_handshake) || (s_axi_bvalid === 1'b1 && !s_axi_bready);
        expected_rvalid = ar_handshake || (s_axi_rvalid === 1'b1 && !s_axi_rready);
      end

      // Drop requests taken at a reset edge and load MODE
      if (!aresetn) begin
        previous_bvalid_hold = 1'b0;
        previous_rvalid_hold = 1'b0;
        mode_next = rst_n ? active_mode : MODE_M256;
        axi_started = 1'b1;
      end
    end

    // Check the core side
    sampled_reset = rst_n;
    input_taken = in_valid && in_ready === 1'b1;
    output_taken = out_valid === 1'b1 && out_ready;
    if (!out_ready) begin
      last_stall_cycle = cycle;
    end

    if (phase != PHASE_NONE) begin
      if ($isunknown({in_ready, out_valid, out_sob})) begin
        fail("in_ready, out_valid or out_sob is unknown after reset");
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        fail("out_data is unknown while out_valid is high");
      end
      if (out_valid === 1'b0 && out_sob === 1'b1) begin
        fail("out_sob is high while out_valid is low");
      end
    end
    if (previous_reset_low && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail("in_ready or out_valid is high in reset");
    end
    if (offer_pending && (out_valid !== 1'b1 || out_data !== offered_data || out_sob !== offered_sob)) begin
      fail("an output word was withdrawn or changed before it was taken");
    end

    if (sampled_reset && previous_reset_low) begin
      phase = PHASE_CLEAR;
      post_reset_cycle = 0;
      reset_change_cycle = cycle;
    end else if (sampled_reset) begin
      post_reset_cycle++;
    end

    // Compare in_ready with the period model
    case (phase)
      PHASE_CLEAR: begin
        if (post_reset_cycle <= 63) begin
          if (in_ready !== 1'b0) begin
            fail($sformatf("in_ready high in cycle %0d of the syndrome clear", post_reset_cycle));
          end
        end else if (in_ready === 1'b1) begin
          phase = PHASE_DISCARD;
          clear_done_cycle = cycle;
          $display("bench: in_ready rose in cycle %0d after the core reset", post_reset_cycle);
        end else if (post_reset_cycle >= 68 && !clear_late_reported) begin
          fail("in_ready has not risen by cycle 68 after the core reset");
          clear_late_reported = 1'b1;
        end
      end
      PHASE_DISCARD: begin
        if (in_ready !== 1'b1) begin
          fail("in_ready fell while the core discards words before B[0]");
        end
      end
      PHASE_RUN: begin
        // Accept in_ready low before the last word only for a block that arrives ahead of the line rate
        expected_ready = words_taken < words_per_block;
        ahead_of_line_rate = longint'(words_taken) * period >
                             (cycle - period_first_cycle) * words_per_block + period;
        if (in_ready === 1'b0 && expected_ready && ahead_of_line_rate) begin
          early_ready_drops++;
          if (early_ready_drops <= 3) begin
            $display("bench: in_ready low in cycle %0d of T(%0d) with %0d words taken, ahead of the line rate",
                     cycle - period_first_cycle + 1, period_index, words_taken);
          end
        end else if (in_ready !== expected_ready) begin
          fail($sformatf("in_ready is %b in cycle %0d of T(%0d) with %0d words of B[%0d] taken, expected %b",
                         in_ready, cycle - period_first_cycle + 1, period_index, words_taken, period_index,
                         expected_ready));
        end
      end
      default: begin
      end
    endcase

    // Judge out_valid from the first reset edge on, since the flip-flops start with any value
    if (phase != PHASE_NONE && out_valid === 1'b1 && !(phase == PHASE_RUN && period_index >= blocks_out + 6)) begin
      fail($sformatf("out_valid high in T(%0d) before B[%0d] may leave", period_index, blocks_out));
    end

    // Take a word from the deinterleaver
    if (input_taken) begin
      if (phase == PHASE_DISCARD && in_sob) begin
        phase = PHASE_RUN;
        period_index = 0;
        period_first_cycle = cycle;
        words_taken = 0;
        aligned_cycle = cycle;
      end else if (phase == PHASE_DISCARD) begin
        discarded_words++;
      end
      if (phase == PHASE_RUN) begin
        if (words_taken == 0) begin
          block_source[period_index] = transmit_block;
          first_in_cycle[period_index] = cycle;
          if (transmit_word_index != 0) begin
            fail("bench: the stream is not aligned to the core's word count");
          end
        end
        if (period_index > 0 || words_taken > 0) begin
          if ((words_taken == 0) != (in_sob == 1'b1)) begin
            expected_align_errors++;
            if (align_event_count < MAX_EVENTS) begin
              align_events[align_event_count++] = cycle;
            end
          end
        end
        words_taken++;
        if (words_taken == words_per_block) begin
          blocks_in++;
          last_in_cycle[period_index] = cycle;
          if (block_in_event_count < MAX_EVENTS) begin
            block_in_events[block_in_event_count++] = cycle;
          end
        end
      end
    end

    // Check a payload word taken by the client
    blocks_out_before = blocks_out;
    if (output_taken && phase == PHASE_RUN && period_index >= blocks_out + 6) begin
      source = block_source[blocks_out];
      expected = payload[source][out_word];
      mask = payload_mask[source][out_word];
      if (((out_data ^ expected) & mask) != 0) begin
        payload_mismatches++;
        if (payload_mismatches <= 8) begin
          fail($sformatf("payload word %0d of B[%0d] is %h, expected %h (differing bits %h)", out_word,
                         blocks_out, out_data, expected, (out_data ^ expected) & mask));
        end
      end
      if (out_sob !== (out_word == 0)) begin
        fail($sformatf("out_sob is %b on payload word %0d of B[%0d]", out_sob, out_word, blocks_out));
      end
      out_word++;
      if (out_word == payload_words) begin
        real latency;
        latency = real'(cycle - first_in_cycle[blocks_out]) / real'(period);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (expect_latency && latency > 8.0) begin
          fail($sformatf("B[%0d] left %0.2f periods after its word 0 was taken, over eight", blocks_out,
                         latency));
        end
        last_out_cycle[blocks_out] = cycle;

        // Count a block as served by a ready client only when out_ready was high in every cycle from its
        // first word in to its last payload word out, so the stalled parts of a run stay out of this figure.
        if (last_stall_cycle < first_in_cycle[blocks_out]) begin
          ready_traffic_seen = 1'b1;
          if (latency > worst_ready_latency) begin
            worst_ready_latency = latency;
          end
        end
        out_word = 0;
        blocks_out++;
        traffic_seen = 1'b1;
        if (block_out_event_count < MAX_EVENTS) begin
          block_out_events[block_out_event_count++] = cycle;
        end
      end
    end

    // End the period
    if (phase == PHASE_RUN && cycle - period_first_cycle + 1 >= period && words_taken == words_per_block &&
        (period_index < 6 || blocks_out_before >= period_index - 5)) begin
      if (expect_line_rate && cycle - period_first_cycle + 1 != period) begin
        fail($sformatf("T(%0d) lasted %0d cycles with steady traffic, not %0d", period_index,
                       cycle - period_first_cycle + 1, period));

        // Show whether the release of B[i-6] held the period
        if (period_index >= 6) begin
          $display("bench: T(%0d) began in cycle %0d, B[%0d] left in its cycle %0d", period_index,
                   period_first_cycle, period_index - 6,
                   last_out_cycle[period_index - 6] - period_first_cycle + 1);
        end
      end
      period_index++;
      period_first_cycle = cycle + 1;
      words_taken = 0;
    end

    // Drop the blocks in flight at a reset edge
    if (!sampled_reset) begin
      if (!previous_reset_low) begin
        reset_change_cycle = cycle;
      end
      phase = PHASE_RESET;
      period_index = 0;
      words_taken = 0;
      blocks_in = 0;
      blocks_out = 0;
      out_word = 0;
      expected_align_errors = 0;
      clear_late_reported = 1'b0;
      active_mode = aresetn ? mode_register : MODE_M256;
      if (reset_edge_count < MAX_EVENTS) begin
        reset_edges[reset_edge_count++] = cycle;
      end
    end
    previous_reset_low = !sampled_reset;
    if (aclk) begin
      mode_register = mode_next;
    end
    offer_pending = out_valid === 1'b1 && !out_ready && sampled_reset;
    offered_data = out_data;
    offered_sob = out_sob;

    // Offer the next input word
    if (input_taken) begin
      transmit_word_index++;
      if (transmit_word_index == words_per_block) begin
        transmit_word_index = 0;
        transmit_block++;
      end
    end
    if (transmit_withdraw) begin
      in_valid <= 1'b0;
    end else if (!(in_valid && !input_taken)) begin
      if (gap_left > 0) begin
        gap_left--;
        in_valid <= 1'b0;
      end else if (transmit_block < transmit_limit && !transmit_pause) begin
        if (pace_line_rate && pace_credit < period) begin
          in_valid <= 1'b0;
        end else if (pace_line_rate) begin
          pace_credit -= period;
          in_valid <= 1'b1;
          in_data <= transmit_word(transmit_block, transmit_word_index);
          in_sob <= sob_for(transmit_block, transmit_word_index);
        end else if (gap_percent > 0 && random_below(100) < gap_percent) begin
          gap_left = random_below(gap_longest);
          in_valid <= 1'b0;
        end else begin
          in_valid <= 1'b1;
          in_data <= transmit_word(transmit_block, transmit_word_index);
          in_sob <= sob_for(transmit_block, transmit_word_index);
        end
      end else begin
        in_valid <= 1'b0;
      end
    end

    // Spread the words evenly at the line rate when pacing
    pace_credit += words_per_block;
    if (!pace_line_rate) begin
      pace_credit = period;
    end else if (pace_credit > 2 * period) begin
      pace_credit = 2 * period;
    end

    // Drive the client's ready
    if (cycle < stall_until) begin
      out_ready <= 1'b0;
    end else if (stall_percent > 0) begin
      out_ready <= random_below(100) >= stall_percent;
    end else begin
      out_ready <= 1'b1;
    end
  end

  // Watchdog
  initial begin
    wait (cycle >= RUN_CYCLE_LIMIT);
    fail($sformatf("watchdog: the run did not finish within %0d cycles", RUN_CYCLE_LIMIT));
    finish_run();
  end

  // Watchdog of a load segment, armed by its test
  string segment_name = "";
  longint segment_deadline = 0;

  initial begin
    forever begin
      wait (segment_deadline != 0 && cycle >= segment_deadline);
      if (segment_deadline != 0 && cycle >= segment_deadline) begin
        fail($sformatf("watchdog: the %s did not finish by cycle %0d", segment_name, segment_deadline));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    if (traffic_seen) begin
      $display("FIGURE block_latency_periods %0.2f", worst_latency);
    end

    // Report the latency over the blocks that met a ready client
    if (ready_traffic_seen) begin
      $display("FIGURE ready_latency_periods %0.2f", worst_ready_latency);
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  endtask

  // AXI master
  // One process serves the read channels and one the write channels, so that the test code hands them
  // requests and the transaction code exists once.
  int read_request = 0;
  int read_done = 0;
  logic [11:0] read_address;
  int read_ready_delay;
  logic [31:0] read_result;
  int write_request = 0;
  int write_done = 0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_order;
  int write_lag;
  int write_ready_delay;

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int ready_delay = 0);
    read_address = address;
    read_ready_delay = ready_delay;
    read_request++;
    wait (read_done == read_request);
    data = read_result;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input int order = 0, input int lag = 0, input int ready_delay = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_lag = lag;
    write_ready_delay = ready_delay;
    write_request++;
    wait (write_done == write_request);
  endtask

  initial begin
    forever begin
      wait (read_request != read_done);
      serve_read(read_address, read_result, read_ready_delay);
      read_done = read_request;
    end
  end

  initial begin
    forever begin
      wait (write_request != write_done);
      serve_write(write_address, write_data, write_strobe, write_order, write_lag, write_ready_delay);
      write_done = write_request;
    end
  end

  // The serving tasks follow the handshakes that the monitor counts at each aclk edge, so they never read
  // a DUT output themselves after an edge.
  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, input int ready_delay);
    int handshakes;
    handshakes = ar_handshakes;
    s_axi_araddr_next <= address;
    s_axi_arprot_next <= 3'(next_random());
    s_axi_arvalid_next <= 1'b1;
    wait (ar_handshakes != handshakes);
    s_axi_arvalid_next <= 1'b0;
    handshakes = r_handshakes;
    if (ready_delay > 0) begin
      repeat (ready_delay) @(posedge aclk);
    end
    s_axi_rready_next <= 1'b1;
    wait (r_handshakes != handshakes);
    s_axi_rready_next <= 1'b0;
    data = r_handshake_data;
    check_read(address, data);
  endtask

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, input int lag, input int ready_delay);
    int handshakes;
    fork
      begin
        int address_handshakes;
        if (order == 2) begin
          repeat (lag) @(posedge aclk);
        end
        address_handshakes = aw_handshakes;
        s_axi_awaddr_next <= address;
        s_axi_awprot_next <= 3'(next_random());
        s_axi_awvalid_next <= 1'b1;
        wait (aw_handshakes != address_handshakes);
        s_axi_awvalid_next <= 1'b0;
      end
      begin
        int data_handshakes;
        if (order == 1) begin
          repeat (lag) @(posedge aclk);
        end
        data_handshakes = w_handshakes;
        s_axi_wdata_next <= data;
        s_axi_wstrb_next <= strobe;
        s_axi_wvalid_next <= 1'b1;
        wait (w_handshakes != data_handshakes);
        s_axi_wvalid_next <= 1'b0;
      end
    join
    handshakes = b_handshakes;
    if (ready_delay > 0) begin
      repeat (ready_delay) @(posedge aclk);
    end
    s_axi_bready_next <= 1'b1;
    wait (b_handshakes != handshakes);
    s_axi_bready_next <= 1'b0;
  endtask

  // Check a read against the register model at its AR handshake
  function automatic void check_read(input logic [11:0] address, input logic [31:0] data);
    longint edge_cycle;
    longint reset_edge;
    longint lower_limit;
    int low;
    int high;
    edge_cycle = snapshot_cycle;
    reset_edge = last_reset_before(edge_cycle - 1);
    lower_limit = (reset_edge >= edge_cycle - 5) ? reset_edge : edge_cycle - 5;
    case (address & 12'hffc)
      ADDRESS_MODE: begin
        if (data !== {30'd0, snapshot_mode_register}) begin
          fail($sformatf("MODE read %h, expected %0d", data, snapshot_mode_register));
        end
      end
      ADDRESS_STATUS: begin
        if (data[31:7] !== 0 || data[3:2] !== 0) begin
          fail($sformatf("STATUS read %h has reserved bits set", data));
        end
        if (edge_cycle - snapshot_status_change > 1 && edge_cycle - reset_change_cycle > 1 &&
            data[6:0] !== snapshot_status[6:0]) begin
          fail($sformatf("STATUS read %h, expected %h", data, snapshot_status));
        end
      end
      ADDRESS_CORRECTED, ADDRESS_FAILED, ADDRESS_DECODES: begin
        if (previous_reset_low_at(edge_cycle) && data !== 0) begin
          fail($sformatf("counter %h reads %0d in reset", address, data));
        end
      end
      ADDRESS_ALIGN_ERRORS, ADDRESS_BLOCKS_IN, ADDRESS_BLOCKS_OUT: begin
        if ((address & 12'hffc) == ADDRESS_ALIGN_ERRORS) begin
          low = count_events(align_events, align_event_count, reset_edge, lower_limit);
          high = count_events(align_events, align_event_count, reset_edge, edge_cycle - 1);
        end else if ((address & 12'hffc) == ADDRESS_BLOCKS_IN) begin
          low = count_events(block_in_events, block_in_event_count, reset_edge, lower_limit);
          high = count_events(block_in_events, block_in_event_count, reset_edge, edge_cycle - 1);
        end else begin
          low = count_events(block_out_events, block_out_event_count, reset_edge, lower_limit);
          high = count_events(block_out_events, block_out_event_count, reset_edge, edge_cycle - 1);
        end
        if ($isunknown(data) || data < low || data > high) begin
          fail($sformatf("counter %h reads %0d, expected %0d to %0d", address, data, low, high));
        end
      end
      default: begin
        if (data !== 0) begin
          fail($sformatf("unmapped address %h reads %h", address, data));
        end
      end
    endcase
  endfunction

  function automatic bit previous_reset_low_at(input longint edge_cycle);
    return last_reset_before(edge_cycle - 1) == edge_cycle - 1;
  endfunction

  // test helpers
  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: read %h, expected %h", what, data, value));
    end
  endtask

  task automatic power_up();
    rst_n_next <= 1'b0;
    aresetn_next <= 1'b0;
    repeat (4) @(posedge aclk);
    rst_n_next <= 1'b1;
    aresetn_next <= 1'b1;
    @(posedge aclk);
    read_expect(ADDRESS_MODE, 0, "MODE after power-up");
    set_mode(MODE_M256);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(phase == PHASE_DISCARD || phase == PHASE_RUN) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n_next <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n_next <= 1'b1;
  endtask

  // Write MODE, reset the core and wait for in_ready
  task automatic change_mode(input logic [1:0] mode);
    axi_write(ADDRESS_MODE, {30'd0, mode});
    transmit_withdraw = 1'b1;
    core_reset(4);
    set_mode(mode);
    @(posedge clk);
    transmit_withdraw = 1'b0;
    wait_ready();
    read_expect(ADDRESS_STATUS, {25'd0, 1'b0, 1'b1, 1'b0, 2'b00, mode}, "STATUS after the mode change");
  endtask

  task automatic start_traffic(input int blocks);
    transmit_block = 0;
    transmit_word_index = 0;
    transmit_limit = blocks;
  endtask

  task automatic wait_blocks_out(input int count, input int limit_cycles);
    int waited;
    waited = 0;
    while (blocks_out < count && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (blocks_out < count) begin
      fail($sformatf("only %0d of %0d blocks left the core (B[%0d] taken so far)", blocks_out, count,
                     blocks_in));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Read the error counters and check what holds for the segment
  task automatic check_counters(input bit quiet_expected, input int released_errors, input bit output_exact);
    logic [31:0] failed;
    logic [31:0] decodes;
    logic [31:0] corrected;
    logic [31:0] again;
    bit no_errors;
    bit isolated;
    no_errors = !segment_has_errors();
    isolated = errors_isolated();

    axi_read(ADDRESS_FAILED, failed);
    axi_read(ADDRESS_DECODES, decodes);
    axi_read(ADDRESS_CORRECTED, corrected);
    $display("bench: counters DECODES %0d, FAILED %0d, CORRECTED %0d (%0d errors in released blocks)", decodes,
             failed, corrected, released_errors);
    if (failed > decodes) begin
      fail("FAILED exceeds DECODES");
    end
    if (no_errors && (decodes != 0 || failed != 0 || corrected != 0)) begin
      fail("counters moved without any error");
    end
    if (isolated && failed != 0) begin
      fail("FAILED counted with every error alone in its codewords");
    end
    if (output_exact && corrected < released_errors) begin
      fail("CORRECTED is below the errors removed from the released blocks");
    end
    if (quiet_expected) begin
      axi_read(ADDRESS_DECODES, again);
      if (again != decodes) begin
        fail("DECODES still moves after all errors are corrected");
      end else if (corrected > 3 * (decodes - failed)) begin
        fail("CORRECTED exceeds three times DECODES minus FAILED");
      end

      // Every accepted result flips one to three bits, so with no decode in flight CORRECTED is at least
      // DECODES minus FAILED. FAILED and CORRECTED are read again after DECODES has been seen to stand still.
      if (again == decodes) begin
        axi_read(ADDRESS_FAILED, failed);
        axi_read(ADDRESS_CORRECTED, corrected);
        if (corrected < decodes - failed) begin
          fail($sformatf("CORRECTED %0d is below DECODES minus FAILED (%0d), so an accepted result flipped no bit",
                         corrected, decodes - failed));
        end
      end
    end
  endtask

  // Check the block counters once the links are idle
  task automatic check_block_counters();
    logic [31:0] data;
    wait_cycles(12);
    axi_read(ADDRESS_BLOCKS_IN, data);
    axi_read(ADDRESS_BLOCKS_OUT, data);
    axi_read(ADDRESS_ALIGN_ERRORS, data);
    axi_read(ADDRESS_STATUS, data);
  endtask

  // Send a generated segment and check it until its last block leaves
  task automatic run_segment(input int blocks, input int extra_cycles);
    int released_errors;
    int start_out;
    start_out = blocks_out;
    start_traffic(blocks);
    wait_blocks_out(blocks - 5, blocks * period * 3 + extra_cycles + 2000);
    wait_cycles(20);
    if (blocks_in != blocks) begin
      fail($sformatf("%0d blocks taken, %0d sent", blocks_in, blocks));
    end
    check_block_counters();
  endtask

  function automatic int released_error_count(input int blocks);
    return errors_in_blocks(0, blocks - 6);
  endfunction

  // One segment of error pattern cases
  task automatic run_cases(input logic [1:0] mode, input int numbers[4], input int count, input bit steady,
                           input bit own_errors);
    int blocks;
    int needed;
    bit clean;
    bit all_clean;
    if (bench_mode != mode || phase == PHASE_RUN) begin
      change_mode(mode);
    end
    new_segment(CASE_BLOCKS, GOLDEN_SEED);
    blocks = 10;
    all_clean = 1'b1;
    for (int k = 0; k < count; k++) begin
      add_case(numbers[k], needed, clean);
      all_clean &= clean;
      if (needed > blocks) begin
        blocks = needed;
      end
    end
    if (own_errors) begin
      add_review_errors(blocks);
    end
    expect_line_rate = steady;
    run_segment(blocks, 0);
    expect_line_rate = 1'b0;
    wait_cycles(400);
    check_counters(all_clean, all_clean ? released_error_count(blocks) : 0, all_clean);
  endtask

  // Errors placed for the review cases
  // Adjacent rows share a syndrome word, so single errors in rows 2k and 2k+1 send deposits and updates
  // to one word a few cycles apart; errors in the last rows are decoded while the strip reader reads
  // the same block in the next period.
  function automatic void inject_review_errors(input int blocks);
    int column;
    for (int b = 1; b < blocks - 6; b += 2) begin
      for (int pair_row = 16; pair_row < 24; pair_row += 2) begin
        column = random_below(m);
        if (isolated_position(b, pair_row, column)) begin
          flip_error(b, pair_row, column);
        end
        column = random_below(m);
        if (isolated_position(b, pair_row + 1, column)) begin
          flip_error(b, pair_row + 1, column);
        end
      end
      for (int column_pair = 40; column_pair < 46; column_pair += 2) begin
        if (isolated_position(b, 60 + column_pair, column_pair)) begin
          flip_error(b, 60 + column_pair, column_pair);
        end
        if (isolated_position(b, 61 + column_pair, column_pair + 1)) begin
          flip_error(b, 61 + column_pair, column_pair + 1);
        end
      end
      inject_isolated_errors(b, b, 6, m - 6, m - 1);
    end
  endfunction

  // runs
  task automatic test_workload();
    logic [31:0] decodes_start;
    logic [31:0] decodes_end;
    longint cycle_start;
    longint cycle_end;
    int blocks;
    blocks = 16;
    new_segment(blocks, 32'h1badc0de);
    add_random_errors(0, blocks - 1, 66);
    expect_line_rate = 1'b1;
    start_traffic(blocks);

    // Measure over whole periods once the window is full
    wait (phase == PHASE_RUN && period_index >= 6);
    axi_read(ADDRESS_DECODES, decodes_start);
    cycle_start = snapshot_cycle;
    wait (phase == PHASE_RUN && period_index >= 15);
    axi_read(ADDRESS_DECODES, decodes_end);
    cycle_end = snapshot_cycle;
    $display("FIGURE input_rate_pct %0.1f",
             100.0 * real'(9 * words_per_block) / real'(first_in_cycle[15] - first_in_cycle[6]));
    $display("FIGURE decodes_per_period %0.1f",
             real'(decodes_end - decodes_start) * real'(period) / real'(cycle_end - cycle_start));
    wait_blocks_out(blocks - 5, 8 * period);
    expect_line_rate = 1'b0;
    wait_cycles(20);
    check_block_counters();
    check_counters(1'b0, released_error_count(blocks), payload_mismatches == 0);
  endtask

  task automatic test_mode_traffic(input logic [1:0] mode, input int per_block, input int case_a,
                                   input int case_b);
    int numbers[4];
    int blocks;
    blocks = 12;

    // Send at the line rate, spread evenly, where in_ready must not fall
    change_mode(mode);
    new_segment(blocks, 32'h5eed0000 + mode);
    add_random_errors(0, blocks - 1, per_block);
    expect_line_rate = 1'b1;
    pace_line_rate = 1'b1;
    run_segment(blocks, 0);
    pace_line_rate = 1'b0;
    expect_line_rate = 1'b0;
    check_counters(1'b0, released_error_count(blocks), payload_mismatches == 0);

    // Add mild client stalls and input gaps
    change_mode(mode);
    new_segment(blocks, 32'h5eed0100 + mode);
    add_random_errors(0, blocks - 1, per_block);
    stall_percent = 5;
    gap_percent = 5;
    gap_longest = 3;
    run_segment(blocks, 0);
    check_counters(1'b0, released_error_count(blocks), payload_mismatches == 0);
    stall_percent = 0;
    gap_percent = 0;
    if (case_a >= 0) begin
      numbers[0] = case_a;
      run_cases(mode, numbers, 1, 1'b1, 1'b0);
    end
    if (case_b >= 0) begin
      numbers[0] = case_b;
      run_cases(mode, numbers, 1, 1'b1, 1'b0);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int blocks;
    blocks = 18;
    new_segment(blocks, 32'h0c0ffee0);
    add_isolated_errors(0, blocks - 1, 12, 0, m - 1);
    start_traffic(blocks);

    // Reset in the middle of B[7] while B[1] leaves
    wait (phase == PHASE_RUN && period_index == 7 && words_taken == 300);
    $display("bench: core reset at word 300 of B[7], payload word %0d of B[1]", out_word);
    rst_n_next <= 1'b0;
    wait_cycles(6);
    axi_read(ADDRESS_STATUS, data);
    if (data[6:4] !== 3'b001) begin
      fail($sformatf("STATUS %h during the core reset", data));
    end
    axi_read(ADDRESS_BLOCKS_IN, data);
    axi_read(ADDRESS_CORRECTED, data);
    @(posedge clk);
    rst_n_next <= 1'b1;
    if (!in_valid && transmit_block < transmit_limit) begin
      fail("bench: no word offered in the first cycle after the core reset");
    end

    wait (phase == PHASE_RUN);
    if (block_source[0] != 8) begin
      fail($sformatf("B[0] after the core reset is transmitted block %0d, expected 8", block_source[0]));
    end
    $display("bench: %0d words discarded before B[0]", discarded_words);
    wait_blocks_out(blocks - 8 - 5, (blocks - 8) * period + 2000);
    wait_cycles(20);
    check_block_counters();
    check_counters(1'b1, errors_in_blocks(8, blocks - 6), payload_mismatches == 0);

    // Start a dense segment of single errors from a fresh core reset
    transmit_withdraw = 1'b1;
    core_reset(4);
    @(posedge clk);
    transmit_withdraw = 1'b0;
    wait_ready();
    blocks = 14;
    new_segment(blocks, 32'h51a9e0e5);
    add_isolated_errors(0, blocks - 1, 64, 0, m - 1);
    start_traffic(blocks);

    // Reset for a single edge in cycle 121 of T(3), while the strip of B[2] is read
    wait (phase == PHASE_RUN && period_index == 3 && cycle - period_first_cycle + 1 == 121);
    $display("bench: one-edge core reset in cycle 121 of T(3), word %0d of B[3]", words_taken);
    core_reset(1);
    @(posedge clk);
    wait (phase == PHASE_RUN);
    if (block_source[0] != 4) begin
      fail($sformatf("B[0] after the one-edge core reset is transmitted block %0d, expected 4", block_source[0]));
    end
    wait_blocks_out(blocks - 4 - 5, (blocks - 4) * period + 2000);
    wait_cycles(20);
    check_block_counters();
    check_counters(1'b1, errors_in_blocks(4, blocks - 6), payload_mismatches == 0);
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [31:0] blocks_in_before;
    int blocks;
    int handshakes;
    blocks = 12;
    new_segment(blocks, 32'h0a0b0c0d);
    add_isolated_errors(0, blocks - 1, 10, 0, m - 1);
    axi_write(ADDRESS_MODE, 32'd2);
    read_expect(ADDRESS_MODE, 2, "MODE written");
    read_expect(ADDRESS_STATUS, {25'd0, 1'b0, 1'b1, 1'b0, 2'b00, 2'd0}, "STATUS keeps the active mode");
    start_traffic(blocks);
    wait (phase == PHASE_RUN && period_index == 4 && words_taken == 100);
    axi_read(ADDRESS_BLOCKS_IN, blocks_in_before);

    // Reset the AXI slave with a read offered during it and in its first cycle
    @(posedge aclk);
    aresetn_next <= 1'b0;
    @(posedge aclk);
    handshakes = ar_handshakes;
    s_axi_araddr_next <= ADDRESS_MODE;
    s_axi_arvalid_next <= 1'b1;
    repeat (4) @(posedge aclk);
    if (ar_handshakes != handshakes) begin
      fail("a read was taken while aresetn was low");
    end
    aresetn_next <= 1'b1;
    wait (ar_handshakes != handshakes);
    s_axi_arvalid_next <= 1'b0;
    handshakes = r_handshakes;
    s_axi_rready_next <= 1'b1;
    wait (r_handshakes != handshakes);
    s_axi_rready_next <= 1'b0;
    if (r_handshake_data !== 32'd0) begin
      fail($sformatf("MODE read %h in the first cycle after aresetn, expected the active mode 0", r_handshake_data));
    end
    read_expect(ADDRESS_STATUS, {25'd0, 1'b1, 1'b1, 1'b0, 2'b00, 2'd0}, "STATUS after aresetn");
    axi_read(ADDRESS_BLOCKS_IN, data);
    if (data < blocks_in_before) begin
      fail("BLOCKS_IN went back after aresetn");
    end
    wait_blocks_out(blocks - 5, blocks * period + 2000);
    wait_cycles(20);
    check_block_counters();
    check_counters(1'b1, released_error_count(blocks), payload_mismatches == 0);

    // Check that a later core reset keeps m256
    transmit_withdraw = 1'b1;
    core_reset(4);
    @(posedge clk);
    transmit_withdraw = 1'b0;
    wait_ready();
    read_expect(ADDRESS_STATUS, {25'd0, 1'b0, 1'b1, 1'b0, 2'b00, 2'd0}, "STATUS after the later core reset");
  endtask

  task automatic test_mode_change();
    logic [31:0] data;
    int blocks;
    set_mode(MODE_M256);
    blocks = 9;
    new_segment(blocks, 32'h13579bdf);
    add_isolated_errors(0, blocks - 1, 8, 0, m - 1);
    start_traffic(blocks);
    wait (phase == PHASE_RUN && period_index == 3);
    axi_write(ADDRESS_MODE, 32'd2);
    read_expect(ADDRESS_STATUS, {25'd0, 1'b1, 1'b1, 1'b0, 2'b00, 2'd0}, "STATUS before the core reset");
    wait_blocks_out(2, 6 * period);

    // Switch to m128 under traffic
    wait (phase == PHASE_RUN && period_index == 8 && words_taken == 100);
    transmit_withdraw = 1'b1;
    core_reset(3);
    set_mode(MODE_M128);
    blocks = 10;
    new_segment(blocks, 32'h2468ace0);
    add_isolated_errors(0, blocks - 1, 6, 0, m - 1);
    start_traffic(blocks);
    transmit_withdraw = 1'b0;
    wait_ready();
    axi_read(ADDRESS_STATUS, data);
    if (data[1:0] !== 2'd2) begin
      fail($sformatf("STATUS %h after the mode change to m128", data));
    end
    wait_blocks_out(blocks - 5, blocks * period + 2000);
    wait_cycles(20);
    check_block_counters();
    check_counters(1'b1, released_error_count(blocks), payload_mismatches == 0);
  endtask

  task automatic stalled_segment(input logic [1:0] mode, input int case_number);
    int blocks;
    bit clean;
    if (bench_mode != mode) begin
      change_mode(mode);
    end
    new_segment(CASE_BLOCKS, GOLDEN_SEED);
    add_case(case_number, blocks, clean);
    add_isolated_errors(0, blocks - 1, 4, 0, m - 1);
    stall_percent = 25;
    gap_percent = 10;
    gap_longest = 6;
    start_traffic(blocks);

    // Stall the client long in the release of B[1], and the input long in B[8]
    wait (phase == PHASE_RUN && period_index == 7 && out_word > 40);
    stall_until = cycle + 150;
    wait (phase == PHASE_RUN && period_index == 8 && words_taken > 50);
    gap_left = 130;
    wait_blocks_out(blocks - 5, blocks * period * 3 + 2000);
    stall_percent = 0;
    gap_percent = 0;
    wait_cycles(20);
    check_block_counters();
    wait_cycles(400);
    check_counters(1'b0, clean ? released_error_count(blocks) : 0, clean && payload_mismatches == 0);
  endtask

  task automatic test_stalls();
    stalled_segment(MODE_M256, 3);
    stalled_segment(MODE_M192, 4);
    stalled_segment(MODE_M128, 5);
  endtask

  task automatic test_alignment();
    logic [31:0] data;
    int blocks;
    change_mode(MODE_M128);
    blocks = 12;
    new_segment(blocks, 32'h600dcafe);
    add_isolated_errors(1, blocks - 1, 6, 0, m - 1);

    // Start in the middle of a block, then misplace in_sob
    sob_override_count = 4;
    sob_override_block[0] = 3;
    sob_override_word[0] = 0;
    sob_override_value[0] = 1'b0;
    sob_override_block[1] = 5;
    sob_override_word[1] = 40;
    sob_override_value[1] = 1'b1;
    sob_override_block[2] = 6;
    sob_override_word[2] = 0;
    sob_override_value[2] = 1'b0;
    sob_override_block[3] = 6;
    sob_override_word[3] = 7;
    sob_override_value[3] = 1'b1;
    transmit_block = 0;
    transmit_word_index = 50;
    transmit_limit = blocks;
    wait (phase == PHASE_RUN);
    if (block_source[0] != 1 || discarded_words != 78) begin
      fail($sformatf("B[0] is block %0d after %0d discarded words, expected block 1 after 78",
                     block_source[0], discarded_words));
    end
    read_expect(ADDRESS_STATUS, {25'd0, 1'b1, 1'b1, 1'b0, 2'b00, 2'd2}, "STATUS once aligned");
    wait_blocks_out(blocks - 1 - 5, blocks * period + 2000);
    wait_cycles(20);
    check_block_counters();
    axi_read(ADDRESS_ALIGN_ERRORS, data);
    if (data != 4) begin
      fail($sformatf("ALIGN_ERRORS is %0d, expected 4", data));
    end
    sob_override_count = 0;
    check_counters(1'b1, errors_in_blocks(1, blocks - 6), payload_mismatches == 0);
  endtask

  task automatic beyond_segment(input logic [1:0] mode, input int case_a, input int case_b);
    int blocks;
    bit clean;
    logic [31:0] failed;
    if (bench_mode != mode || phase == PHASE_RUN) begin
      change_mode(mode);
    end
    new_segment(CASE_BLOCKS, GOLDEN_SEED);
    add_case(case_a, blocks, clean);
    add_case(case_b, blocks, clean);

    // Add several failures in one cycle, and roots beyond the shortened codeword
    add_failing_rows(4, 20, 8, 1'b0);
    add_failing_rows(5, 30, 3, 1'b1);
    blocks = 11;
    expect_line_rate = 1'b1;
    run_segment(blocks, 0);
    expect_line_rate = 1'b0;
    wait_cycles(400);
    axi_read(ADDRESS_FAILED, failed);
    if (failed == 0) begin
      fail("FAILED did not rise for codewords beyond the decoder's reach");
    end
    check_counters(1'b1, released_error_count(blocks), payload_mismatches == 0);
  endtask

  task automatic test_beyond_reach();
    check_decoder_vectors();
    beyond_segment(MODE_M256, 13, 16);
    beyond_segment(MODE_M192, 14, 17);
    beyond_segment(MODE_M128, 15, 18);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] previous;
    logic [11:0] addresses[12];
    int blocks;

    // Read the power-up values and every register with traffic stopped
    read_expect(ADDRESS_STATUS, {25'd0, 1'b0, 1'b1, 1'b0, 2'b00, 2'd0}, "STATUS after power-up");
    addresses = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024,
                  12'h028, 12'hffc};
    foreach (addresses[k]) begin
      axi_read(addresses[k], data);
    end
    read_expect(12'h800, 0, "unmapped address 0x800");
    read_expect(12'h013, 0, "CORRECTED at a byte address");

    // Write MODE with strobes, the reserved value and upper bits
    axi_write(ADDRESS_MODE, 32'hfffffff1);
    read_expect(ADDRESS_MODE, 1, "MODE after writing 0xfffffff1");
    axi_write(ADDRESS_MODE, 32'd3);
    read_expect(ADDRESS_MODE, 1, "MODE after writing 3");
    axi_write(ADDRESS_MODE, 32'd2, 4'b1110);
    read_expect(ADDRESS_MODE, 1, "MODE after a write with wstrb[0] low");
    axi_write(ADDRESS_MODE, 32'd2, 4'b0001);
    read_expect(ADDRESS_MODE, 2, "MODE after a write with wstrb 0001");
    axi_write(12'h002, 32'd0, 4'b0001, 1, 3);
    read_expect(ADDRESS_MODE, 0, "MODE written at byte address 2 with data after the address");
    axi_write(ADDRESS_MODE, 32'd1, 4'hf, 2, 4, 5);
    read_expect(ADDRESS_MODE, 1, "MODE written with the address after the data");
    axi_read(ADDRESS_MODE, data, 6);

    // Write read-only and unmapped addresses
    axi_write(ADDRESS_STATUS, 32'hffffffff);
    axi_write(ADDRESS_BLOCKS_IN, 32'hffffffff);
    axi_write(ADDRESS_CORRECTED, 32'hffffffff);
    axi_write(12'h040, 32'hffffffff);
    read_expect(ADDRESS_STATUS, {25'd0, 1'b0, 1'b1, 1'b0, 2'b00, 2'd0}, "STATUS after writes to it");
    read_expect(ADDRESS_CORRECTED, 0, "CORRECTED after a write to it");
    read_expect(ADDRESS_BLOCKS_IN, 0, "BLOCKS_IN after a write to it");
    read_expect(12'h040, 0, "unmapped address after a write to it");
    read_expect(ADDRESS_MODE, 1, "MODE after writes elsewhere");

    // Write and read MODE together
    for (int lag = 0; lag < 4; lag++) begin
      fork
        axi_write(ADDRESS_MODE, (lag % 2 == 0) ? 32'd2 : 32'd1);
        begin
          repeat (lag) @(posedge aclk);
          axi_read(ADDRESS_MODE, data);
        end
      join
    end
    overlap_requests();
    axi_write(ADDRESS_MODE, 32'd0);

    // Run clean traffic with the counters read back to back
    change_mode(MODE_M128);
    blocks = 9;
    new_segment(blocks, 32'h0ddba11);
    start_traffic(blocks);
    previous = 0;
    while (blocks_out < blocks - 5) begin
      axi_read(ADDRESS_BLOCKS_IN, data);
      if (data < previous) begin
        fail("BLOCKS_IN went back");
      end
      previous = data;
      axi_read(ADDRESS_BLOCKS_OUT, data);
      axi_read(ADDRESS_STATUS, data);
      if (cycle > 60000) begin
        fail("clean traffic did not finish");
        break;
      end
    end
    wait_cycles(20);
    check_block_counters();
    check_counters(1'b1, 0, payload_mismatches == 0);
  endtask

  // Offer a second write and read while the first responses wait
  task automatic overlap_requests();
    int writes;
    int reads;
    int responses;
    int data_responses;
    writes = aw_handshakes;
    reads = ar_handshakes;
    responses = b_handshakes;
    data_responses = r_handshakes;
    s_axi_awaddr_next <= ADDRESS_MODE;
    s_axi_wdata_next <= 32'd2;
    s_axi_wstrb_next <= 4'hf;
    s_axi_awvalid_next <= 1'b1;
    s_axi_wvalid_next <= 1'b1;
    s_axi_araddr_next <= ADDRESS_STATUS;
    s_axi_arvalid_next <= 1'b1;
    wait (aw_handshakes != writes);
    s_axi_wdata_next <= 32'd1;
    wait (ar_handshakes != reads);
    s_axi_araddr_next <= ADDRESS_MODE;
    repeat (6) @(posedge aclk);
    if (aw_handshakes != writes + 1 || ar_handshakes != reads + 1) begin
      fail("a request was taken while the response of its channel waited");
    end

    // Take both responses and let the second requests through
    s_axi_bready_next <= 1'b1;
    s_axi_rready_next <= 1'b1;
    wait (aw_handshakes == writes + 2 && ar_handshakes == reads + 2);
    s_axi_awvalid_next <= 1'b0;
    s_axi_wvalid_next <= 1'b0;
    s_axi_arvalid_next <= 1'b0;
    wait (b_handshakes == responses + 2 && r_handshakes == data_responses + 2);
    s_axi_bready_next <= 1'b0;
    s_axi_rready_next <= 1'b0;
    read_expect(ADDRESS_MODE, 1, "MODE after two overlapping writes");
  endtask

  task automatic test_review();
    logic [31:0] data;
    int numbers[4];

    // Check that both resets low give m256, even after MODE was written
    read_expect(ADDRESS_STATUS, {25'd0, 1'b0, 1'b1, 1'b0, 2'b00, 2'd0}, "STATUS after power-up");
    axi_write(ADDRESS_MODE, 32'd2);
    @(posedge aclk);
    rst_n_next <= 1'b0;
    aresetn_next <= 1'b0;
    repeat (3) @(posedge aclk);
    rst_n_next <= 1'b1;
    aresetn_next <= 1'b1;
    read_expect(ADDRESS_MODE, 0, "MODE after both resets");
    wait_ready();
    read_expect(ADDRESS_STATUS, {25'd0, 1'b0, 1'b1, 1'b0, 2'b00, 2'd0}, "STATUS after both resets");

    // Release aresetn first, so that a MODE write before rst_n rises sets the mode
    rst_n_next <= 1'b0;
    aresetn_next <= 1'b0;
    repeat (3) @(posedge aclk);
    aresetn_next <= 1'b1;
    @(posedge aclk);
    axi_write(ADDRESS_MODE, 32'd1);
    rst_n_next <= 1'b1;
    wait_ready();
    read_expect(ADDRESS_STATUS, {25'd0, 1'b0, 1'b1, 1'b0, 2'b00, 2'd1}, "STATUS when MODE was written in reset");

    // Release rst_n first
    rst_n_next <= 1'b0;
    aresetn_next <= 1'b0;
    repeat (3) @(posedge aclk);
    rst_n_next <= 1'b1;
    repeat (3) @(posedge aclk);
    aresetn_next <= 1'b1;
    read_expect(ADDRESS_MODE, 0, "MODE when rst_n rose first");
    wait_ready();
    read_expect(ADDRESS_STATUS, {25'd0, 1'b0, 1'b1, 1'b0, 2'b00, 2'd0}, "STATUS when rst_n rose first");
    set_mode(MODE_M256);

    check_decoder_vectors();
    numbers[0] = 0;
    numbers[1] = 6;
    numbers[2] = 16;
    numbers[3] = 12;
    run_cases(MODE_M256, numbers, 4, 1'b1, 1'b1);
    numbers[0] = 1;
    numbers[1] = 7;
    numbers[2] = 17;
    run_cases(MODE_M192, numbers, 3, 1'b1, 1'b1);
    numbers[0] = 2;
    numbers[1] = 8;
    numbers[2] = 11;
    gap_percent = 20;
    gap_longest = 3;
    run_cases(MODE_M128, numbers, 3, 1'b0, 1'b1);
    gap_percent = 0;
  endtask

  task automatic test_stress();
    int blocks;
    blocks = 14;
    new_segment(blocks, 32'h5712e55);
    // B[0] is corrected through pair 1 alone, which does not reach 4e-3
    add_random_errors(0, 0, 66);
    add_random_errors(1, blocks - 1, 262);
    expect_line_rate = 1'b1;
    run_segment(blocks, 0);
    expect_line_rate = 1'b0;
    check_counters(1'b0, released_error_count(blocks), payload_mismatches == 0);
  endtask

  // Line-rate loads
  // Each load starts from a core reset at m256, draws its errors from its own seed (+load_seed overrides
  // it) and runs with in_valid and out_ready high in every cycle.
  int load_seed = -1;
  int load_start_failures = 0;

  task automatic start_load(input string name, input int blocks, input int seed,
                            input logic [31:0] payload_seed);
    if (bench_mode != MODE_M256 || phase == PHASE_RUN) begin
      change_mode(MODE_M256);
    end
    if (load_seed >= 0) begin
      seed = load_seed;
    end
    seed_random(longint'(seed));
    segment_name = name;
    load_start_failures = failures;
    $display("bench: %s, %0d blocks, seed %0d", name, blocks, seed);
    new_segment(blocks, payload_seed);
  endtask

  // Send the blocks with the line rate and the latency checked, under the segment watchdog
  task automatic run_load(input int blocks);
    segment_deadline = cycle + (blocks + 10) * period * 3 / 2;
    expect_line_rate = 1'b1;
    expect_latency = 1'b1;
    run_segment(blocks, 0);
    expect_line_rate = 1'b0;
    expect_latency = 1'b0;
  endtask

  task automatic end_load();
    segment_deadline = 0;
    $display("bench: %s done, %0d checks failed in it", segment_name, failures - load_start_failures);
  endtask

  // Check the counters of a load whose every codeword holds at most three errors
  task automatic check_exact_counters(input int errors);
    logic [31:0] data;
    axi_read(ADDRESS_FAILED, data);
    if (data != 0) begin
      fail($sformatf("FAILED is %0d with at most three errors in every codeword", data));
    end
    axi_read(ADDRESS_CORRECTED, data);
    if (data != errors) begin
      fail($sformatf("CORRECTED is %0d for %0d errors sent", data, errors));
    end
  endtask

  // One error in every row and every column of B[0] to B[57]
  task automatic test_strip_load();
    int blocks;
    blocks = 63;
    start_load("strip read load", blocks, 1, 32'h51a1b10c);
    add_permutation_errors(0, 57);
    run_load(blocks);
    check_counters(1'b1, released_error_count(blocks), payload_mismatches == 0);
    end_load();
  endtask

  // Random errors at 8e-3 from B[1] to B[7] and 2e-3 in B[0], where the release must not wait for correction
  // The payload may keep errors at this load, so it goes unchecked. Seven clean blocks follow, so that the
  // window is clean and the counters stand still when they are read.
  task automatic test_release_load();
    int blocks;
    blocks = 15;
    start_load("release load", blocks, 11, 32'h4e1ea5e0);
    add_random_errors(0, 0, 131);
    add_random_errors(1, 7, 524);
    ignore_payload(0, blocks - 1);
    run_load(blocks);
    check_counters(1'b1, 0, 1'b0);
    end_load();
  endtask

  // Random errors at 4e-3 from B[1] on and 1e-3 in B[0], over T(5), T(10) and T(15), which build their pair
  // in slot 0
  task automatic test_slot_zero_load();
    int blocks;
    blocks = 16;
    start_load("slot 0 load", blocks, 246, 32'h5107a0a0);
    add_random_errors(0, 0, 66);
    add_random_errors(1, blocks - 1, 262);
    run_load(blocks);
    check_counters(1'b0, released_error_count(blocks), payload_mismatches == 0);
    end_load();
  endtask

  // Three errors in every codeword of pairs 1 to 33, from errors in B[0] to B[33]
  task automatic test_three_error_load();
    int blocks;
    blocks = 39;
    start_load("three-error load", blocks, 22, 32'h3e77c0de);
    add_three_error_codewords(0, 33);
    run_load(blocks);
    check_counters(1'b1, released_error_count(blocks), payload_mismatches == 0);
    check_exact_counters(errors_in_blocks(0, 33));
    end_load();
  endtask

  // Three errors in every row and column of the odd blocks B[1] to B[33], each row's three in one data word
  // Every codeword of pairs 1 to 34 holds three errors, and the flips come in bursts of three crossing updates
  // a word on every other block.
  task automatic test_word_burst_load();
    int blocks;
    blocks = 39;
    start_load("word burst load", blocks, 5, 32'hb0257c0d);
    add_word_burst_errors(0, 33);
    run_load(blocks);
    check_counters(1'b1, released_error_count(blocks), payload_mismatches == 0);
    check_exact_counters(errors_in_blocks(0, 33));
    end_load();
  endtask

  // Run selection
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("load_seed=%d", load_seed)) begin
      load_seed = -1;
    end
    seed_random(longint'(seed));
    build_tables();
    load_cases();
    check_golden();
    $display("bench: run %s, seed %0d", test, seed);
    power_up();
    wait_ready();

    case (test)
      "workload": test_workload();
      "m192": test_mode_traffic(MODE_M192, 37, -1, -1);
      "m128": test_mode_traffic(MODE_M128, 16, 9, 11);
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "mode_change": test_mode_change();
      "stalls": test_stalls();
      "alignment": test_alignment();
      "beyond_reach": test_beyond_reach();
      "axi": test_axi();
      "review": begin
        test_review();
        test_strip_load();
        test_three_error_load();
        test_word_burst_load();
      end
      "stress": begin
        test_stress();
        test_release_load();
        test_slot_zero_load();
      end
      "strip_load": test_strip_load();
      "release_load": test_release_load();
      "slot_zero_load": test_slot_zero_load();
      "three_error_load": test_three_error_load();
      "word_burst_load": test_word_burst_load();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
