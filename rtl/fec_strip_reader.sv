// Column strip reader of the previous block

module fec_strip_reader
  import fec_pkg::*;
  import fec_data_field_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   mode,
  input  logic         scan_en,

  // period
  input  logic         period_start,
  input  logic [3:0]   cur_index,
  input  logic [3:0]   cur_seq,
  input  logic         cleared,
  input  logic         previous_written,
  output logic         strip_done,

  // two-row reads of the previous block
  output logic         read_valid,
  output logic [2:0]   read_buffer,
  output logic [1:0][7:0]   read_address,
  input  logic         read_grant,
  input  logic [1:0][127:0] read_data,
  input  logic [1:0][127:0] read_flips,
  input  logic         flips_waiting,

  // read position for the correction unit
  output logic         strip_busy,
  output logic         strip_index,
  output logic [8:0]   strip_row,

  // column syndrome deposits
  output logic         col_dep_valid,
  output logic         col_dep_previous,
  input  logic         col_dep_ready,
  output logic [7:0]   col_dep_column,
  output logic [119:0] col_dep_syndrome
);

  typedef enum logic [2:0] {
    FLUSH,
    IDLE,
    WAIT,
    READ,
    DRAIN,
    DEPOSIT,
    DONE
  } state_t;

  localparam logic [299:0] FINAL_256 = syndrome_matrix(256);
  localparam logic [299:0] FINAL_192 = syndrome_matrix(192);
  localparam logic [299:0] FINAL_128 = syndrome_matrix(128);
  localparam logic [299:0] STEP = syndrome_matrix(2);

  state_t     state;
  logic       strip_tag;
  logic       pending;
  logic       deposit_tag;
  logic       strip_finished;
  logic [7:0] pair;
  logic [6:0] deposit_count;
  logic [1:0] streak;
  logic       yield;
  logic       access_valid;
  logic       access_strip;
  logic       fetch_valid;
  logic       fetch_strip;
  logic       rows_valid;
  logic       deposit_valid_q;
  logic       shift;
  logic       last_pair;
  logic       last_deposit;
  logic       two_strips;
  logic [7:0] pairs;

  assign pairs = 8'(block_width(mode) >> 1);
  assign two_strips = mode != MODE_M128;
  assign last_pair = pair == pairs - 8'd1;
  assign last_deposit = (strip_index && mode == MODE_M192) ? deposit_count == 7'd15 : deposit_count == 7'd31;
  assign shift = (state == FLUSH) || (state == DEPOSIT && (!deposit_valid_q || col_dep_ready));

  // Leave a cycle of the buffer's banks to correction while a flip for them waits, at most one in
  // four, so that neither the strip read nor correction can starve the other. Without it the
  // flips of the strip buffer would hold the write-back slots for a whole strip. The yield is
  // registered, a cycle after the flip is seen.
  logic [1:0] streak_next;

  assign streak_next = yield ? 2'd0 : (streak == 2'd3) ? 2'd3 : streak + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streak <= '0;
      yield <= 1'b0;
    end else begin
      streak <= streak_next;
      yield <= flips_waiting && streak_next == 2'd3;
    end
  end

  assign read_valid = (state == READ) && !yield;
  assign read_address[0] = strip_index ? {pair[6:0], 1'b1} : {pair[6:0], 1'b0};
  assign read_address[1] = strip_index ? {pair[6:0], 1'b0} : {pair[6:0], 1'b1};
  assign strip_row = {pair, 1'b0};
  assign strip_busy = (state == WAIT) || (state == READ)
                   || ((state == DRAIN || state == DEPOSIT) && !strip_index && two_strips);
  // The strip of B[i-1] may run on into T(i+1), where its pair is the previous one. A period ends
  // only when no strip of a pair older than the current one is left, so at most the strip of B[i]
  // waits behind it.
  assign strip_finished = (state == IDLE) || (state == DONE && !deposit_valid_q);
  assign strip_done = strip_finished || strip_tag == cur_seq[0];
  assign col_dep_previous = deposit_tag != cur_seq[0];

  one_strip_queued : assert property (@(posedge clk) disable iff (!rst_n)
    !(period_start && cur_index != 4'd0 && pending));

  // strip sequence, one block after the other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH;
      pair <= '0;
      deposit_count <= '0;
      strip_index <= 1'b0;
      read_buffer <= 3'd6;
      strip_tag <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (strip_finished && pending) begin
        pending <= 1'b0;
      end
      if (period_start && cur_index != 4'd0) begin
        pending <= 1'b1;
      end
      case (state)
        FLUSH: begin
          deposit_count <= deposit_count + 7'd1;
          if (deposit_count == 7'd31) begin
            deposit_count <= '0;
            state <= IDLE;
          end
        end
        IDLE, DONE: begin
          if (strip_finished && pending) begin
            pair <= '0;
            deposit_count <= '0;
            strip_index <= 1'b0;
            read_buffer <= (read_buffer == 3'd6) ? 3'd0 : read_buffer + 3'd1;
            strip_tag <= !strip_tag;
            state <= WAIT;
          end
        end
        // a strip of the previous pair found its slot cleared in the period before
        WAIT: begin
          if (strip_tag != cur_seq[0] || (cleared && previous_written)) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_valid && read_grant) begin
            pair <= pair + 8'd1;
            if (last_pair) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (!access_valid && !fetch_valid && !rows_valid) begin
            state <= DEPOSIT;
          end
        end
        DEPOSIT: begin
          if (shift) begin
            deposit_count <= deposit_count + 7'd1;
            if (last_deposit) begin
              deposit_count <= '0;
              if (!strip_index && two_strips) begin
                strip_index <= 1'b1;
                pair <= '0;
                state <= READ;
              end else begin
                state <= DONE;
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Capture the two rows and the flips that their words still wait for. The flips join the rows
  // in the Horner step, off the macro read path.
  logic [127:0] row_even;
  logic [127:0] row_odd;
  logic [127:0] flips_even;
  logic [127:0] flips_odd;
  logic [127:0] bits_even;
  logic [127:0] bits_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      fetch_valid <= 1'b0;
      rows_valid <= 1'b0;
    end else begin
      access_valid <= read_valid && read_grant;
      fetch_valid <= access_valid;
      rows_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_strip <= strip_index;
    fetch_strip <= access_strip;
    if (fetch_valid) begin
      row_even <= fetch_strip ? read_data[1] : read_data[0];
      row_odd <= fetch_strip ? read_data[0] : read_data[1];
      flips_even <= fetch_strip ? read_flips[1] : read_flips[0];
      flips_odd <= fetch_strip ? read_flips[0] : read_flips[1];
    end
  end

  assign bits_even = row_even ^ flips_even;
  assign bits_odd = row_odd ^ flips_odd;

  // accumulator clock runs only on updates and shifts
  logic gated_clk;

  fec_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (rows_valid | shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Horner step per column: H = H * alpha^(2s) + even * alpha^s + odd
  logic [127:0][29:0] accumulator;
  logic [127:0][29:0] updated;

  always_comb begin
    for (int column = 0; column < 128; column++) begin
      updated[column] = apply_syndrome_matrix(STEP, accumulator[column]);
      updated[column][1] = updated[column][1] ^ bits_even[column];
      updated[column][13] = updated[column][13] ^ bits_even[column];
      updated[column][25] = updated[column][25] ^ bits_even[column];
      updated[column][0] = updated[column][0] ^ bits_odd[column];
      updated[column][10] = updated[column][10] ^ bits_odd[column];
      updated[column][20] = updated[column][20] ^ bits_odd[column];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (shift) begin
      accumulator <= {120'd0, accumulator[127:4]};
    end else begin
      accumulator <= updated;
    end
  end

  // scale to degree 2m-1-k and deposit four columns
  function automatic logic [29:0] finished(input logic [29:0] value, input logic [1:0] select);
    case (select)
      MODE_M192: finished = apply_syndrome_matrix(FINAL_192, value);
      MODE_M128: finished = apply_syndrome_matrix(FINAL_128, value);
      default: finished = apply_syndrome_matrix(FINAL_256, value);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deposit_valid_q <= 1'b0;
    end else if (state == DEPOSIT && shift) begin
      deposit_valid_q <= 1'b1;
    end else if (col_dep_ready) begin
      deposit_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DEPOSIT && shift) begin
      deposit_tag <= strip_tag;
      col_dep_column <= {strip_index, deposit_count[4:0], 2'b00};
      for (int column = 0; column < 4; column++) begin
        col_dep_syndrome[30 * column +: 30] <= finished(accumulator[column], mode);
      end
    end
  end

  assign col_dep_valid = deposit_valid_q;

endmodule
