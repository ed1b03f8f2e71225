// Window side testbench

module fec_window_tb;
  import fec_pkg::*;

  parameter int DECODERS = 4;
  localparam int LATENCY = 10;
  localparam int TAG_W = 1 + 3 + 3 + SEQ_W + ROW_W;
  localparam int BLOCKS = 24;

  logic clk = 1'b0;
  always #1 clk = !clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0d] pass: %s", cycle, name);
    end else begin
      failed++;
      $display("[%0d] FAIL: %s", cycle, name);
    end
  endtask

  // field arithmetic
  int gf_exp [2046];
  int gf_log [1024];

  initial begin
    int x;
    x = 1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = x;
      gf_exp[i + 1023] = x;
      gf_log[x] = i;
      x = x << 1;
      if ((x & 'h400) != 0) x = x ^ 'h409;
    end
  end

  function automatic int gmul(int a, int b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int ginv(int a);
    return gf_exp[1023 - gf_log[a]];
  endfunction

  function automatic logic [29:0] bit_syndrome(int degree);
    return {10'(gf_exp[(5 * degree) % 1023]), 10'(gf_exp[(3 * degree) % 1023]), 10'(gf_exp[degree % 1023])};
  endfunction

  // ==========================================================================
  // Part 1: syndrome memory alone
  // ==========================================================================

  logic                                            unit_rst_n = 1'b0;
  logic                                            unit_period_start = 1'b0;
  logic [SEQ_W-1:0]                                unit_cur_seq = '0;
  logic [2:0]                                      unit_cur_slot = '0;
  logic                                            unit_clear_done;
  logic                                            unit_clear_early;
  logic                                            unit_memory_ready;
  logic                                            unit_row_valid = 1'b0;
  logic                                            unit_row_ready;
  logic [7:0]                                      unit_row_row = '0;
  logic [29:0]                                     unit_row_syndrome = '0;
  logic                                            unit_row_previous = 1'b0;
  logic                                            unit_col_valid = 1'b0;
  logic                                            unit_col_previous = 1'b0;
  logic                                            unit_col_ready;
  logic [7:0]                                      unit_col_column = '0;
  logic [119:0]                                    unit_col_syndrome = '0;
  logic                                            unit_own_valid = 1'b0;
  logic                                            unit_own_ready;
  logic [SEQ_W-1:0]                                unit_own_seq = '0;
  logic [7:0]                                      unit_own_row = '0;
  logic [29:0]                                     unit_own_syndrome = '0;
  logic                                            unit_cross_valid = 1'b0;
  logic                                            unit_cross_ready;
  logic [SEQ_W-1:0]                                unit_cross_seq = '0;
  logic [7:0]                                      unit_cross_row = '0;
  logic [29:0]                                     unit_cross_syndrome = '0;
  logic [1:0]                                      unit_cross_ready_half;
  logic [SYNDROME_MACROS-1:0]                      unit_sweep_read = '0;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] unit_sweep_address = '0;
  logic [SYNDROME_MACROS-1:0][63:0]                unit_sweep_data;

  logic [SYNDROME_MACROS-1:0]                      unit_bank_read_enable;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] unit_bank_read_address;
  logic [SYNDROME_MACROS-1:0][63:0]                unit_bank_read_data;
  logic [SYNDROME_MACROS-1:0]                      unit_bank_write_enable;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] unit_bank_write_address;
  logic [SYNDROME_MACROS-1:0][63:0]                unit_bank_write_data;

  fec_syndrome_memory u_unit_memory (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .period_start     (unit_period_start),
    .cur_seq          (unit_cur_seq),
    .cur_slot         (unit_cur_slot),
    .clear_done       (unit_clear_early),
    .pair_cleared     (unit_clear_done),
    .memory_ready     (unit_memory_ready),
    .update_busy      (),
    .update_waiting   (),
    .row_dep_valid    (unit_row_valid),
    .row_dep_ready    (unit_row_ready),
    .row_dep_row      (unit_row_row),
    .row_dep_syndrome (unit_row_syndrome),
    .row_dep_previous (unit_row_previous),
    .col_dep_valid    (unit_col_valid),
    .col_dep_ready    (unit_col_ready),
    .col_dep_previous (unit_col_previous),
    .col_dep_column   (unit_col_column),
    .col_dep_syndrome (unit_col_syndrome),
    .own_valid        (unit_own_valid),
    .own_ready        (unit_own_ready),
    .own_visit        (1'b0),
    .own_slot         (unit_slot_of(unit_own_seq)),
    .own_seq          (unit_own_seq),
    .own_row          (unit_own_row),
    .own_syndrome     (unit_own_syndrome),
    .cross_valid      ({unit_cross_valid && unit_cross_row[1], unit_cross_valid && !unit_cross_row[1]}),
    .cross_ready      (unit_cross_ready_half),
    .cross_visit      (2'b00),
    .cross_slot       ({2{unit_slot_of(unit_cross_seq)}}),
    .cross_seq        ({2{unit_cross_seq}}),
    .cross_row        ({2{unit_cross_row}}),
    .cross_syndrome   ({2{unit_cross_syndrome}}),
    .sweep_read       (unit_sweep_read),
    .sweep_address    (unit_sweep_address),
    .sweep_data       (unit_sweep_data),
    .bank_read_enable   (unit_bank_read_enable),
    .bank_read_address  (unit_bank_read_address),
    .bank_read_data     (unit_bank_read_data),
    .bank_write_enable  (unit_bank_write_enable),
    .bank_write_address (unit_bank_write_address),
    .bank_write_data    (unit_bank_write_data)
  );

  // the crossing update goes to the port of its lane parity
  assign unit_cross_ready = unit_cross_ready_half[unit_cross_row[1]];

  for (genvar k = 0; k < SYNDROME_MACROS; k++) begin : g_unit_bank
    fec_syndrome_bank u_bank (
      .clk           (clk),
      .read_enable   (unit_bank_read_enable[k]),
      .read_address  (unit_bank_read_address[k]),
      .read_data     (unit_bank_read_data[k]),
      .write_enable  (unit_bank_write_enable[k]),
      .write_address (unit_bank_write_address[k]),
      .write_data    (unit_bank_write_data[k])
    );
  end

  // slot of a pair from the current numbering
  function automatic logic [2:0] unit_slot_of(input logic [3:0] seq);
    int back;
    back = int'(4'(unit_cur_seq - seq)) % 5;
    return 3'((int'(unit_cur_slot) + 5 - back) % 5);
  endfunction

  // Reference of every lane: an op issued in cycle c takes effect for reads
  // issued after c; an update is dropped when its pair has left the window
  // in the cycle after its read.
  logic [63:0] unit_model [SYNDROME_MACROS][64];
  int          unit_read_errors = 0;
  int          unit_write_errors = 0;
  int          unit_forward_write_hits = 0;
  int          unit_forward_last_hits = 0;
  int          unit_read_during_write = 0;
  int          unit_dropped = 0;
  bit          unit_check_enable = 1'b0;

  for (genvar k = 0; k < SYNDROME_MACROS; k++) begin : g_unit_lane
    bit          op_pending = 1'b0;
    bit          op_clear;
    int          op_address;
    logic [63:0] op_xor;
    logic [63:0] op_set;
    logic [3:0]  op_seq;
    bit          read_pending = 1'b0;
    logic [63:0] read_expect;
    int          read_address;
    bit          write_due [2] = '{1'b0, 1'b0};
    int          write_due_address [2];

    always @(posedge clk) begin
      if (unit_check_enable) begin
        // apply the op in its modify cycle
        if (op_pending) begin
          if (op_clear) begin
            unit_model[k][op_address] = '0;
          end else if (4'(unit_cur_seq - op_seq) <= 4'd4) begin
            unit_model[k][op_address] = (unit_model[k][op_address] ^ op_xor) | op_set;
          end else begin
            unit_dropped++;
          end
        end

        // read data of last cycle's read
        if (read_pending && u_unit_memory.g_lane[k].u_lane.read_data !== read_expect) begin
          unit_read_errors++;
          $display("[%0d] lane %0d read of %0d: %h, expected %h", cycle, k, read_address,
                   u_unit_memory.g_lane[k].u_lane.read_data, read_expect);
        end
        if (read_pending && u_unit_memory.g_lane[k].u_lane.forward_write) unit_forward_write_hits++;
        if (read_pending && !u_unit_memory.g_lane[k].u_lane.forward_write
            && u_unit_memory.g_lane[k].u_lane.forward_last) unit_forward_last_hits++;

        // write-back two cycles after the read
        if (write_due[1] && !(u_unit_memory.g_lane[k].u_lane.bank_write_enable
                              && u_unit_memory.g_lane[k].u_lane.bank_write_address == write_due_address[1])) begin
          unit_write_errors++;
          $display("[%0d] lane %0d write-back of %0d missing", cycle, k, write_due_address[1]);
        end

        if (u_unit_memory.g_lane[k].u_lane.bank_read_enable && u_unit_memory.g_lane[k].u_lane.bank_write_enable
            && u_unit_memory.g_lane[k].u_lane.bank_read_address == u_unit_memory.g_lane[k].u_lane.bank_write_address) begin
          unit_read_during_write++;
        end

        read_pending = u_unit_memory.g_lane[k].u_lane.bank_read_enable;
        read_address = u_unit_memory.g_lane[k].u_lane.bank_read_address;
        read_expect = unit_model[k][read_address];

        write_due[1] = write_due[0];
        write_due_address[1] = write_due_address[0];
        write_due[0] = u_unit_memory.g_lane[k].u_lane.issue_update;
        write_due_address[0] = u_unit_memory.g_lane[k].u_lane.update_address;

        op_pending = u_unit_memory.g_lane[k].u_lane.issue_op;
        op_clear = u_unit_memory.g_lane[k].u_lane.clear_valid;
        op_address = u_unit_memory.g_lane[k].u_lane.op_address;
        op_xor = {2'b00, u_unit_memory.g_lane[k].u_lane.update_xor[1], 2'b00, u_unit_memory.g_lane[k].u_lane.update_xor[0]};
        op_set = {u_unit_memory.g_lane[k].u_lane.update_set[1], 30'd0, u_unit_memory.g_lane[k].u_lane.update_set[0], 30'd0};
        op_seq = u_unit_memory.g_lane[k].u_lane.update_seq;
      end
    end
  end

  function automatic logic [63:0] unit_peek(int lane, int address);
    case (lane)
      0: return g_unit_bank[0].u_bank.u_macro.memory[address];
      1: return g_unit_bank[1].u_bank.u_macro.memory[address];
      2: return g_unit_bank[2].u_bank.u_macro.memory[address];
      3: return g_unit_bank[3].u_bank.u_macro.memory[address];
      4: return g_unit_bank[4].u_bank.u_macro.memory[address];
      5: return g_unit_bank[5].u_bank.u_macro.memory[address];
      6: return g_unit_bank[6].u_bank.u_macro.memory[address];
      7: return g_unit_bank[7].u_bank.u_macro.memory[address];
      8: return g_unit_bank[8].u_bank.u_macro.memory[address];
      default: return g_unit_bank[9].u_bank.u_macro.memory[address];
    endcase
  endfunction

  task automatic unit_poke(int lane, int address, logic [63:0] value);
    case (lane)
      0: g_unit_bank[0].u_bank.u_macro.memory[address] = value;
      1: g_unit_bank[1].u_bank.u_macro.memory[address] = value;
      2: g_unit_bank[2].u_bank.u_macro.memory[address] = value;
      3: g_unit_bank[3].u_bank.u_macro.memory[address] = value;
      4: g_unit_bank[4].u_bank.u_macro.memory[address] = value;
      5: g_unit_bank[5].u_bank.u_macro.memory[address] = value;
      6: g_unit_bank[6].u_bank.u_macro.memory[address] = value;
      7: g_unit_bank[7].u_bank.u_macro.memory[address] = value;
      8: g_unit_bank[8].u_bank.u_macro.memory[address] = value;
      default: g_unit_bank[9].u_bank.u_macro.memory[address] = value;
    endcase
  endtask

  function automatic int unit_mismatches();
    int count;
    count = 0;
    for (int k = 0; k < SYNDROME_MACROS; k++) begin
      for (int a = 0; a < 64; a++) begin
        if (unit_peek(k, a) !== unit_model[k][a]) count++;
      end
    end
    return count;
  endfunction

  // one update through the own or crossing port, held until taken
  task automatic unit_send(input bit crossing, input logic [3:0] seq, input logic [7:0] row, input logic [29:0] value);
    if (crossing) begin
      unit_cross_valid = 1'b1;
      unit_cross_seq = seq;
      unit_cross_row = row;
      unit_cross_syndrome = value;
      do @(posedge clk); while (!unit_cross_ready);
      @(negedge clk);
      unit_cross_valid = 1'b0;
    end else begin
      unit_own_valid = 1'b1;
      unit_own_seq = seq;
      unit_own_row = row;
      unit_own_syndrome = value;
      do @(posedge clk); while (!unit_own_ready);
      @(negedge clk);
      unit_own_valid = 1'b0;
    end
  endtask

  task automatic unit_idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic unit_slide();
    unit_period_start = 1'b1;
    unit_cur_seq = unit_cur_seq + 1'b1;
    unit_cur_slot = (unit_cur_slot == 3'd4) ? 3'd0 : unit_cur_slot + 1'b1;
    @(negedge clk);
    unit_period_start = 1'b0;
  endtask

  task automatic part_memory();
    int clear_cycles;
    int hits_before;
    int last_before;
    int dropped_before;

    $display("[%0d] memory: reset with a random memory", cycle);
    for (int k = 0; k < SYNDROME_MACROS; k++) begin
      for (int a = 0; a < 64; a++) begin
        unit_poke(k, a, {$urandom, $urandom});
        unit_model[k][a] = '0;
      end
    end
    unit_rst_n = 1'b0;
    unit_idle(4);
    unit_rst_n = 1'b1;
    unit_check_enable = 1'b1;
    clear_cycles = 0;
    while (!unit_clear_done) begin
      @(negedge clk);
      clear_cycles++;
    end
    check(clear_cycles == 64, $sformatf("full clear takes 64 cycles (%0d)", clear_cycles));
    unit_idle(3);
    check(unit_mismatches() == 0, "memory is zero after the full clear");

    // updates to one word one, two and three cycles apart
    for (int gap = 1; gap <= 3; gap++) begin
      hits_before = unit_forward_write_hits;
      last_before = unit_forward_last_hits;
      $display("[%0d] memory: two updates of one word %0d cycles apart", cycle, gap);
      fork
        unit_send(1'b0, unit_cur_seq, 8'd20, 30'h1234567);
        begin
          unit_idle(gap);
          unit_send(1'b1, unit_cur_seq, 8'd21, 30'h0abcdef);
        end
      join
      unit_idle(4);
      if (gap == 1) check(unit_forward_write_hits > hits_before, "one cycle apart forwards the write stage");
      if (gap == 2) check(unit_forward_last_hits > last_before, "two cycles apart forwards the word being written");
      if (gap == 3) check(unit_forward_write_hits == hits_before && unit_forward_last_hits == last_before,
                          "three cycles apart reads the macro");
    end

    // deposits and updates of one codeword back to back
    for (int gap = 1; gap <= 3; gap++) begin
      $display("[%0d] memory: deposit and update of one slot %0d cycles apart", cycle, gap);
      fork
        begin
          unit_row_valid = 1'b1;
          unit_row_row = 8'd41;
          unit_row_syndrome = 30'h2aaaaaa ^ 30'(gap);
          do @(posedge clk); while (!unit_row_ready);
          @(negedge clk);
          unit_row_valid = 1'b0;
        end
        begin
          unit_idle(gap);
          unit_send(1'b0, unit_cur_seq, 8'd41, 30'h1555555);
        end
        begin
          unit_idle(gap - 1);
          unit_col_valid = 1'b1;
          unit_col_column = 8'd40;
          unit_col_syndrome = {30'h0055000, 30'h1000020, 30'h3000001, 30'h0000fff};
          do @(posedge clk); while (!unit_col_ready);
          @(negedge clk);
          unit_col_valid = 1'b0;
        end
      join
      unit_idle(4);
    end
    check(unit_read_errors == 0 && unit_write_errors == 0, "back-to-back updates read the forwarded word");

    // a sweep read in the cycle of the write-back returns the new word
    $display("[%0d] memory: sweep reads over write-backs", cycle);
    begin
      int rdw_before;
      rdw_before = unit_read_during_write;
      fork
        begin
          for (int i = 0; i < 6; i++) begin
            unit_send(1'b0, unit_cur_seq, 8'd60, 30'(i + 1));
          end
        end
        begin
          for (int i = 0; i < 14; i++) begin
            @(negedge clk);
            // word 30 (rows 60 and 61) is lane 0, address 3
            unit_sweep_read = (i % 3 == 2) ? 10'b0000000001 : '0;
            unit_sweep_address[0] = 6'd3;
          end
          @(negedge clk);
          unit_sweep_read = '0;
        end
      join
      unit_idle(4);
      check(unit_read_during_write > rdw_before, "a read met a write of its word");
      check(unit_read_errors == 0, "read-during-write returns the new word through the forward path");
    end

    // random traffic over few words, with sweeps, clears and slides
    $display("[%0d] memory: random traffic with sweeps and slides", cycle);
    for (int round = 0; round < 3000; round++) begin
      bit row_taken, col_taken, own_taken, cross_taken;
      @(posedge clk);
      row_taken = unit_row_valid && unit_row_ready;
      col_taken = unit_col_valid && unit_col_ready;
      own_taken = unit_own_valid && unit_own_ready;
      cross_taken = unit_cross_valid && unit_cross_ready;
      @(negedge clk);
      if (row_taken) unit_row_valid = 1'b0;
      if (col_taken) unit_col_valid = 1'b0;
      if (own_taken) unit_own_valid = 1'b0;
      if (cross_taken) unit_cross_valid = 1'b0;
      if (!unit_row_valid && $urandom_range(0, 2) == 0) begin
        unit_row_valid = 1'b1;
        unit_row_row = 8'($urandom_range(0, 7) * 16 + $urandom_range(0, 3));
        unit_row_syndrome = 30'($urandom);
        unit_row_previous = ($urandom_range(0, 3) == 0);
      end
      if (!unit_col_valid && $urandom_range(0, 3) == 0) begin
        unit_col_valid = 1'b1;
        unit_col_column = 8'($urandom_range(0, 7) * 16 + 4 * $urandom_range(0, 1));
        unit_col_syndrome = {$urandom, $urandom, $urandom, $urandom};
        unit_col_previous = ($urandom_range(0, 3) == 0);
      end
      if (!unit_own_valid && $urandom_range(0, 1) == 0) begin
        unit_own_valid = 1'b1;
        unit_own_seq = unit_cur_seq - 4'($urandom_range(0, 5));
        unit_own_row = 8'($urandom_range(0, 7) * 16 + $urandom_range(0, 3));
        unit_own_syndrome = 30'($urandom);
      end
      if (!unit_cross_valid && $urandom_range(0, 1) == 0) begin
        unit_cross_valid = 1'b1;
        unit_cross_seq = unit_cur_seq - 4'($urandom_range(0, 5));
        unit_cross_row = 8'($urandom_range(0, 7) * 16 + $urandom_range(0, 3));
        unit_cross_syndrome = 30'($urandom);
      end
      for (int k = 0; k < SYNDROME_MACROS; k++) begin
        unit_sweep_read[k] = ($urandom_range(0, 9) < 4);
        unit_sweep_address[k] = 6'($urandom_range(0, 63));
      end
      if (round % 700 == 350) begin
        unit_slide();
      end
    end
    unit_row_valid = 1'b0;
    unit_row_previous = 1'b0;
    unit_col_valid = 1'b0;
    unit_col_previous = 1'b0;
    unit_own_valid = 1'b0;
    unit_cross_valid = 1'b0;
    unit_sweep_read = '0;
    unit_idle(20);
    check(unit_read_errors == 0, "every lane read matches the reference");
    check(unit_write_errors == 0, "every write-back lands two cycles after its read");
    check(unit_mismatches() == 0, "macros match the reference after random traffic");
    check(unit_forward_write_hits > 0 && unit_forward_last_hits > 0 && unit_read_during_write > 0,
          $sformatf("forward paths used (%0d write stage, %0d last write, %0d read-during-write)",
                    unit_forward_write_hits, unit_forward_last_hits, unit_read_during_write));

    // slot clear: the incoming pair's slot reads zero, deposits wait
    $display("[%0d] memory: slot clear at the slide", cycle);
    begin
      int accepted_early;
      int crossing_early;
      int clear_length;
      unit_send(1'b0, unit_cur_seq - 4'd4, 8'd2, 30'h3ffffff);
      unit_idle(4);
      // row 251 is word 125, cleared in the last step
      unit_row_valid = 1'b1;
      unit_row_row = 8'd251;
      unit_row_syndrome = 30'h0000777;
      unit_period_start = 1'b1;
      unit_cur_seq = unit_cur_seq + 1'b1;
      unit_cur_slot = (unit_cur_slot == 3'd4) ? 3'd0 : unit_cur_slot + 1'b1;
      // a crossing update of the incoming pair from the first cycle on, to row 249 (word 124)
      unit_cross_valid = 1'b1;
      unit_cross_seq = unit_cur_seq;
      unit_cross_row = 8'd249;
      unit_cross_syndrome = 30'h1234567;
      accepted_early = 0;
      crossing_early = 0;
      clear_length = 0;
      @(posedge clk);
      check(!unit_row_ready, "deposits wait in the cycle of the slide");
      if (unit_cross_ready) crossing_early++;
      @(negedge clk);
      unit_period_start = 1'b0;
      clear_length = 1;
      while (!unit_clear_done) begin
        clear_length++;
        @(posedge clk);
        if (unit_cross_valid && unit_cross_ready) crossing_early++;
        if (unit_row_valid && unit_row_ready) begin
          accepted_early++;
          @(negedge clk);
          unit_row_valid = 1'b0;
        end else begin
          @(negedge clk);
        end
      end
      check(accepted_early == 1 && clear_length >= 13,
            $sformatf("row deposit taken during the slot clear (%0d cycles)", clear_length));
      check(crossing_early == 0, "crossing update of the incoming pair waits for the clear");
      do @(posedge clk); while (!unit_cross_ready);
      @(negedge clk);
      unit_cross_valid = 1'b0;
      unit_idle(6);
      begin
        int nonzero;
        int slot;
        nonzero = 0;
        slot = unit_cur_slot;
        for (int w = 128 * slot; w < 128 * slot + 128; w++) begin
          logic [63:0] value;
          value = unit_peek(w % 10, w / 10);
          if (w == 128 * slot + 125) begin
            if (value !== {2'b01, 30'h0000777, 32'd0}) nonzero++;
          end else if (w == 128 * slot + 124) begin
            if (value !== {2'b00, 30'h1234567, 32'd0}) nonzero++;
          end else if (value !== '0) begin
            nonzero++;
          end
        end
        check(nonzero == 0, "cleared slot holds only the new deposit and the crossing update");
      end
      check(unit_mismatches() == 0, "other slots keep their words through the clear");
    end

    // a strip that ran late deposits into the previous pair while the new one is cleared
    $display("[%0d] memory: column deposit of the previous pair during a slot clear", cycle);
    begin
      int taken_during_clear;
      int word;
      logic [63:0] old_word [2];
      word = 128 * unit_cur_slot + 18;
      for (int half = 0; half < 2; half++) begin
        old_word[half] = unit_peek((word + half) % 10, (word + half) / 10);
      end
      unit_col_valid = 1'b1;
      unit_col_previous = 1'b1;
      unit_col_column = 8'd36;
      unit_col_syndrome = {30'h1234567, 30'h0abcdef, 30'h2222222, 30'h0000111};
      unit_period_start = 1'b1;
      unit_cur_seq = unit_cur_seq + 1'b1;
      unit_cur_slot = (unit_cur_slot == 3'd4) ? 3'd0 : unit_cur_slot + 1'b1;
      taken_during_clear = 0;
      @(posedge clk);
      if (unit_col_ready) taken_during_clear++;
      @(negedge clk);
      if (unit_col_ready) unit_col_valid = 1'b0;
      unit_period_start = 1'b0;
      while (unit_col_valid) begin
        @(posedge clk);
        if (unit_col_ready && !unit_clear_done) taken_during_clear++;
        if (unit_col_ready) begin
          @(negedge clk);
          unit_col_valid = 1'b0;
        end else begin
          @(negedge clk);
        end
      end
      unit_col_previous = 1'b0;
      while (!unit_clear_done) @(negedge clk);
      unit_idle(6);
      check(taken_during_clear == 1, "previous pair's column deposit taken during the clear");
      check(unit_peek(word % 10, word / 10) == (old_word[0] ^ {2'b10, 30'h2222222, 2'b10, 30'h0000111})
            && unit_peek((word + 1) % 10, (word + 1) / 10) == (old_word[1] ^ {2'b10, 30'h1234567, 2'b10, 30'h0abcdef}),
            "previous pair's column deposit lands in its own slot");
      check(unit_mismatches() == 0, "other slots keep their words");
    end

    // departed pairs: an update naming pair cur-5 changes nothing
    $display("[%0d] memory: updates of departed pairs", cycle);
    dropped_before = unit_dropped;
    unit_send(1'b0, unit_cur_seq - 4'd5, 8'd6, 30'h1111111);
    unit_idle(5);
    check(unit_dropped == dropped_before + 1 && unit_mismatches() == 0, "update of pair cur-5 is dropped");

    // an update that waits in its port across the slide is dropped when written
    begin
      int lane;
      int slot;
      slot = (unit_cur_slot + 1) % 5;
      lane = (128 * slot + 3) % 10;
      dropped_before = unit_dropped;
      unit_sweep_read = '0;
      unit_sweep_read[lane] = 1'b1;
      unit_sweep_address[lane] = 6'd0;
      unit_own_valid = 1'b1;
      unit_own_seq = unit_cur_seq - 4'd4;
      unit_own_row = 8'd7;
      unit_own_syndrome = 30'h2222222;
      @(negedge clk);
      unit_own_valid = 1'b0;
      unit_idle(3);
      unit_slide();
      unit_idle(2);
      unit_sweep_read = '0;
      unit_idle(25);
      check(unit_dropped == dropped_before + 1 && unit_mismatches() == 0 && unit_read_errors == 0,
            "update whose pair leaves before its write is dropped");
    end

    // A row of the current pair in slot 4 waits in its port across the slide into slot 0, whose
    // clear runs over addresses below every word of slot 4. As a row of the previous pair it must
    // not wait for that clear.
    $display("[%0d] memory: row deposit of the previous pair waiting in its port at the slide", cycle);
    begin
      int lane;
      int address;
      int word;
      int wait_cycles;
      bit taken_during_clear;
      logic [63:0] old_word;

      // walk to slot 4
      while (unit_cur_slot != 3'd4) begin
        unit_slide();
        while (!unit_clear_done) @(negedge clk);
      end
      unit_idle(4);

      // row 200 of slot 4 is word 612, lane 2, address 61
      word = 128 * 4 + 100;
      lane = word % 10;
      address = word / 10;
      old_word = unit_peek(lane, address);

      // hold the lane with sweep reads so that the row stays in its port
      unit_sweep_read = '0;
      unit_sweep_read[lane] = 1'b1;
      unit_sweep_address[lane] = 6'(address);
      unit_row_valid = 1'b1;
      unit_row_previous = 1'b0;
      unit_row_row = 8'd200;
      unit_row_syndrome = 30'h15a5a5a;
      do @(posedge clk); while (!unit_row_ready);
      @(negedge clk);
      unit_row_valid = 1'b0;
      unit_idle(2);

      // slide into slot 0 with the row still waiting
      check(u_unit_memory.port_valid[2], "row waits in its port before the slide");
      unit_slide();
      check(unit_cur_slot == 3'd0, "new pair uses slot 0");
      unit_idle(2);
      unit_sweep_read = '0;

      // free lane: the row goes at once while the clear still runs
      wait_cycles = 0;
      taken_during_clear = 1'b0;
      while (u_unit_memory.port_valid[2] && wait_cycles < 40) begin
        @(posedge clk);
        if (u_unit_memory.port_ready[2] && !unit_clear_done) taken_during_clear = 1'b1;
        @(negedge clk);
        wait_cycles++;
      end
      check(wait_cycles <= 1 && taken_during_clear,
            $sformatf("previous pair's row deposit goes ahead of the clear (%0d cycles after the lane is free)",
                      wait_cycles));
      while (!unit_clear_done) @(negedge clk);
      unit_idle(6);
      check(unit_peek(lane, address) == ((old_word ^ {34'd0, 30'h15a5a5a}) | {32'd0, 2'b01, 30'd0}),
            "previous pair's row deposit lands in its own slot");
      check(unit_mismatches() == 0 && unit_read_errors == 0, "other slots keep their words");
    end
    unit_check_enable = 1'b0;
  endtask

  // ==========================================================================
  // Part 2: scheduler, correction and memory with a model of the data side
  // ==========================================================================

  logic                                            rst_n = 1'b0;
  logic [1:0]                                      mode = MODE_M256;
  logic                                            running = 1'b0;
  logic                                            period_start = 1'b0;
  logic [SEQ_W-1:0]                                cur_seq = '0;
  logic [2:0]                                      cur_slot = '0;
  logic [2:0]                                      cur_buffer = '0;
  logic [3:0]                                      cur_index = '0;
  logic                                            clear_done;
  logic                                            deposit_start;
  logic                                            memory_ready;
  logic                                            row_dep_valid = 1'b0;
  logic                                            row_dep_ready;
  logic [7:0]                                      row_dep_row = '0;
  logic [29:0]                                     row_dep_syndrome = '0;
  logic                                            col_dep_valid = 1'b0;
  logic                                            col_dep_ready;
  logic [7:0]                                      col_dep_column = '0;
  logic [119:0]                                    col_dep_syndrome = '0;
  logic                                            own_valid;
  logic                                            own_ready;
  logic [SEQ_W-1:0]                                own_seq;
  logic [7:0]                                      own_row;
  logic [29:0]                                     own_syndrome;
  logic [1:0]                                      cross_valid;
  logic [1:0]                                      cross_ready;
  logic [1:0][SEQ_W-1:0]                           cross_seq;
  logic [1:0][7:0]                                 cross_row;
  logic [1:0][29:0]                                cross_syndrome;
  logic [SYNDROME_MACROS-1:0]                      sweep_read;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] sweep_address;
  logic [SYNDROME_MACROS-1:0][63:0]                sweep_data;
  logic                                            hold;
  logic [1:0]                                      correction_busy;
  logic [1:0]                                      update_busy;
  logic                                            update_waiting;
  logic                                            own_visit;
  logic [2:0]                                      own_slot;
  logic [1:0]                                      cross_visit;
  logic [1:0][2:0]                                 cross_slot;
  logic [DECODERS-1:0]                             dispatch_valid;
  logic [DECODERS-1:0][29:0]                       dispatch_syndrome;
  logic [DECODERS-1:0][TAG_W-1:0]                  dispatch_tag;
  logic [2:0]                                      decode_count;
  logic [DECODERS-1:0]                             result_valid;
  logic [DECODERS-1:0][TAG_W-1:0]                  result_tag;
  logic [DECODERS-1:0][29:0]                       result_syndrome;
  logic [DECODERS-1:0]                             result_fail;
  logic [DECODERS-1:0][1:0]                        result_count;
  logic [DECODERS-1:0][2:0][8:0]                   result_position;
  logic                                            flip_valid;
  logic                                            flip_ready = 1'b0;
  logic [2:0]                                      flip_buffer;
  logic [7:0]                                      flip_row;
  logic                                            flip_word;
  logic [127:0]                                    flip_mask;
  logic                                            flip_strip_read;
  logic [6:0]                                      window_flips_pending;
  logic [2:0]                                      fail_count;
  logic [3:0]                                      corrected_count;

  logic [SYNDROME_MACROS-1:0]                      bank_read_enable;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] bank_read_address;
  logic [SYNDROME_MACROS-1:0][63:0]                bank_read_data;
  logic [SYNDROME_MACROS-1:0]                      bank_write_enable;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] bank_write_address;
  logic [SYNDROME_MACROS-1:0][63:0]                bank_write_data;

  fec_syndrome_memory u_memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .period_start     (period_start),
    .cur_seq          (cur_seq),
    .cur_slot         (cur_slot),
    .clear_done       (deposit_start),
    .pair_cleared     (clear_done),
    .memory_ready     (memory_ready),
    .update_busy      (update_busy),
    .update_waiting   (update_waiting),
    .row_dep_valid    (row_dep_valid),
    .row_dep_ready    (row_dep_ready),
    .row_dep_row      (row_dep_row),
    .row_dep_syndrome (row_dep_syndrome),
    .row_dep_previous (1'b0),
    .col_dep_valid    (col_dep_valid),
    .col_dep_ready    (col_dep_ready),
    .col_dep_previous (1'b0),
    .col_dep_column   (col_dep_column),
    .col_dep_syndrome (col_dep_syndrome),
    .own_valid        (own_valid),
    .own_ready        (own_ready),
    .own_visit        (own_visit),
    .own_slot         (own_slot),
    .own_seq          (own_seq),
    .own_row          (own_row),
    .own_syndrome     (own_syndrome),
    .cross_valid      (cross_valid),
    .cross_ready      (cross_ready),
    .cross_visit      (cross_visit),
    .cross_slot       (cross_slot),
    .cross_seq        (cross_seq),
    .cross_row        (cross_row),
    .cross_syndrome   (cross_syndrome),
    .sweep_read       (sweep_read),
    .sweep_address    (sweep_address),
    .sweep_data       (sweep_data),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  for (genvar k = 0; k < SYNDROME_MACROS; k++) begin : g_bank
    fec_syndrome_bank u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[k]),
      .read_address  (bank_read_address[k]),
      .read_data     (bank_read_data[k]),
      .write_enable  (bank_write_enable[k]),
      .write_address (bank_write_address[k]),
      .write_data    (bank_write_data[k])
    );
  end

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
    .clear_done        (clear_done),
    .results_busy      (update_busy | correction_busy),
    .update_waiting    (update_waiting),
    .sweep_read        (sweep_read),
    .sweep_address     (sweep_address),
    .sweep_data        (sweep_data),
    .hold              (hold),
    .dispatch_valid    (dispatch_valid),
    .dispatch_syndrome (dispatch_syndrome),
    .dispatch_tag      (dispatch_tag),
    .decode_count      (decode_count)
  );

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

  // --------------------------------------------------------------------------
  // block model: a set bit is a bit in error
  // --------------------------------------------------------------------------

  bit [255:0] block_data [BLOCKS][256];
  int         block_index_of_buffer [7];
  int         current = -1;
  int         width = 256;
  bit [6:0]   strip_read_table = '0;
  bit [6:0]   release_started = '0;
  int         wrong_flips = 0;
  int         late_flips = 0;
  int         strip_read_errors = 0;
  int         flips_accepted = 0;
  int         bits_flipped = 0;
  int         decodes_total = 0;
  int         fails_total = 0;
  int         corrected_total = 0;
  int         dispatch_errors = 0;
  int         hold_cycles = 0;
  int         credit_peak = 0;
  int         hold_violations = 0;
  int         mixed_dispatches = 0;
  int         blocks_released = 0;
  int         blocks_unclean = 0;
  int         own_drops_seen = 0;
  int         release_waits = 0;
  int         clear_sweep_errors = 0;
  int         cross_window_errors = 0;
  int         decodes_period [$];
  bit         trace = 1'b0;
  bit         miscorrections_expected = 1'b0;
  int         decodes_this_period = 0;

  function automatic logic [29:0] row_syndrome(int block, int row);
    logic [29:0] value;
    value = '0;
    if (block < 0) return value;
    for (int column = 0; column < width; column++) begin
      if (block_data[block][row][column]) value ^= bit_syndrome(width - 1 - column);
    end
    return value;
  endfunction

  function automatic logic [29:0] column_syndrome(int block, int column);
    logic [29:0] value;
    value = '0;
    if (block < 0) return value;
    for (int row = 0; row < width; row++) begin
      if (block_data[block][row][column]) value ^= bit_syndrome(2 * width - 1 - row);
    end
    return value;
  endfunction

  function automatic logic [63:0] peek(int word);
    int address;
    address = word / 10;
    case (word % 10)
      0: return g_bank[0].u_bank.u_macro.memory[address];
      1: return g_bank[1].u_bank.u_macro.memory[address];
      2: return g_bank[2].u_bank.u_macro.memory[address];
      3: return g_bank[3].u_bank.u_macro.memory[address];
      4: return g_bank[4].u_bank.u_macro.memory[address];
      5: return g_bank[5].u_bank.u_macro.memory[address];
      6: return g_bank[6].u_bank.u_macro.memory[address];
      7: return g_bank[7].u_bank.u_macro.memory[address];
      8: return g_bank[8].u_bank.u_macro.memory[address];
      default: return g_bank[9].u_bank.u_macro.memory[address];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // stand-in decoders: Peterson's solution and a root search, fixed latency
  // --------------------------------------------------------------------------

  // codewords that the stand-in fails on purpose, to hold a decode back
  bit         refuse_active = 1'b0;
  bit         refuse_forever_active = 1'b0;
  int         refuse_index = 8;
  int         refuse_rows [3] = '{20, 21, 22};
  int         refuse_forever_index = 7;
  int         refuse_forever_rows [3] = '{40, 42, 44};

  function automatic void decode(input logic [29:0] syndrome, output bit fail, output int count, output int position [3]);
    int s1, s3, s5, det, sigma1, sigma2, sigma3, degree, found;
    logic [29:0] check_value;
    s1 = syndrome[9:0];
    s3 = syndrome[19:10];
    s5 = syndrome[29:20];
    fail = 1'b0;
    count = 0;
    position = '{0, 0, 0};
    det = gmul(gmul(s1, s1), s1) ^ s3;
    if (det != 0) begin
      sigma1 = s1;
      sigma2 = gmul(gmul(gmul(s1, s1), s3) ^ s5, ginv(det));
      sigma3 = det ^ gmul(s1, sigma2);
    end else if (s1 != 0) begin
      sigma1 = s1;
      sigma2 = 0;
      sigma3 = 0;
    end else begin
      fail = 1'b1;
      return;
    end
    degree = (sigma3 != 0) ? 3 : (sigma2 != 0) ? 2 : 1;
    found = 0;
    for (int j = 0; j < 2 * width; j++) begin
      int x, value;
      x = gf_exp[2 * width - 1 - j];
      value = gmul(gmul(x, x), x) ^ gmul(sigma1, gmul(x, x)) ^ gmul(sigma2, x) ^ sigma3;
      if (value == 0) begin
        if (found < 3) position[found] = j;
        found++;
      end
    end
    if (found != degree) begin
      fail = 1'b1;
      return;
    end
    check_value = '0;
    for (int k = 0; k < found; k++) check_value ^= bit_syndrome(2 * width - 1 - position[k]);
    if (check_value != syndrome) begin
      fail = 1'b1;
      return;
    end
    count = found;
  endfunction

  function automatic int index_of_seq(logic [3:0] seq);
    return current - int'(4'(cur_seq - seq));
  endfunction

  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    logic        stage_valid [LATENCY];
    logic [TAG_W-1:0] stage_tag [LATENCY];
    logic [29:0] stage_syndrome [LATENCY];
    logic        stage_fail [LATENCY];
    logic [1:0]  stage_count [LATENCY];
    logic [2:0][8:0] stage_position [LATENCY];

    always @(posedge clk) begin
      bit fail;
      int count;
      int position [3];
      int index;
      for (int s = LATENCY - 1; s > 0; s--) begin
        stage_valid[s] <= rst_n && stage_valid[s - 1];
        stage_tag[s] <= stage_tag[s - 1];
        stage_syndrome[s] <= stage_syndrome[s - 1];
        stage_fail[s] <= stage_fail[s - 1];
        stage_count[s] <= stage_count[s - 1];
        stage_position[s] <= stage_position[s - 1];
      end
      stage_valid[0] <= rst_n && dispatch_valid[d];
      stage_tag[0] <= dispatch_tag[d];
      stage_syndrome[0] <= dispatch_syndrome[d];
      fail = 1'b1;
      count = 0;
      position = '{0, 0, 0};
      if (rst_n && dispatch_valid[d]) begin
        decode(dispatch_syndrome[d], fail, count, position);
        index = index_of_seq(dispatch_tag[d][11:8]);
        for (int k = 0; k < 3; k++) begin
          if (refuse_active && index == refuse_index && int'(dispatch_tag[d][7:0]) == refuse_rows[k]) fail = 1'b1;
          if (refuse_forever_active && index == refuse_forever_index
              && int'(dispatch_tag[d][7:0]) == refuse_forever_rows[k]) fail = 1'b1;
        end
        if (fail) count = 0;
      end
      stage_fail[0] <= fail;
      stage_count[0] <= 2'(count);
      stage_position[0] <= {9'(position[2]), 9'(position[1]), 9'(position[0])};
    end

    assign result_valid[d] = stage_valid[LATENCY - 1];
    assign result_tag[d] = stage_tag[LATENCY - 1];
    assign result_syndrome[d] = stage_syndrome[LATENCY - 1];
    assign result_fail[d] = stage_fail[LATENCY - 1];
    assign result_count[d] = stage_count[LATENCY - 1];
    assign result_position[d] = stage_position[LATENCY - 1];
  end

  // --------------------------------------------------------------------------
  // monitors
  // --------------------------------------------------------------------------

  always_comb flip_strip_read = strip_read_table[flip_buffer];

  logic       hold_previous = 1'b0;
  logic [3:0] seq_previous = '0;
  int         index_previous = 0;
  logic       clear_done_previous = 1'b0;
  int         clear_low_cycles = 0;
  int         last_flip_cycle [7];

  always @(posedge clk) begin
    if (rst_n) begin
      // flips land in the block model
      if (flip_valid && flip_ready) begin
        int block;
        block = block_index_of_buffer[flip_buffer];
        flips_accepted++;
        if (trace) $display("[%0d] flip block %0d row %0d word %0d mask %h: result of pair %0d, %s part, strip read %0d",
                            cycle, block, flip_row, flip_word, flip_mask, index_of_seq(u_correction.flip_seq),
                            u_correction.flip_column_part ? "column" : "row", flip_strip_read);
        last_flip_cycle[flip_buffer] = cycle;
        if (release_started[flip_buffer]) begin
          late_flips++;
          $display("[%0d] flip into buffer %0d after its release started", cycle, flip_buffer);
        end
        for (int b = 0; b < 128; b++) begin
          if (flip_mask[b]) begin
            int column;
            column = 128 * flip_word + b;
            bits_flipped++;
            if (!block_data[block][flip_row][column]) begin
              wrong_flips++;
              if (wrong_flips < 20 && !miscorrections_expected) $display("[%0d] wrong flip: block %0d row %0d column %0d", cycle, block, flip_row, column);
            end
            block_data[block][flip_row][column] = !block_data[block][flip_row][column];
          end
        end
      end

      // counters' events
      decodes_total += decode_count;
      decodes_this_period += decode_count;
      fails_total += fail_count;
      corrected_total += corrected_count;

      // dispatch rules, judged with the numbering of the deciding cycle
      for (int d = 0; d < DECODERS; d++) begin
        if (dispatch_valid[d]) begin
          int age;
          int index;
          age = int'(4'(seq_previous - dispatch_tag[d][11:8]));
          index = index_previous - age;
          if (age > 4 || index < 1 || (age == 0 && !clear_done_previous)) begin
            dispatch_errors++;
            $display("[%0d] dispatch of pair %0d (age %0d) outside the sweep", cycle, index, age);
          end
          if (dispatch_syndrome[d] == '0) dispatch_errors++;
        end
      end
      if (hold_previous && dispatch_valid != '0) hold_violations++;
      for (int d = 1; d < DECODERS; d++) begin
        if (dispatch_valid[d] && dispatch_tag[d][TAG_W-1:8] != dispatch_tag[0][TAG_W-1:8]) mixed_dispatches++;
      end
      if (hold) hold_cycles++;
      for (int d = 0; d < DECODERS; d++) begin
        if (int'(u_correction.credit[d]) > credit_peak) credit_peak = int'(u_correction.credit[d]);
      end

      // no sweep read of the incoming pair, decided after the slide, before its clear is done
      if (!clear_done && clear_low_cycles >= 3 && running) begin
        for (int k = 0; k < SYNDROME_MACROS; k++) begin
          if (sweep_read[k]) begin
            int word;
            word = 10 * sweep_address[k] + k;
            if (word / 128 == cur_slot) clear_sweep_errors++;
          end
        end
      end

      for (int half = 0; half < 2; half++) begin
        if (cross_valid[half] && int'(4'(cur_seq - cross_seq[half])) > 4) cross_window_errors++;
      end
      if (u_correction.own_valid_reg && !u_correction.own_open) own_drops_seen++;
    end
    hold_previous <= hold;
    clear_low_cycles <= clear_done ? 0 : clear_low_cycles + 1;
    seq_previous <= cur_seq;
    index_previous <= current;
    clear_done_previous <= clear_done;
  end

  // --------------------------------------------------------------------------
  // data side model: periods, deposits, release and the flip port
  // --------------------------------------------------------------------------

  int  stall_from = -1;
  int  stall_to = -1;
  int  stall_buffer = -1;
  int  refuse_release_cycle = -1;

  always @(negedge clk) begin
    if (refuse_active && refuse_release_cycle >= 0 && cycle >= refuse_release_cycle) refuse_active <= 1'b0;
    if (cycle >= stall_from && cycle < stall_to && (stall_buffer < 0 || int'(flip_buffer) == stall_buffer)) begin
      flip_ready <= 1'b0;
    end else begin
      flip_ready <= ($urandom_range(0, 3) != 0);
    end
  end

  task automatic deposit_columns(int block);
    logic [29:0] syndromes [256];
    for (int c = 0; c < width; c++) syndromes[c] = column_syndrome(block, c);
    strip_read_table[block % 7] = 1'b1;
    for (int c = 0; c < width; c += 4) begin
      col_dep_valid = 1'b1;
      col_dep_column = 8'(c);
      col_dep_syndrome = {syndromes[c + 3], syndromes[c + 2], syndromes[c + 1], syndromes[c]};
      do @(posedge clk); while (!col_dep_ready);
      @(negedge clk);
    end
    col_dep_valid = 1'b0;
  endtask

  task automatic deposit_rows(int block);
    for (int r = 0; r < width; r++) begin
      row_dep_valid = 1'b1;
      row_dep_row = 8'(r);
      row_dep_syndrome = row_syndrome(block, r);
      do @(posedge clk); while (!row_dep_ready);
      @(negedge clk);
    end
    row_dep_valid = 1'b0;
  endtask

  task automatic release_block(int block);
    int buffer;
    int errors;
    int waited;
    buffer = block % 7;
    waited = 0;
    while (window_flips_pending[buffer]) begin
      @(negedge clk);
      waited++;
    end
    if (waited > 0) release_waits++;
    release_started[buffer] = 1'b1;
    errors = 0;
    for (int r = 0; r < width; r++) errors += $countones(block_data[block][r]);
    blocks_released++;
    if (errors != 0) begin
      blocks_unclean++;
      $display("[%0d] block %0d released with %0d bits in error", cycle, block, errors);
    end
  endtask

  // one period of block index i
  task automatic run_period(int index);
    int period;
    int start_cycle;
    period = 2 * width;
    start_cycle = cycle;
    current = index;
    period_start = 1'b1;
    running = 1'b1;
    cur_seq = 4'(index);
    cur_slot = 3'(index % 5);
    cur_buffer = 3'(index % 7);
    cur_index = 4'((index > 15) ? 15 : index);
    block_index_of_buffer[index % 7] = index;
    strip_read_table[index % 7] = 1'b0;
    release_started[index % 7] = 1'b0;
    @(negedge clk);
    period_start = 1'b0;
    fork
      begin
        fork
          begin
            while (!clear_done) @(negedge clk);
            if (index >= 1) deposit_columns(index - 1);
          end
          begin
            while (!deposit_start) @(negedge clk);
            deposit_rows(index);
          end
        join
      end
      begin
        if (index >= 6) release_block(index - 6);
      end
    join
    while (cycle < start_cycle + period) @(negedge clk);
    decodes_period.push_back(decodes_this_period);
    decodes_this_period = 0;
  endtask

  // errors: random ones plus merged words and an iterative case
  task automatic make_errors(int random_errors);
    for (int b = 0; b < BLOCKS; b++) begin
      for (int r = 0; r < 256; r++) block_data[b][r] = '0;
    end
    // At most one random error in a row or column of a block, so that no
    // codeword holds more than two and no decode can miscorrect.
    for (int b = 0; b < BLOCKS - 7; b++) begin
      int count;
      bit [255:0] row_used;
      bit [255:0] column_used;
      row_used = '0;
      column_used = '0;
      count = (b == 10) ? ((width == 128) ? 12 : 6) * random_errors : random_errors;
      for (int e = 0; e < count; e++) begin
        int row, column;
        row = $urandom_range(0, width - 1);
        column = $urandom_range(0, width - 1);
        if (row >= 20 && row <= 45) continue;
        if (column >= 0 && column <= 25) continue;
        if (row_used[row] || column_used[column]) continue;
        row_used[row] = 1'b1;
        column_used[column] = 1'b1;
        block_data[b][row][column] = 1'b1;
      end
    end
    // three errors in one word of a row, two in one word and one in the other
    block_data[3][30][101] = 1'b1;
    block_data[3][30][105] = 1'b1;
    block_data[3][30][120] = 1'b1;
    block_data[4][31][100] = 1'b1;
    block_data[4][31][104] = 1'b1;
    block_data[4][31][width - 3] = 1'b1;
    // four errors in row 32 of block 5, one in each of four column codewords
    block_data[5][32][7] = 1'b1;
    block_data[5][32][50] = 1'b1;
    block_data[5][32][90] = 1'b1;
    block_data[5][32][width - 9] = 1'b1;
    // column-part errors of pair 8 held back until the end of pair 8's window
    block_data[7][40][20] = 1'b1;
    block_data[7][42][21] = 1'b1;
    block_data[7][44][22] = 1'b1;
  endtask

  task automatic part_system(input logic [1:0] run_mode, input int random_errors);
    int first_flip_of_late;
    width = int'(block_width(run_mode));
    $display("[%0d] system: mode %0d, m = %0d", cycle, run_mode, width);
    rst_n = 1'b0;
    mode = run_mode;
    running = 1'b0;
    current = -1;
    strip_read_table = '0;
    release_started = '0;
    make_errors(random_errors);
    wrong_flips = 0;
    late_flips = 0;
    blocks_released = 0;
    blocks_unclean = 0;
    dispatch_errors = 0;
    hold_cycles = 0;
    credit_peak = 0;
    hold_violations = 0;
    mixed_dispatches = 0;
    decodes_total = 0;
    fails_total = 0;
    corrected_total = 0;
    bits_flipped = 0;
    own_drops_seen = 0;
    release_waits = 0;
    clear_sweep_errors = 0;
    cross_window_errors = 0;
    decodes_period.delete();
    decodes_this_period = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    while (!clear_done) @(negedge clk);
    repeat (3) @(negedge clk);

    refuse_forever_active = 1'b1;
    refuse_active = 1'b1;
    refuse_release_cycle = -1;
    stall_from = -1;
    stall_to = -1;

    for (int i = 0; i < BLOCKS; i++) begin
      // hold flips into block 7 across the slide that ends pair 8's window
      if (i == 12) begin
        refuse_release_cycle = cycle + 2 * width - 240;
        stall_from = cycle + 2 * width - 240;
        stall_to = cycle + 2 * width + 60;
        stall_buffer = 0;
      end
      // a long flip stall over the heavy block fills the result queues
      if (i == 10) begin
        stall_from = cycle + width + 20;
        stall_to = cycle + width + 20 + 256;
        stall_buffer = -1;
      end
      run_period(i);
      $display("[%0d] period %0d done: %0d decodes, %0d failures, %0d bits corrected, %0d flips",
               cycle, i, decodes_period[$], fails_total, corrected_total, flips_accepted);
    end

    check(blocks_released == BLOCKS - 6, $sformatf("%0d blocks released", blocks_released));
    check(blocks_unclean == 0, "every released block is free of errors");
    check(wrong_flips == 0, "every flip corrects a bit in error");
    check(late_flips == 0, "no flip reaches a buffer after its release started");
    check(dispatch_errors == 0, "dispatch only of swept pairs, nonzero syndromes, never pair 0");
    check(clear_sweep_errors == 0, "no sweep read of the incoming pair before its clear is done");
    check(cross_window_errors == 0, "crossing updates name pairs inside the window");
    // the heavy block at m256 fills the result queues
    if (width == 256) begin
      check(hold_cycles > 0, $sformatf("result queues filled and held dispatch (%0d cycles, peak credit %0d)",
                                       hold_cycles, credit_peak));
    end else begin
      $display("[%0d] result queues: %0d cycles of hold, peak credit %0d", cycle, hold_cycles, credit_peak);
    end
    check(hold_violations == 0, "no dispatch in the cycle after hold");
    check(mixed_dispatches == 0, "one cycle's dispatches all name one pair and visit");
    check(corrected_total == bits_flipped, $sformatf("corrected count equals bits flipped (%0d)", bits_flipped));
    check(own_drops_seen > 0, "own update of a departed pair dropped while its flip went ahead");
    check(release_waits > 0, "a release waited for pending flips of its buffer");

    // every complete slot of the window matches its data
    begin
      int mismatches;
      int checked;
      mismatches = 0;
      checked = 0;
      begin
        int quiet;
        quiet = 0;
        while (quiet < 100) begin
          @(negedge clk);
          quiet = (window_flips_pending == '0 && !flip_valid && !own_valid && !cross_valid) ? quiet + 1 : 0;
        end
      end
      for (int age = 0; age <= 4; age++) begin
        int pair;
        pair = current - age;
        if (pair < 1) continue;
        for (int r = 0; r < width; r++) begin
          logic [63:0] word;
          logic [31:0] slot;
          logic [29:0] expected;
          word = peek(128 * (pair % 5) + r / 2);
          slot = word[32 * (r % 2) +: 32];
          expected = column_syndrome(pair - 1, r) ^ row_syndrome(pair, r);
          checked++;
          if (slot !== {2'b11, expected}) begin
            mismatches++;
            if (mismatches < 5) $display("pair %0d row %0d: slot %h, data gives %h", pair, r, slot, expected);
          end
        end
      end
      check(mismatches == 0, $sformatf("window syndromes match the data (%0d codewords)", checked));
    end

    begin
      int best;
      best = 0;
      foreach (decodes_period[p]) if (decodes_period[p] > best) best = decodes_period[p];
      $display("[%0d] decodes dispatched per period, best %0d of %0d opportunities", cycle, best,
               DECODERS * 2 * width);
    end
  endtask

  // throughput: a window full of uncorrectable slots keeps every decoder fed
  task automatic part_throughput();
    int dispatched;
    int cycles;
    $display("[%0d] system: sweep throughput with a window of failing codewords", cycle);
    miscorrections_expected = 1'b1;
    width = 256;
    rst_n = 1'b0;
    mode = MODE_M256;
    running = 1'b0;
    current = -1;
    for (int b = 0; b < BLOCKS; b++) begin
      for (int r = 0; r < 256; r++) block_data[b][r] = '0;
    end
    // five errors in every row: every codeword fails
    for (int b = 0; b < 6; b++) begin
      for (int r = 0; r < 256; r++) begin
        for (int e = 0; e < 5; e++) block_data[b][r][(r * 7 + e * 41 + b * 13) % 256] = 1'b1;
      end
    end
    refuse_active = 1'b0;
    refuse_forever_active = 1'b0;
    stall_from = -1;
    stall_to = -1;
    mixed_dispatches = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    while (!clear_done) @(negedge clk);
    for (int i = 0; i < 5; i++) run_period(i);
    dispatched = 0;
    cycles = 0;
    // measure over one period with four pairs in the window
    fork
      run_period(5);
      begin
        repeat (20) @(negedge clk);
        while (cycles < 400) begin
          @(posedge clk);
          dispatched += decode_count;
          cycles++;
        end
      end
    join
    $display("[%0d] %0d decodes in %0d cycles (%0d decoders)", cycle, dispatched, cycles, DECODERS);
    check(dispatched >= (DECODERS * cycles * 9) / 10,
          $sformatf("decoders fed in at least 90%% of the opportunities (%0d of %0d)", dispatched, DECODERS * cycles));
    check(mixed_dispatches == 0, "one cycle's dispatches all name one pair and visit at full load");
  endtask

  initial begin
    int errors;
    $display("window side testbench");
    if (!$value$plusargs("errors=%d", errors)) errors = -1;
    trace = $test$plusargs("trace");
    if (!$test$plusargs("system_only")) part_memory();
    part_system(MODE_M256, (errors >= 0) ? errors : 24);
    part_system(MODE_M128, (errors >= 0) ? errors : 6);
    part_throughput();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "window side testbench failed");
    $finish;
  end

endmodule
