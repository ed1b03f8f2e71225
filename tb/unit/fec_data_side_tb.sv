// Data side unit testbench

`timescale 1ns / 1ps

module fec_data_side_tb;
  import fec_pkg::*;

  localparam int MAX_BLOCKS = 40;
  localparam int CLEAR_DELAY = 6;
  localparam int RESET_CLEAR = 64;

  // clock and reset
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        rst_n;
  logic [1:0]  mode;

  // links and window side
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_sob;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_sob;
  logic         period_start;
  logic [3:0]   cur_seq;
  logic [2:0]   cur_buffer;
  logic [2:0]   cur_slot;
  logic [3:0]   cur_index;
  logic         running;
  logic         core_aligned;
  logic         clear_done;
  logic         row_dep_valid;
  logic         row_dep_ready;
  logic [7:0]   row_dep_row;
  logic [29:0]  row_dep_syndrome;
  logic         row_dep_previous;
  logic         col_dep_valid;
  logic         col_dep_previous;
  logic         col_dep_ready;
  logic [7:0]   col_dep_column;
  logic [119:0] col_dep_syndrome;
  logic         flip_valid;
  logic         flip_ready;
  logic [2:0]   flip_buffer;
  logic [3:0]   flip_block_seq;
  logic [7:0]   flip_row;
  logic         flip_word;
  logic [127:0] flip_mask;
  logic         flip_strip_read;
  logic [6:0]   flip_pending;
  logic [6:0]   window_flips_pending;
  logic         align_error;
  logic         block_in;
  logic         block_out;
  logic [DATA_MACROS-1:0]        bank_enable;
  logic [DATA_MACROS-1:0]        bank_write;
  logic [DATA_MACROS-1:0][7:0]   bank_address;
  logic [DATA_MACROS-1:0][127:0] bank_write_data;
  logic [DATA_MACROS-1:0][127:0] bank_read_data;

  fec_data_side u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mode                 (mode),
    .scan_en              (1'b0),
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
    .aligned              (core_aligned),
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
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .bank_address         (bank_address),
    .bank_write_data      (bank_write_data),
    .bank_read_data       (bank_read_data)
  );

  for (genvar bank = 0; bank < DATA_MACROS; bank++) begin : g_bank
    fec_data_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // results
  int passed = 0;
  int failed = 0;
  int errors = 0;
  bit break_check = 1'b0;

  task automatic report(input string name, input int count);
    if (count == 0) begin
      passed++;
      $display("  pass  %s", name);
    end else begin
      failed++;
      $display("  FAIL  %s (%0d mismatches)", name, count);
    end
  endtask

  // field tables
  logic [9:0] power [1023];

  initial begin
    power[0] = 10'd1;
    for (int exponent = 1; exponent < 1023; exponent++) begin
      power[exponent] = {power[exponent - 1][8:0], 1'b0} ^ (power[exponent - 1][9] ? 10'h009 : 10'h000);
    end
  end

  function automatic logic [29:0] bit_syndrome(input int degree);
    return {power[(5 * degree) % 1023], power[(3 * degree) % 1023], power[degree % 1023]};
  endfunction

  // blocks by generation: sent clean, sent with errors, as the strip reader sees them, as stored,
  // and as released, with the errors whose flips were dropped
  logic [255:0] clean [MAX_BLOCKS][256];
  logic [255:0] released [MAX_BLOCKS][256];
  logic [255:0] sent [MAX_BLOCKS][256];
  logic [255:0] strip_view [MAX_BLOCKS][256];
  int m;
  int payload_bits;
  int words;
  int period_length;
  int payload_total;

  // systematic encoder from an all-zero block before generation 0
  task automatic encode_block(input int generation);
    logic [29:0] remainder;
    logic info;
    logic feedback;
    for (int row = 0; row < m; row++) begin
      logic [255:0] bits;
      bits = '0;
      for (int column = 0; column < m - 30; column++) begin
        bits[column] = 1'($urandom);
      end
      remainder = '0;
      for (int position = 0; position < 2 * m - 30; position++) begin
        if (position < m) begin
          info = (generation == 0) ? 1'b0 : clean[generation - 1][position][row];
        end else begin
          info = bits[position - m];
        end
        feedback = info ^ remainder[29];
        remainder = {remainder[28:0], 1'b0} ^ (feedback ? GENERATOR[29:0] : 30'd0);
      end
      for (int degree = 0; degree < 30; degree++) begin
        bits[m - 1 - degree] = remainder[degree];
      end
      clean[generation][row] = bits;
      released[generation][row] = bits;
      sent[generation][row] = bits;
      strip_view[generation][row] = bits;
    end
  endtask

  function automatic logic [29:0] row_part(input int generation, input int row);
    logic [29:0] syndrome;
    syndrome = '0;
    for (int column = 0; column < m; column++) begin
      if (sent[generation][row][column]) begin
        syndrome ^= bit_syndrome(m - 1 - column);
      end
    end
    return syndrome;
  endfunction

  function automatic logic [29:0] column_part(input int generation, input int column);
    logic [29:0] syndrome;
    syndrome = '0;
    for (int row = 0; row < m; row++) begin
      if (strip_view[generation][row][column]) begin
        syndrome ^= bit_syndrome(2 * m - 1 - row);
      end
    end
    return syndrome;
  endfunction

  // codewords of clean pairs have zero syndrome
  function automatic int encoder_faults(input int generation);
    int count;
    count = 0;
    for (int row = 0; row < m; row++) begin
      logic [29:0] syndrome;
      syndrome = '0;
      for (int column = 0; column < m; column++) begin
        if (clean[generation][row][column]) begin
          syndrome ^= bit_syndrome(m - 1 - column);
        end
        if (generation > 0 && clean[generation - 1][column][row]) begin
          syndrome ^= bit_syndrome(2 * m - 1 - column);
        end
      end
      if (syndrome != 30'd0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [127:0] link_word(input int generation, input int index);
    logic [127:0] word;
    for (int position = 0; position < 128; position++) begin
      int stream_bit;
      stream_bit = 128 * index + position;
      word[position] = sent[generation][stream_bit / m][stream_bit % m];
    end
    return word;
  endfunction

  function automatic logic [127:0] payload_word(input int generation, input int index);
    logic [127:0] word;
    for (int position = 0; position < 128; position++) begin
      int stream_bit;
      stream_bit = 128 * index + position;
      word[position] = released[generation][stream_bit / payload_bits][stream_bit % payload_bits];
    end
    return word;
  endfunction

  // scenario settings
  int  extra_load = 0;
  int  input_pattern;
  int  output_pattern;
  int  stall_start;
  int  stall_length;
  int  deposit_pattern;
  bit  flips_enabled;
  int  blocks_total;
  int  misplaced_sob_generation;
  int  missing_sob_generation;

  // bench state
  bit  active;
  int  cycle;
  int  send_generation;
  int  send_word;
  int  input_credit;
  int  base_generation;
  bit  aligned;
  int  period;
  int  period_begin;
  int  clear_countdown;
  bit  clear_seen;
  int  out_block;
  int  out_word;
  int  rows_seen [MAX_BLOCKS];
  bit  row_done [MAX_BLOCKS][256];
  int  columns_seen [MAX_BLOCKS];
  int  period_begins [MAX_BLOCKS + 1];
  int  release_finish;
  int  align_count;
  int  block_in_count;
  int  block_out_count;
  int  period_min;
  int  period_max;
  int  strip_max;
  int  release_max;
  int  ready_low_mid_block;
  int  ready_low_total;
  int  flips_issued;
  int  flips_read_before;
  int  flips_read_after;
  int  flips_dropped;
  int  release_start_min;
  int  release_start_max;
  bit  release_started;
  bit  reset_clear_pending;
  int  bad_early_ready;

  // error counters per check
  int  bad_payload;
  int  bad_sob;
  int  bad_release_period;
  int  bad_row_syndrome;
  int  bad_column_syndrome;
  int  bad_deposit_count;
  int  bad_numbering;
  int  bad_clear_order;
  int  bad_strip_read;
  int  bad_reset_ports;
  int  bad_encoder;
  int  bad_flip_write;
  int  bad_late_kept;

  // flips waiting to be issued
  typedef struct {
    int          generation;
    int          block;
    int          row;
    int          word;
    logic [127:0] mask;
    int          target_period;
    int          offset;
    bit          after_row;
    bit          late;
  } flip_t;

  flip_t flips [$];
  bit    flip_presented;
  flip_t flip_current;

  // kept flips by bank and address, in the order they are written
  flip_t kept [int][$];

  function automatic int flip_word_key(input flip_t flip);
    return 256 * (2 * (flip.block % 7) + (flip.row + flip.word) % 2) + flip.row;
  endfunction

  // a dropped flip leaves its error in the released block
  task automatic leave_error(input flip_t flip);
    for (int position = 0; position < 128; position++) begin
      if (flip.mask[position]) begin
        released[flip.generation][flip.row][128 * flip.word + position] ^= 1'b1;
      end
    end
  endtask

  task automatic drop_flip(input flip_t flip);
    if (!flip.late) begin
      leave_error(flip);
    end
    flips_dropped++;
  endtask

  function automatic bit position_used(input int generation, input int row, input int column);
    return sent[generation][row][column] != clean[generation][row][column];
  endfunction

  // one more error of a block, corrected in the given period
  task automatic extra_flip(input int block, input int target_period, input int offset);
    flip_t flip;
    int generation;
    int row;
    int column;
    generation = base_generation + block;
    do begin
      row = $urandom_range(m - 1);
      column = $urandom_range(m - 1);
    end while (position_used(generation, row, column));
    sent[generation][row][column] ^= 1'b1;
    strip_view[generation][row][column] ^= 1'b1;
    flip.generation = generation;
    flip.block = block;
    flip.row = row;
    flip.word = column / 128;
    flip.mask = 128'd1 << (column % 128);
    flip.target_period = target_period;
    flip.offset = offset;
    flip.after_row = 1'b0;
    flip.late = 1'b0;
    flips.push_back(flip);
  endtask

  // inject errors and schedule the flips that correct them
  task automatic plan_flips(input int block);
    int generation;
    generation = base_generation + block;

    // flips of the block under the strip reader, then one of a free bank behind them
    extra_flip(block, block + 1, 40);
    extra_flip(block, block + 1, 40);
    if (block >= 1) begin
      extra_flip(block - 1, block + 1, 40);
    end

    // a flip of the strip buffer just ahead of one for the release buffer
    extra_flip(block + 5, block + 6, 20);

    for (int kind = 0; kind < 6; kind++) begin
      flip_t flip;
      int row;
      int column;
      int second;
      do begin
        row = (kind == 0) ? $urandom_range(m - 12) : $urandom_range(m - 1);
        column = $urandom_range(m - 1);
      end while (position_used(generation, row, column));
      flip.generation = generation;
      flip.block = block;
      flip.row = row;
      flip.word = column / 128;
      flip.mask = 128'd1 << (column % 128);
      flip.after_row = 1'b0;
      flip.late = 1'b0;
      flip.offset = 0;
      sent[generation][row][column] ^= 1'b1;
      strip_view[generation][row][column] ^= 1'b1;
      case (kind)
        0: begin
          flip.target_period = block;
          flip.after_row = 1'b1;
        end
        1: begin
          flip.target_period = block + 1;
          flip.offset = $urandom_range(period_length - 40);
        end
        2: begin
          flip.target_period = block + 2 + $urandom_range(3);
          flip.offset = $urandom_range(period_length - 40);
        end
        3: begin
          // two errors in one word, one mask
          flip.target_period = block + 3;
          flip.offset = $urandom_range(period_length / 2);
          do begin
            second = 128 * flip.word + $urandom_range(127);
          end while (second >= m || second == column || position_used(generation, row, second));
          sent[generation][row][second] ^= 1'b1;
          strip_view[generation][row][second] ^= 1'b1;
          flip.mask |= 128'd1 << (second % 128);
        end
        4: begin
          flip.target_period = block + 6;
          flip.offset = 20;
        end
        default: begin
          flip.target_period = block + 1;
          flip.offset = $urandom_range(period_length - 40);
        end
      endcase
      flips.push_back(flip);
      // a second flip into the same word right behind the first
      if (kind == 1) begin
        flip_t neighbour;
        do begin
          second = 128 * flip.word + $urandom_range(127);
        end while (second >= m || position_used(generation, row, second));
        sent[generation][row][second] ^= 1'b1;
        strip_view[generation][row][second] ^= 1'b1;
        neighbour = flip;
        neighbour.mask = 128'd1 << (second % 128);
        flips.push_back(neighbour);
      end
    end
  endtask

  // one error at a given place, corrected in the given period
  task automatic place_flip(input int block, input int row, input int column, input int target_period, input int offset,
                            input bit late);
    flip_t flip;
    int generation;
    generation = base_generation + block;
    if (position_used(generation, row, column)) begin
      return;
    end
    sent[generation][row][column] ^= 1'b1;
    strip_view[generation][row][column] ^= 1'b1;
    flip.generation = generation;
    flip.block = block;
    flip.row = row;
    flip.word = column / 128;
    flip.mask = 128'd1 << (column % 128);
    flip.target_period = target_period;
    flip.offset = offset;
    flip.after_row = 1'b0;
    flip.late = late;
    if (late) begin
      leave_error(flip);
    end
    flips.push_back(flip);
  endtask

  // Flips of the block under the strip reader in the period of its strip, half of them aimed just
  // ahead of the read, which covers about one and a half rows a cycle from cycle 20 on.
  task automatic plan_strip_flips(input int block);
    int strips;
    strips = (m == 128) ? 1 : 2;
    for (int index = 0; index < 96; index++) begin
      int offset;
      int place;
      int word;
      int row;
      int column;
      offset = $urandom_range(period_length - 100);
      if (index % 2 == 0 && offset > 20) begin
        place = (3 * (offset - 20) / 2 + $urandom_range(24)) % (strips * m);
      end else begin
        place = $urandom_range(strips * m - 1);
      end
      word = place / m;
      row = place % m;
      column = 128 * word + $urandom_range((m - 128 * word > 128) ? 127 : m - 128 * word - 1);
      place_flip(block, row, column, block + 1, offset, 1'b0);
    end
  endtask

  // Flips of the release block that come after its latest start, and flips of a released block
  // in the period that reuses its buffer. Both are dropped, and their errors are released.
  task automatic plan_late_flips(input int block);
    for (int index = 0; index < 3; index++) begin
      place_flip(block, $urandom_range(m - 1), $urandom_range(m - 1), block + 6, period_length - 100 + $urandom_range(50), 1'b1);
    end
    for (int index = 0; index < 2; index++) begin
      place_flip(block, $urandom_range(m - 1), $urandom_range(m - 1), block + 7, $urandom_range(period_length - 40), 1'b1);
    end
  endtask

  function automatic bit flip_eligible(input flip_t flip);
    if (flip.target_period > period) begin
      return 1'b0;
    end
    if (flip.target_period == period && cycle - period_begin < flip.offset) begin
      return 1'b0;
    end
    if (flip.after_row && !row_done[flip.block][flip.row]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // arbitration rules seen inside the arbiter
  int bad_in_flight_read;
  int bad_closed_write;
  int strip_reads_folded;
  int grant_cycle_flips;
  bit closed_before;
  int bad_release_first;
  int passes_seen;
  int release_first_seen;
  int release_first_total = 0;
  bit rmw_open [DATA_MACROS][256];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < DATA_MACROS; bank++) begin
        for (int address = 0; address < 256; address++) begin
          rmw_open[bank][address] = 1'b0;
        end
      end
    end else if (active) begin
      // Follow each read-modify-write from its read to its write at the bank ports. A strip read
      // of such a word takes the flip from the arbiter, and the column syndromes check it.
      for (int bank = 0; bank < DATA_MACROS; bank++) begin
        if (bank_enable[bank] && !bank_write[bank]) begin
          if (rmw_open[bank][bank_address[bank]]) begin
            if (u_dut.u_bank_arbiter.strip_access_select[bank / 2]) begin
              strip_reads_folded++;
            end else begin
              bad_in_flight_read++;
            end
          end
          if (u_dut.u_bank_arbiter.access_valid && u_dut.u_bank_arbiter.access_bank == 4'(bank)) begin
            rmw_open[bank][bank_address[bank]] = 1'b1;
          end
        end
        if (bank_enable[bank] && bank_write[bank] && u_dut.u_bank_arbiter.correction_write[bank]) begin
          int key;
          key = 256 * bank + bank_address[bank];
          rmw_open[bank][bank_address[bank]] = 1'b0;
          if (closed_before && bank / 2 == (period + 1) % 7) begin
            bad_closed_write++;
          end
          if (kept.exists(key) && kept[key].size() > 0) begin
            void'(kept[key].pop_front());
          end else begin
            bad_flip_write++;
          end
        end
      end
      // read-modify-writes of the release buffer end when its read begins, and its flips still
      // waiting are dropped
      if (u_dut.u_release.closed) begin
        for (int half = 0; half < 2; half++) begin
          for (int address = 0; address < 256; address++) begin
            int key;
            key = 256 * (2 * ((period + 1) % 7) + half) + address;
            rmw_open[2 * ((period + 1) % 7) + half][address] = 1'b0;
            if (kept.exists(key)) begin
              while (kept[key].size() > 0) begin
                drop_flip(kept[key].pop_front());
              end
            end
          end
        end
      end
      closed_before = u_dut.u_release.closed;
      // a flip of a strip word accepted in the cycle of its grant
      if (u_dut.u_bank_arbiter.strip_read_grant && u_dut.u_bank_arbiter.keep
          && u_dut.u_bank_arbiter.accept_bank[3:1] == u_dut.u_bank_arbiter.strip_read_buffer
          && flip_row == u_dut.u_bank_arbiter.strip_read_address[u_dut.u_bank_arbiter.accept_bank[0]]) begin
        grant_cycle_flips++;
      end
      // the picked flip against the older ones still queued
      if (u_dut.u_bank_arbiter.select) begin
        if ((|u_dut.u_bank_arbiter.urgent) && !(|(u_dut.u_bank_arbiter.pick & u_dut.u_bank_arbiter.urgent))) begin
          bad_release_first++;
        end
        if ($countones(u_dut.u_bank_arbiter.pick) != 1) begin
          bad_release_first++;
        end
        for (int entry = 0; entry < 8; entry++) begin
          if (u_dut.u_bank_arbiter.pick[entry]
              && (|(u_dut.u_bank_arbiter.queue_valid & u_dut.u_bank_arbiter.older[entry]))) begin
            passes_seen++;
            if (u_dut.u_bank_arbiter.urgent[entry]
                && (|(u_dut.u_bank_arbiter.eligible & u_dut.u_bank_arbiter.older[entry]))) begin
              release_first_seen++;
            end
          end
        end
      end
    end
  end

  // strip reader leaves bank cycles to waiting flips only, at least one in four
  int bad_needless_yield;
  int bad_starved_flip;
  int strip_yields;
  int waiting_streak;
  bit waiting_before;

  // a yield answers a flip seen waiting in the cycle before
  always @(posedge clk) begin
    if (active && rst_n && u_dut.u_strip_reader.state == u_dut.u_strip_reader.READ) begin
      if (!u_dut.u_strip_reader.read_valid) begin
        strip_yields++;
        if (!waiting_before) begin
          bad_needless_yield++;
        end
      end
      if (u_dut.u_strip_reader.flips_waiting && u_dut.u_strip_reader.read_valid) begin
        waiting_streak++;
        if (waiting_streak > 3) begin
          bad_starved_flip++;
        end
      end else begin
        waiting_streak = 0;
      end
    end else begin
      waiting_streak = 0;
    end
    waiting_before = u_dut.u_strip_reader.flips_waiting;
  end

  // outputs after reset: registered, so low from the second edge that samples rst_n low
  int reset_edges;
  int reset_edge_transfers;
  int bad_sob_idle;

  always @(posedge clk) begin
    if (active) begin
      if (!rst_n) begin
        if (reset_edges == 0 && in_valid && in_ready) begin
          reset_edge_transfers++;
        end
        if (reset_edges > 0 && (in_ready || out_valid || out_sob || flip_ready || row_dep_valid || col_dep_valid)) begin
          bad_reset_ports++;
        end
        reset_edges++;
      end else begin
        reset_edges = 0;
      end
      if (!out_valid && out_sob !== 1'b0) begin
        bad_sob_idle++;
      end
    end
  end

  // one bench cycle: sample at the edge, drive with nonblocking updates
  always @(posedge clk) begin
    if (active) begin
      cycle++;

      // in_ready stays low until the clear after reset
      if (rst_n && reset_clear_pending) begin
        if (in_ready) begin
          bad_early_ready++;
        end
        if (clear_done) begin
          reset_clear_pending = 1'b0;
        end
      end

      // period numbering
      if (period_start) begin
        int length;
        length = cycle - period_begin;
        if (period >= 0) begin
          if (length < period_length) begin
            bad_release_period++;
            $display("  period %0d lasted %0d cycles", period, length);
          end
          period_min = (length < period_min) ? length : period_min;
          period_max = (length > period_max) ? length : period_max;
          // the strip of B[i-1] may end in T(i+1), but no later
          if (period >= 2 && columns_seen[period - 2] != m / 4) begin
            bad_deposit_count++;
            $display("  block %0d: %0d column deposits by the end of T(%0d)", period - 2, columns_seen[period - 2], period);
          end
          if (period >= 1 && rows_seen[period - 1] != m) begin
            bad_deposit_count++;
            $display("  block %0d: %0d row deposits", period - 1, rows_seen[period - 1]);
          end
          if (period >= 6) begin
            release_max = (release_finish > release_max) ? release_finish : release_max;
          end
        end
        period++;
        period_begin = cycle;
        if (period >= 0 && period <= MAX_BLOCKS) begin
          period_begins[period] = (period == 0) ? cycle - 1 : cycle;
        end
        clear_seen = 1'b0;
        if (period == 0) begin
          // the bench counts from the cycle after the first word
          period_begin = cycle - 1;
        end
        if (cur_index != 4'((period > 15) ? 15 : period)
            || cur_buffer != 3'(period % 7)
            || cur_slot != 3'(period % 5)
            || cur_seq != 4'(period % 16)
            || !running) begin
          bad_numbering++;
        end
        clear_done <= 1'b0;
        clear_countdown = CLEAR_DELAY;
      end else if (clear_countdown > 0) begin
        clear_countdown--;
        if (clear_countdown == 0) begin
          clear_done <= 1'b1;
        end
      end
      if (clear_done && !period_start) begin
        clear_seen = 1'b1;
      end

      // first cycle of the release read, counted from the period_start cycle as 0
      if (u_dut.u_release.closed && !release_started) begin
        int start;
        start = cycle - period_begin;
        release_start_min = (start < release_start_min) ? start : release_start_min;
        release_start_max = (start > release_start_max) ? start : release_start_max;
      end
      release_started = u_dut.u_release.closed;

      // deinterleaver: take the accepted word, offer the next
      if (in_valid && in_ready) begin
        if (!aligned && !in_sob) begin
          // discarded after reset
        end else begin
          if (!aligned) begin
            aligned = 1'b1;
            base_generation = send_generation;
          end
        end
        input_credit -= 4;
        send_word++;
        if (send_word == words) begin
          send_word = 0;
          send_generation++;
        end
      end
      if (in_valid && !in_ready && send_word != 0 && aligned) begin
        ready_low_mid_block++;
      end
      if (rst_n && aligned && !in_ready && send_generation < blocks_total) begin
        ready_low_total++;
      end
      case (input_pattern)
        0: input_credit = 4;
        1: input_credit = (input_credit + 3 > 8) ? 8 : input_credit + 3;
        2: input_credit = (input_credit + 2 > 8) ? 8 : input_credit + 2;
        default: input_credit = ($urandom_range(99) < 70) ? 4 : input_credit;
      endcase
      if (!rst_n) begin
        in_valid <= 1'b0;
      end else if (send_generation < blocks_total) begin
        if (!(in_valid && !in_ready)) begin
          in_valid <= input_credit >= 4;
          in_data <= link_word(send_generation, send_word);
          in_sob <= (send_word == 0) ^ (send_generation == missing_sob_generation && send_word == 0)
                    ^ (send_generation == misplaced_sob_generation && send_word == 5);
        end
      end else if (!(in_valid && !in_ready)) begin
        in_valid <= 1'b0;
      end

      // client: check every accepted word
      if (out_valid && out_ready) begin
        logic [127:0] expected;
        expected = payload_word(base_generation + out_block, out_word);
        if (break_check && out_block == 0 && out_word == 3) begin
          expected[7] = ~expected[7];
        end
        if (out_data != expected) begin
          bad_payload++;
          if (bad_payload <= 4) begin
            $display("  block %0d word %0d: got %h expected %h", out_block, out_word, out_data, expected);
            for (int position = 0; position < 128; position++) begin
              if (out_data[position] != expected[position] && $test$plusargs("debug")) begin
                $display("    row %0d column %0d", (128 * out_word + position) / payload_bits, (128 * out_word + position) % payload_bits);
              end
            end
          end
        end
        if (out_sob != (out_word == 0)) begin
          bad_sob++;
        end
        if (period != out_block + 6) begin
          bad_release_period++;
        end
        out_word++;
        if (out_word == payload_total) begin
          out_word = 0;
          out_block++;
          release_finish = cycle - period_begin;
        end
      end
      case (output_pattern)
        0: out_ready <= 1'b1;
        1: out_ready <= $urandom_range(99) < 60;
        default: out_ready <= ($urandom_range(99) < 60) && !(cycle >= stall_start && cycle < stall_start + stall_length);
      endcase

      // window side: row deposits
      if (row_dep_valid && row_dep_ready) begin
        int block;
        block = row_dep_previous ? period - 1 : period;
        if (!row_dep_previous && !clear_seen) begin
          bad_clear_order++;
        end
        if (block < 0 || row_done[block][row_dep_row]) begin
          bad_deposit_count++;
        end else begin
          row_done[block][row_dep_row] = 1'b1;
          rows_seen[block]++;
          if (row_dep_syndrome != row_part(base_generation + block, row_dep_row)) begin
            bad_row_syndrome++;
          end
        end
      end

      // window side: column deposits of B[i-1], or of B[i-2] from a strip that ran late
      if (col_dep_valid && col_dep_ready) begin
        int generation;
        int block;
        int finish;
        block = col_dep_previous ? period - 2 : period - 1;
        generation = base_generation + block;
        if ((!col_dep_previous && !clear_seen) || block < 0) begin
          bad_clear_order++;
        end else begin
          bit mismatch;
          mismatch = 1'b0;
          for (int column = 0; column < 4; column++) begin
            mismatch |= col_dep_syndrome[30 * column +: 30] != column_part(generation, col_dep_column + column);
          end
          if (mismatch || col_dep_column % 4 != 0) begin
            bad_column_syndrome++;
            if (bad_column_syndrome <= 4) begin
              $display("  period %0d column %0d: got %h", period, col_dep_column, col_dep_syndrome);
            end
          end
        end
        if (block >= 0) begin
          columns_seen[block]++;
          finish = cycle - period_begins[block + 1];
          strip_max = (finish > strip_max) ? finish : strip_max;
        end
      end
      row_dep_ready <= (deposit_pattern == 0) || ($urandom_range(99) < 75);
      if (deposit_pattern == 2) begin
        col_dep_ready <= (cycle % 4 == 0);
      end else begin
        col_dep_ready <= (deposit_pattern == 0) || ($urandom_range(99) < 75);
      end

      // correction side: flips
      if (flip_valid && flip_ready) begin
        flip_t flip;
        bit expected_read;
        bit known;
        bit stale;
        flip = flip_current;
        known = 1'b1;
        expected_read = 1'b0;
        // a flip of a released block, or of the release block once its read began
        stale = flip.block <= period - 7 || (flip.block == period - 6 && u_dut.u_release.closed);
        if (stale) begin
          known = 1'b0;
          drop_flip(flip);
        end else begin
          kept[flip_word_key(flip)].push_back(flip);
        end
        if (flip.late && !stale) begin
          bad_late_kept++;
        end
        if (stale) begin
          // no strip read flag to check
        end else if (flip.block == period) begin
          expected_read = 1'b0;
        end else if (flip.block <= period - 3 || columns_seen[flip.block] == m / 4) begin
          expected_read = 1'b1;
        end else if (flip.block == period - 1 && !clear_seen) begin
          expected_read = 1'b0;
        end else if (flip.block == period - 1 && period >= 2 && columns_seen[period - 2] != m / 4) begin
          // the strip of B[i-1] has not started while that of B[i-2] still runs
          expected_read = 1'b0;
        end else begin
          known = 1'b0;
        end
        if (known && flip_strip_read != expected_read) begin
          bad_strip_read++;
          $display("  flip block %0d row %0d word %0d in period %0d: strip read %0d", flip.block, flip.row, flip.word, period, flip_strip_read);
        end
        if (!known && !stale) begin
          if (flip_strip_read) begin
            flips_read_before++;
          end else begin
            flips_read_after++;
          end
        end
        if (!flip_strip_read && !stale) begin
          for (int position = 0; position < 128; position++) begin
            if (flip.mask[position]) begin
              strip_view[flip.generation][flip.row][128 * flip.word + position] ^= 1'b1;
            end
          end
        end
        flips_issued++;
        flip_presented = 1'b0;
        if ($test$plusargs("debug")) begin
          $display("    flip block %0d row %0d word %0d mask %h period %0d cycle %0d read %0d", flip.block, flip.row, flip.word, flip.mask, period, cycle - period_begin, flip_strip_read);
        end
      end
      if (!flip_presented && rst_n) begin
        flip_valid <= 1'b0;
        for (int index = 0; index < flips.size(); index++) begin
          if (flip_eligible(flips[index])) begin
            flip_current = flips[index];
            flips.delete(index);
            flip_presented = 1'b1;
            flip_valid <= 1'b1;
            flip_buffer <= 3'(flip_current.block % 7);
            flip_block_seq <= 4'(flip_current.block % 16);
            flip_row <= 8'(flip_current.row);
            flip_word <= flip_current.word[0];
            flip_mask <= flip_current.mask;
            break;
          end
        end
      end
      begin
        logic [6:0] pending;
        pending = '0;
        if (flip_presented && flip_current.target_period <= period) begin
          pending[flip_current.block % 7] = 1'b1;
        end
        foreach (flips[index]) begin
          if (flips[index].target_period <= period) begin
            pending[flips[index].block % 7] = 1'b1;
          end
        end
        window_flips_pending <= pending;
      end

      // counter events
      if (align_error) begin
        align_count++;
      end
      if (block_in) begin
        block_in_count++;
      end
      if (block_out) begin
        block_out_count++;
      end
    end
  end

  // reset and clear of the syndrome memory
  task automatic core_reset(input int cycles);
    rst_n <= 1'b0;
    flip_valid <= 1'b0;
    clear_done <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    clear_countdown = RESET_CLEAR + 1;
    reset_clear_pending = 1'b1;
    aligned = 1'b0;
    period = -1;
    period_begin = cycle;
    out_block = 0;
    out_word = 0;
    flips.delete();
    kept.delete();
    flip_presented = 1'b0;
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      rows_seen[block] = 0;
      columns_seen[block] = 0;
      for (int row = 0; row < 256; row++) begin
        row_done[block][row] = 1'b0;
      end
    end
  endtask

  task automatic clear_counters();
    bad_payload = 0;
    bad_sob = 0;
    bad_release_period = 0;
    bad_row_syndrome = 0;
    bad_column_syndrome = 0;
    bad_deposit_count = 0;
    bad_numbering = 0;
    bad_clear_order = 0;
    bad_strip_read = 0;
    bad_reset_ports = 0;
    bad_encoder = 0;
    bad_early_ready = 0;
    bad_in_flight_read = 0;
    bad_closed_write = 0;
    strip_reads_folded = 0;
    grant_cycle_flips = 0;
    bad_release_first = 0;
    bad_needless_yield = 0;
    bad_starved_flip = 0;
    strip_yields = 0;
    reset_edge_transfers = 0;
    bad_sob_idle = 0;
    passes_seen = 0;
    release_first_seen = 0;
    align_count = 0;
    block_in_count = 0;
    block_out_count = 0;
    period_min = 1 << 30;
    period_max = 0;
    strip_max = 0;
    release_max = 0;
    ready_low_mid_block = 0;
    ready_low_total = 0;
    flips_issued = 0;
    flips_read_before = 0;
    flips_read_after = 0;
    flips_dropped = 0;
    release_start_min = 1 << 30;
    release_start_max = 0;
    bad_flip_write = 0;
    bad_late_kept = 0;
  endtask

  // latest first release read in a period, counted as the bench counts its cycles
  function automatic int latest_release_start(input logic [1:0] select);
    case (select)
      MODE_M192: return 128;
      MODE_M128: return 115;
      default: return 47;
    endcase
  endfunction

  task automatic set_mode(input logic [1:0] new_mode);
    mode = new_mode;
    m = int'(block_width(new_mode));
    payload_bits = m - 30;
    words = int'(words_per_block(new_mode));
    period_length = int'(block_period(new_mode));
    payload_total = int'(payload_words(new_mode));
  endtask

  task automatic prepare_blocks(input int count);
    for (int generation = 0; generation < count; generation++) begin
      encode_block(generation);
      bad_encoder += encoder_faults(generation);
    end
  endtask

  task automatic wait_for_output(input int blocks, input int limit);
    int start;
    start = cycle;
    while (out_block < blocks && cycle - start < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic common_checks(input string name, input int released);
    $display("  periods %0d..%0d cycles, last column deposit at cycle %0d of its pair's period, release done at cycle %0d",
             period_min, period_max, strip_max, release_max);
    $display("  release read began at cycle %0d to %0d of the period", release_start_min, release_start_max);
    report({name, ": encoder self-check"}, bad_encoder);
    report({name, ": payload out equals payload in"}, bad_payload + ((out_block >= released) ? 0 : 1));
    report({name, ": out_sob on block starts"}, bad_sob);
    report({name, ": out_sob low while out_valid is low"}, bad_sob_idle);
    report({name, ": block i leaves in T(i+6), periods at least P"}, bad_release_period);
    report({name, ": period numbering"}, bad_numbering);
    report({name, ": row syndromes"}, bad_row_syndrome);
    report({name, ": column syndromes"}, bad_column_syndrome);
    report({name, ": one deposit per row and column pair"}, bad_deposit_count);
    report({name, ": deposits wait for the clear"}, bad_clear_order);
    report({name, ": no release or correction read of a word with a flip in flight"}, bad_in_flight_read);
    report({name, ": no flip written into the release buffer once its read began"}, bad_closed_write);
    report({name, ": flips for the release buffer go first"}, bad_release_first);
    $display("  %0d strip read cycles left to correction", strip_yields);
    report({name, ": strip reader yields only to waiting flips"}, bad_needless_yield);
    report({name, ": a waiting flip gets a strip buffer cycle in four"}, bad_starved_flip);
  endtask

  // the rest of the input, or a stalled run that ends the test
  int stalled_runs = 0;

  task automatic wait_for_input(input int blocks, input int limit);
    int start;
    start = cycle;
    while (send_generation < blocks && cycle - start < limit) begin
      @(posedge clk);
    end
    if (send_generation < blocks) begin
      stalled_runs++;
      $display("  input stalled at block %0d word %0d", send_generation, send_word);
    end
  endtask

  // one run of traffic in a mode
  task automatic traffic_run(input string name, input logic [1:0] run_mode, input int blocks,
                             input int in_kind, input int out_kind, input int deposit_kind, input bit with_flips);
    $display("%s", name);
    blocks_total = 0;
    rst_n <= 1'b0;
    // a word offered at the first reset edge still belongs to the previous run
    repeat (2) @(posedge clk);
    set_mode(run_mode);
    clear_counters();
    input_pattern = in_kind;
    output_pattern = out_kind;
    deposit_pattern = deposit_kind;
    stall_start = cycle + 3000;
    stall_length = 1500;
    flips_enabled = with_flips;
    blocks_total = blocks;
    misplaced_sob_generation = -1;
    missing_sob_generation = -1;
    send_generation = 0;
    send_word = 0;
    base_generation = 0;
    prepare_blocks(blocks);
    core_reset(4);
    if (with_flips) begin
      for (int block = 0; block < blocks - 6; block++) begin
        plan_flips(block);
        if (extra_load == 1) begin
          plan_strip_flips(block);
        end
        if (extra_load == 2 && block + 7 < blocks) begin
          plan_late_flips(block);
        end
      end
    end
    wait_for_output(blocks - 6, 2000 * blocks);
    wait_for_input(blocks, 2000 * blocks);
    repeat (20) @(posedge clk);
    common_checks(name, blocks - 6);
    report({name, ": flips applied, strip read flag"}, bad_strip_read + (with_flips && flips_issued == 0 ? 1 : 0));
    report({name, ": every correction write belongs to a kept flip"}, bad_flip_write);
    report({name, ": late flips are dropped"}, bad_late_kept);
    $display("  %0d blocks in, %0d blocks out", block_in_count, block_out_count);
    report({name, ": block events"}, (block_in_count == blocks ? 0 : 1) + (block_out_count == blocks - 6 ? 0 : 1));
    if (with_flips) begin
      $display("  %0d flips, %0d during the strip read (%0d already read, %0d not)",
               flips_issued, flips_read_before + flips_read_after, flips_read_before, flips_read_after);
      $display("  %0d flips passed an older blocked one, %0d of them for the release buffer", passes_seen, release_first_seen);
      $display("  %0d flips dropped, %0d strip reads of a word with a flip not yet written, %0d flips accepted in their word's grant cycle",
               flips_dropped, strip_reads_folded, grant_cycle_flips);
      release_first_total += release_first_seen;
      report({name, ": a flip whose bank is free passes a blocked one"}, (passes_seen > 0) ? 0 : 1);
    end
  endtask

  // core reset in the middle of a block
  task automatic reset_run(input string name, input logic [1:0] run_mode, input int blocks, input int reset_generation, input int reset_word);
    $display("%s", name);
    blocks_total = 0;
    rst_n <= 1'b0;
    // a word offered at the first reset edge still belongs to the previous run
    repeat (2) @(posedge clk);
    set_mode(run_mode);
    clear_counters();
    input_pattern = 0;
    output_pattern = 0;
    deposit_pattern = 0;
    stall_start = 0;
    stall_length = 0;
    blocks_total = blocks;
    misplaced_sob_generation = -1;
    missing_sob_generation = -1;
    send_generation = 0;
    send_word = 0;
    base_generation = 0;
    prepare_blocks(blocks);
    core_reset(4);
    begin
      int start;
      start = cycle;
      while (!(send_generation == reset_generation && send_word == reset_word) && cycle - start < 2000 * blocks) begin
        @(posedge clk);
      end
    end
    $display("  core reset at block %0d word %0d, %0d payload words out so far", reset_generation, reset_word, out_word + payload_total * out_block);
    begin
      int sent_before;
      sent_before = out_block;
      clear_counters();
      core_reset(3);
      wait_for_output(blocks - reset_generation - 7, 2000 * blocks);
      wait_for_input(blocks, 2000 * blocks);
      repeat (20) @(posedge clk);
      $display("  first block after reset is block %0d of the stream", base_generation);
      report({name, ": blocks before the reset released"}, (sent_before > 0) ? 0 : 1);
    end
    report({name, ": nothing accepted or offered after the first reset edge"}, bad_reset_ports);
    $display("  %0d words taken at the first reset edge", reset_edge_transfers);
    report({name, ": a word taken at the first reset edge is dropped"}, (reset_edge_transfers > 0) ? 0 : 1);
    report({name, ": in_ready low until the clear"}, bad_early_ready);
    report({name, ": words discarded until in_sob"}, (base_generation == reset_generation + 1) ? 0 : 1);
    common_checks(name, blocks - reset_generation - 7);
  endtask

  // alignment errors are counted and the ingest keeps its own count
  task automatic alignment_run(input string name, input logic [1:0] run_mode, input int blocks);
    $display("%s", name);
    blocks_total = 0;
    rst_n <= 1'b0;
    // a word offered at the first reset edge still belongs to the previous run
    repeat (2) @(posedge clk);
    set_mode(run_mode);
    clear_counters();
    input_pattern = 2;
    output_pattern = 0;
    deposit_pattern = 0;
    blocks_total = blocks;
    misplaced_sob_generation = 3;
    missing_sob_generation = 5;
    send_generation = 0;
    send_word = 0;
    base_generation = 0;
    prepare_blocks(blocks);
    core_reset(4);
    wait_for_output(blocks - 6, 2000 * blocks);
    wait_for_input(blocks, 2000 * blocks);
    repeat (20) @(posedge clk);
    common_checks(name, blocks - 6);
    $display("  %0d alignment errors", align_count);
    report({name, ": two alignment errors counted"}, (align_count == 2) ? 0 : 1);
  endtask

  initial begin
    if ($test$plusargs("break_check")) begin
      break_check = 1'b1;
    end
    active = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_sob = 1'b0;
    out_ready = 1'b0;
    clear_done = 1'b0;
    row_dep_ready = 1'b0;
    col_dep_ready = 1'b0;
    flip_valid = 1'b0;
    flip_buffer = '0;
    flip_block_seq = '0;
    flip_row = '0;
    flip_word = 1'b0;
    flip_mask = '0;
    window_flips_pending = '0;
    cycle = 0;
    period = -1;
    set_mode(MODE_M256);
    repeat (4) @(posedge clk);
    active = 1'b1;

    // steady traffic at the line rate
    traffic_run("m256 steady input, ready client, flips", MODE_M256, 14, 0, 0, 0, 1'b1);
    report("m256: every period exactly 512 cycles", (period_min == 512 && period_max == 512) ? 0 : 1);
    report("m256: in_ready never falls", ready_low_total);
    traffic_run("m192 line rate, ready client, flips", MODE_M192, 14, 1, 0, 0, 1'b1);
    report("m192: in_ready falls only at block boundaries", ready_low_mid_block);
    traffic_run("m128 line rate, ready client, flips", MODE_M128, 14, 2, 0, 0, 1'b1);
    report("m128: in_ready falls only at block boundaries", ready_low_mid_block);

    // strip reader alone on its banks
    traffic_run("m256 steady input, ready client, no flips", MODE_M256, 10, 0, 0, 0, 1'b0);
    report("m256 without flips: strip reader never yields", strip_yields);
    traffic_run("m192 line rate, ready client, no flips", MODE_M192, 10, 1, 0, 0, 1'b0);
    report("m192 without flips: strip reader never yields", strip_yields);
    traffic_run("m128 line rate, ready client, no flips", MODE_M128, 10, 2, 0, 0, 1'b0);
    report("m128 without flips: strip reader never yields", strip_yields);

    // stalls and gaps
    traffic_run("m256 input gaps, random and long client stalls", MODE_M256, 12, 3, 2, 1, 1'b1);
    traffic_run("m192 input gaps, random client stalls", MODE_M192, 12, 3, 1, 1, 1'b1);
    traffic_run("m128 input gaps, random and long client stalls", MODE_M128, 12, 3, 2, 1, 1'b1);

    report("release buffer flips taken ahead of older eligible ones", (release_first_total > 0) ? 0 : 1);

    // flips of the strip words just ahead of the read
    extra_load = 1;
    traffic_run("m256 flips ahead of the strip reader", MODE_M256, 14, 0, 0, 0, 1'b1);
    report("m256 flips ahead of the strip: every period exactly 512 cycles", (period_min == 512 && period_max == 512) ? 0 : 1);
    report("m256 flips ahead of the strip: in_ready never falls", ready_low_total);
    report("m256 flips ahead of the strip: strip reads fold flips in", (strip_reads_folded > 0) ? 0 : 1);
    traffic_run("m192 flips ahead of the strip reader", MODE_M192, 14, 1, 0, 0, 1'b1);
    report("m192 flips ahead of the strip: every period exactly 384 cycles", (period_min == 384 && period_max == 384) ? 0 : 1);
    report("m192 flips ahead of the strip: strip reads fold flips in", (strip_reads_folded > 0) ? 0 : 1);
    traffic_run("m128 flips ahead of the strip reader", MODE_M128, 14, 2, 0, 0, 1'b1);
    report("m128 flips ahead of the strip: every period exactly 256 cycles", (period_min == 256 && period_max == 256) ? 0 : 1);
    report("m128 flips ahead of the strip: strip reads fold flips in", (strip_reads_folded > 0) ? 0 : 1);

    // flips of the release block pending all period, and flips of released blocks
    extra_load = 2;
    traffic_run("m256 release backlog", MODE_M256, 14, 0, 0, 0, 1'b1);
    report("m256 release backlog: every period exactly 512 cycles", (period_min == 512 && period_max == 512) ? 0 : 1);
    report("m256 release backlog: in_ready never falls", ready_low_total);
    report("m256 release backlog: late flips dropped", (flips_dropped > 0) ? 0 : 1);
    report("m256 release backlog: release begins by its latest cycle", (release_start_max == latest_release_start(MODE_M256)) ? 0 : 1);
    traffic_run("m192 release backlog", MODE_M192, 14, 1, 0, 0, 1'b1);
    report("m192 release backlog: every period exactly 384 cycles", (period_min == 384 && period_max == 384) ? 0 : 1);
    report("m192 release backlog: late flips dropped", (flips_dropped > 0) ? 0 : 1);
    report("m192 release backlog: release begins by its latest cycle", (release_start_max == latest_release_start(MODE_M192)) ? 0 : 1);
    traffic_run("m128 release backlog", MODE_M128, 14, 2, 0, 0, 1'b1);
    report("m128 release backlog: every period exactly 256 cycles", (period_min == 256 && period_max == 256) ? 0 : 1);
    report("m128 release backlog: late flips dropped", (flips_dropped > 0) ? 0 : 1);
    report("m128 release backlog: release begins by its latest cycle", (release_start_max == latest_release_start(MODE_M128)) ? 0 : 1);
    extra_load = 0;

    // column deposits taken one cycle in four, so that strips end in the next period
    traffic_run("m256 slow column deposits, flips", MODE_M256, 14, 0, 0, 2, 1'b1);
    report("m256 slow column deposits: strips run into the next period", (strip_max > 512) ? 0 : 1);

    // resets and framing
    reset_run("m256 core reset in mid-block", MODE_M256, 22, 9, 300);
    reset_run("m192 core reset in mid-block", MODE_M192, 20, 8, 100);
    alignment_run("m128 misplaced and missing in_sob", MODE_M128, 12);

    report("no run stalled", stalled_runs);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "data side testbench failed");
    end
    $finish;
  end

endmodule
