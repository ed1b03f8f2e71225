// Release of the finished block to the client link

module fec_release
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   mode,

  // period and release gate
  input  logic         period_start,
  input  logic [3:0]   cur_index,
  input  logic [2:0]   cur_buffer,
  input  logic [6:0]   window_flips_pending,
  input  logic [6:0]   flip_pending,
  output logic         release_done,
  output logic         closed,

  // two-word row reads
  output logic         read_valid,
  output logic         reading,
  output logic [2:0]   read_buffer,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic [1:0][127:0] read_data,

  // client link
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sob,

  // counter event
  output logic         block_out
);

  typedef enum logic [2:0] {
    IDLE,
    GATE,
    READ,
    FINISH,
    DONE
  } state_t;

  localparam int QUEUE_DEPTH = 8;

  state_t     state;
  logic [8:0] width;
  logic [7:0] payload_bits;
  logic [8:0] payload_total;
  logic [7:0] row;
  logic [6:0] offset;
  logic [8:0] offset_sum;
  logic [6:0] offset_next;
  logic [8:0] offset_next_sum;
  logic [1:0] words_needed;
  logic [7:0] gate_pending;
  logic [3:0] credits;
  logic       last_row;
  logic       issue;
  logic       queue_pop;
  logic       last_out;
  logic [8:0] out_count;
  logic [8:0] gate_wait;

  assign width = block_width(mode);
  assign payload_bits = 8'(width - 9'd30);
  assign payload_total = payload_words(mode);
  assign offset_sum = {2'd0, offset} + {1'b0, payload_bits};
  assign offset_next = period_start ? 7'd0 : offset_sum[6:0];
  assign offset_next_sum = {2'd0, offset_next} + {1'b0, payload_bits};
  assign last_row = row == 8'(width - 9'd1);
  assign read_valid = (state == READ) && (credits >= {2'd0, words_needed});
  assign read_address = row;
  assign reading = state == READ;
  assign issue = read_valid && read_grant;
  assign release_done = (state == IDLE) || (state == DONE);
  assign last_out = out_valid && out_ready && (out_count == payload_total - 9'd1);

  // Buffer code 7 names no buffer and counts as pending.
  assign gate_pending = {1'b1, window_flips_pending | flip_pending};

  // The block takes no flip from its first read on. The state still shows the last period in the
  // cycle of period_start.
  assign closed = (state == READ || state == FINISH || state == DONE) && !period_start;

  // Latest start of the read, counted from period_start. The read and packing pipeline adds seven
  // cycles to the payload words (rows at m128) and the period ends three cycles after the last
  // one, so these leave four cycles to spare with a ready client. Flips of the block that are not
  // written by then are dropped.
  function automatic logic [8:0] gate_limit(input logic [1:0] select);
    case (select)
      MODE_M192: gate_limit = 9'd126;
      MODE_M128: gate_limit = 9'd113;
      default: gate_limit = 9'd45;
    endcase
  endfunction

  // count the gate down from the period start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_wait <= '0;
    end else if (period_start) begin
      gate_wait <= gate_limit(mode);
    end else if (gate_wait != 9'd0) begin
      gate_wait <= gate_wait - 9'd1;
    end
  end

  // payload words that the next row completes, kept one row ahead
  always_ff @(posedge clk) begin
    if (period_start || issue) begin
      words_needed <= offset_next_sum[8:7];
    end
  end

  // release sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= '0;
      offset <= '0;
      read_buffer <= '0;
    end else if (period_start) begin
      row <= '0;
      offset <= '0;
      read_buffer <= (cur_buffer == 3'd6) ? 3'd0 : cur_buffer + 3'd1;
      state <= (cur_index >= 4'd6) ? GATE : IDLE;
    end else begin
      case (state)
        GATE: begin
          if (!gate_pending[read_buffer] || gate_wait == 9'd0) begin
            state <= READ;
          end
        end
        READ: begin
          if (issue) begin
            row <= row + 8'd1;
            offset <= offset_next;
            if (last_row) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (last_out) begin
            state <= DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_out <= 1'b0;
    end else begin
      block_out <= (state == FINISH) && last_out;
    end
  end

  // pipeline of issued rows
  logic       access_valid;
  logic       access_parity;
  logic [6:0] access_offset;
  logic [1:0] access_words;
  logic       fetch_valid;
  logic       fetch_parity;
  logic [6:0] fetch_offset;
  logic [1:0] fetch_words;
  logic       row_valid;
  logic [6:0] row_offset;
  logic [1:0] row_words;
  logic [255:0] row_bits;
  logic       coarse_valid;
  logic [3:0] coarse_offset;
  logic [1:0] coarse_words;
  logic [367:0] coarse_bits;
  logic       fine_valid;
  logic [1:0] fine_words;
  logic [383:0] fine_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      fetch_valid <= 1'b0;
      row_valid <= 1'b0;
      coarse_valid <= 1'b0;
      fine_valid <= 1'b0;
    end else begin
      access_valid <= issue;
      fetch_valid <= access_valid;
      row_valid <= fetch_valid;
      coarse_valid <= row_valid;
      fine_valid <= coarse_valid;
    end
  end

  // payload mask of one row
  logic [255:0] payload_mask;

  always_comb begin
    case (mode)
      MODE_M192: payload_mask = {94'd0, {162{1'b1}}};
      MODE_M128: payload_mask = {158'd0, {98{1'b1}}};
      default: payload_mask = {30'd0, {226{1'b1}}};
    endcase
  end

  // capture the row and drop its parity
  always_ff @(posedge clk) begin
    access_parity <= row[0];
    access_offset <= offset;
    access_words <= words_needed;
    fetch_parity <= access_parity;
    fetch_offset <= access_offset;
    fetch_words <= access_words;
    if (fetch_valid) begin
      row_offset <= fetch_offset;
      row_words <= fetch_words;
      row_bits <= (fetch_parity ? {read_data[0], read_data[1]} : {read_data[1], read_data[0]}) & payload_mask;
    end
  end

  // shift by multiples of 16, then by the rest
  always_ff @(posedge clk) begin
    if (row_valid) begin
      coarse_offset <= row_offset[3:0];
      coarse_words <= row_words;
      coarse_bits <= {112'd0, row_bits} << {row_offset[6:4], 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      fine_words <= coarse_words;
      fine_bits <= {16'd0, coarse_bits} << coarse_offset;
    end
  end

  // merge into whole words
  logic [127:0] partial;
  logic [127:0] first_word;
  logic         first_pending;
  logic [128:0] queue [QUEUE_DEPTH];
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic [3:0]   queue_count;
  logic [1:0]   queue_push;

  assign first_word = partial | fine_bits[127:0];
  assign queue_push = fine_valid ? fine_words : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial <= '0;
      first_pending <= 1'b0;
    end else if (period_start) begin
      partial <= '0;
      first_pending <= 1'b1;
    end else if (fine_valid) begin
      case (fine_words)
        2'd0: partial <= first_word;
        2'd1: partial <= fine_bits[255:128];
        default: partial <= fine_bits[383:256];
      endcase
      if (fine_words != 2'd0) begin
        first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push != 2'd0) begin
      queue[queue_write] <= {first_pending, first_word};
    end
    if (queue_push == 2'd2) begin
      queue[queue_write + 3'd1] <= {1'b0, fine_bits[255:128]};
    end
  end

  assign queue_pop = (queue_count != 4'd0) && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      credits <= 4'(QUEUE_DEPTH);
    end else begin
      queue_write <= queue_write + {1'b0, queue_push};
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {3'd0, queue_pop};
      credits <= credits - (issue ? {2'd0, words_needed} : 4'd0) + {3'd0, queue_pop};
    end
  end

  // output register; out_sob is cleared with out_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sob <= 1'b0;
    end else if (queue_pop) begin
      out_valid <= 1'b1;
      out_sob <= queue[queue_read][128];
    end else if (out_ready) begin
      out_valid <= 1'b0;
      out_sob <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      out_data <= queue[queue_read][127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
    end else if (period_start) begin
      out_count <= '0;
    end else if (out_valid && out_ready) begin
      out_count <= out_count + 9'd1;
    end
  end

endmodule
