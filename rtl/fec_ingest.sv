// Deinterleaver link, block framing and row syndromes

module fec_ingest
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   mode,

  // deinterleaver link
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sob,

  // period and window numbering
  output logic         period_start,
  output logic [3:0]   cur_seq,
  output logic [2:0]   cur_buffer,
  output logic [2:0]   cur_slot,
  output logic [3:0]   cur_index,
  output logic         running,
  output logic         aligned,
  input  logic         clear_done,

  // row syndrome deposits
  output logic         row_dep_valid,
  input  logic         row_dep_ready,
  output logic [7:0]   row_dep_row,
  output logic [29:0]  row_dep_syndrome,
  output logic         row_dep_previous,

  // other data side units
  output logic         cleared,
  output logic         previous_written,
  input  logic         strip_done,
  input  logic         release_done,

  // buffer writes for the next cycle, one per bank of the buffer
  output logic [1:0]   write_valid,
  output logic [2:0]   write_buffer,
  output logic [1:0][7:0]   write_address,
  output logic [1:0][127:0] write_data,

  // counter events
  output logic         align_error,
  output logic         block_in
);

  localparam int QUEUE_DEPTH = 16;
  // rows that can still reach the queue after in_ready falls
  localparam int QUEUE_LIMIT = QUEUE_DEPTH - 6;

  logic [9:0] block_words;
  logic [9:0] period_cycles;

  assign block_words = words_per_block(mode);
  assign period_cycles = block_period(mode);

  logic       ready;
  logic       after_reset;
  logic       traffic_enabled;
  logic [9:0] word_count;
  logic [9:0] period_count;
  logic       block_complete;
  logic       take;
  logic       last_word;
  logic       minimum_reached;
  logic       period_end;
  logic       previous_rows_pending;
  logic       queue_room;

  assign in_ready = ready;

  // Port register. The link goes straight into registers, and the counters and the framing work
  // from them a cycle later. in_data and in_sob are taken in every cycle, so in_valid and in_ready
  // drive only the valid bit, the period end and in_ready.
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_sob;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
    port_sob <= in_sob;
  end

  assign take = port_valid & (running | port_sob);
  assign last_word = word_count == block_words - 10'd1;
  assign minimum_reached = period_count == period_cycles - 10'd1;
  assign aligned = running | (port_valid & port_sob);

  // wait for the syndrome memory clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_reset <= 1'b1;
      traffic_enabled <= 1'b0;
    end else begin
      after_reset <= 1'b0;
      if (clear_done && !after_reset) begin
        traffic_enabled <= 1'b1;
      end
    end
  end

  // track the clear of the current pair; clear_done is stale in the period_start cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else if (period_start) begin
      cleared <= 1'b0;
    end else if (clear_done && !after_reset) begin
      cleared <= 1'b1;
    end
  end

  // next state of the counters
  logic       running_next;
  logic [9:0] word_count_next;
  logic [9:0] period_count_next;
  logic       block_complete_next;

  always_comb begin
    running_next = running;
    word_count_next = word_count;
    period_count_next = period_count;
    block_complete_next = block_complete;
    if (!running) begin
      if (take) begin
        running_next = 1'b1;
        word_count_next = 10'd1;
        period_count_next = 10'd1;
      end
    end else if (period_end) begin
      word_count_next = '0;
      period_count_next = '0;
      block_complete_next = 1'b0;
    end else begin
      if (!minimum_reached) begin
        period_count_next = period_count + 10'd1;
      end
      if (take) begin
        word_count_next = word_count + 10'd1;
        if (last_word) begin
          block_complete_next = 1'b1;
        end
      end
    end
  end

  // period and block counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      period_start <= 1'b0;
      word_count <= '0;
      period_count <= '0;
      block_complete <= 1'b0;
      cur_seq <= '0;
      cur_buffer <= '0;
      cur_slot <= '0;
      cur_index <= '0;
    end else begin
      running <= running_next;
      word_count <= word_count_next;
      period_count <= period_count_next;
      block_complete <= block_complete_next;
      period_start <= (!running && take) || (running && period_end);
      if (running && period_end) begin
        cur_seq <= cur_seq + 4'd1;
        cur_buffer <= (cur_buffer == 3'd6) ? 3'd0 : cur_buffer + 3'd1;
        cur_slot <= (cur_slot == 3'd4) ? 3'd0 : cur_slot + 3'd1;
        if (cur_index != 4'd15) begin
          cur_index <= cur_index + 4'd1;
        end
      end
    end
  end

  // Period end and in_ready at the port. The counters run a cycle behind the link, so their next
  // state is what the link has taken up to the cycle before. Both outcomes of a word offered now
  // are registered, and the port register's valid bit selects between them a cycle later, so
  // that in_valid meets only the port register on its way in.
  logic next_last_word;
  logic next_minimum;
  logic closing;
  logic end_idle;
  logic end_taken;
  logic ready_idle;
  logic ready_taken;

  assign next_last_word = word_count_next == block_words - 10'd1;
  assign next_minimum = period_count_next == period_cycles - 10'd1;
  assign closing = running_next
                && next_minimum
                && release_done
                && strip_done
                && !previous_rows_pending;
  assign end_idle = closing && block_complete_next;
  assign end_taken = closing && (block_complete_next || next_last_word);
  assign ready_idle = (running_next && block_complete_next && !end_idle) ? 1'b0 : queue_room;
  assign ready_taken = (running_next && (block_complete_next || next_last_word) && !end_taken) ? 1'b0 : queue_room;

  logic end_idle_q;
  logic end_taken_q;
  logic ready_idle_q;
  logic ready_taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_idle_q <= 1'b0;
      end_taken_q <= 1'b0;
    end else begin
      end_idle_q <= end_idle;
      end_taken_q <= end_taken;
    end
  end

  assign period_end = port_valid ? end_taken_q : end_idle_q;

  // in_ready from registers: low after the last word until the next period
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_idle_q <= 1'b0;
      ready_taken_q <= 1'b0;
    end else if (!traffic_enabled) begin
      ready_idle_q <= clear_done && !after_reset;
      ready_taken_q <= clear_done && !after_reset;
    end else begin
      ready_idle_q <= ready_idle;
      ready_taken_q <= ready_taken;
    end
  end

  assign ready = port_valid ? ready_taken_q : ready_idle_q;

  assign align_error = take && running && ((word_count == 10'd0) != port_sob);
  assign block_in = take && running && last_word;

  // place of the next word in its rows
  logic [1:0] position_phase;
  logic [7:0] position_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_phase <= '0;
      position_row <= '0;
    end else if (running && period_end) begin
      position_phase <= '0;
      position_row <= '0;
    end else if (take) begin
      case (mode)
        MODE_M192: begin
          if (position_phase == 2'd2) begin
            position_phase <= 2'd0;
            position_row <= position_row + 8'd2;
          end else begin
            position_phase <= position_phase + 2'd1;
          end
        end
        MODE_M128: begin
          position_row <= position_row + 8'd1;
        end
        default: begin
          position_phase <= {1'b0, ~position_phase[0]};
          if (position_phase[0]) begin
            position_row <= position_row + 8'd1;
          end
        end
      endcase
    end
  end

  // input register
  logic         word_valid;
  logic [127:0] word_data;
  logic [1:0]   word_phase;
  logic [7:0]   word_row;
  logic         word_tag;
  logic [2:0]   word_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word_data <= port_data;
      word_phase <= position_phase;
      word_row <= position_row;
      word_tag <= cur_seq[0];
      word_buffer <= cur_buffer;
    end
  end

  // pack words into row slots
  logic [63:0] held_half;
  logic        write_tag;
  logic        write_pending;

  // Register the banks that the next word writes at the take edge, to keep the phase decode out of
  // the arbiter's correction pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= '0;
      if (take) begin
        case (mode)
          MODE_M192: begin
            case (position_phase)
              2'd0: write_valid <= 2'b01;
              2'd1: write_valid <= 2'b10;
              default: write_valid <= 2'b11;
            endcase
          end
          MODE_M128: begin
            write_valid[position_row[0]] <= 1'b1;
          end
          default: begin
            write_valid[position_row[0] ^ position_phase[0]] <= 1'b1;
          end
        endcase
      end
    end
  end

  always_comb begin
    write_buffer = word_buffer;
    write_address[0] = word_row;
    write_address[1] = word_row;
    write_data[0] = word_data;
    write_data[1] = word_data;
    if (mode == MODE_M192) begin
      case (word_phase)
        2'd1: begin
          write_data[1] = {64'd0, word_data[63:0]};
        end
        2'd2: begin
          write_address[0] = word_row + 8'd1;
          write_address[1] = word_row + 8'd1;
          write_data[0] = {64'd0, word_data[127:64]};
          write_data[1] = {word_data[63:0], held_half};
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && mode == MODE_M192 && word_phase == 2'd1) begin
      held_half <= word_data[127:64];
    end
  end

  // writes of the previous block still on their way to the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= word_tag;
  end

  assign previous_written = !(word_valid && word_tag != cur_seq[0])
                         && !(write_pending && write_tag != cur_seq[0]);

  // row syndromes
  logic        syndrome_valid;
  logic [7:0]  syndrome_row;
  logic [29:0] syndrome_value;
  logic        syndrome_tag;

  fec_row_syndrome u_row_syndrome (
    .clk            (clk),
    .rst_n          (rst_n),
    .mode           (mode),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_phase     (word_phase),
    .word_row       (word_row),
    .word_tag       (word_tag),
    .syndrome_valid (syndrome_valid),
    .syndrome_row   (syndrome_row),
    .syndrome_value (syndrome_value),
    .syndrome_tag   (syndrome_tag)
  );

  // deposit queue
  logic [38:0] queue [QUEUE_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic [38:0] queue_head;
  logic        head_allowed;
  logic        queue_pop;
  logic        deposit_valid_q;
  logic        deposit_tag;

  assign queue_head = queue[queue_read];
  assign head_allowed = (queue_head[38] != cur_seq[0]) || cleared;
  assign queue_pop = (queue_count != 5'd0) && head_allowed && (!deposit_valid_q || row_dep_ready);
  assign queue_room = queue_count < 5'(QUEUE_LIMIT);

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      queue[queue_write] <= {syndrome_tag, syndrome_row, syndrome_value};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (syndrome_valid) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + {4'd0, syndrome_valid} - {4'd0, queue_pop};
    end
  end

  queue_bounded : assert property (@(posedge clk) disable iff (!rst_n)
    !(syndrome_valid && !queue_pop && queue_count == 5'(QUEUE_DEPTH)));

  // deposit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deposit_valid_q <= 1'b0;
    end else if (queue_pop) begin
      deposit_valid_q <= 1'b1;
    end else if (row_dep_ready) begin
      deposit_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      deposit_tag <= queue_head[38];
      row_dep_row <= queue_head[37:30];
      row_dep_syndrome <= queue_head[29:0];
    end
  end

  assign row_dep_valid = deposit_valid_q;
  assign row_dep_previous = deposit_tag != cur_seq[0];
  assign previous_rows_pending = (deposit_valid_q && deposit_tag != cur_seq[0])
                              || (queue_count != 5'd0 && queue_head[38] != cur_seq[0]);

endmodule
