// Correction unit

module fec_correction
  import fec_pkg::*;
#(
  parameter int DECODERS = 4,
  parameter int QUEUE_DEPTH = 12,
  localparam int TAG_W = 1 + 3 + 3 + SEQ_W + ROW_W
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [1:0]                              mode,

  // window numbering
  input  logic [SEQ_W-1:0]                        cur_seq,

  // dispatch, for credits and the release gate
  input  logic [DECODERS-1:0]                     dispatch_valid,
  input  logic [DECODERS-1:0][TAG_W-1:0]          dispatch_tag,
  output logic                                    hold,
  output logic [1:0]                              results_busy,

  // decoder results
  input  logic [DECODERS-1:0]                     result_valid,
  input  logic [DECODERS-1:0][TAG_W-1:0]          result_tag,
  input  logic [DECODERS-1:0][SYNDROME_W-1:0]     result_syndrome,
  input  logic [DECODERS-1:0]                     result_fail,
  input  logic [DECODERS-1:0][1:0]                result_count,
  input  logic [DECODERS-1:0][2:0][POSITION_W-1:0] result_position,

  // flips to the data side
  output logic                                    flip_valid,
  input  logic                                    flip_ready,
  output logic [2:0]                              flip_buffer,
  output logic [SEQ_W-1:0]                        flip_block_seq,
  output logic [ROW_W-1:0]                        flip_row,
  output logic                                    flip_word,
  output logic [DATA_W-1:0]                       flip_mask,
  input  logic                                    flip_strip_read,
  output logic [BUFFERS-1:0]                      window_flips_pending,

  // own syndrome update
  output logic                                    own_valid,
  input  logic                                    own_ready,
  output logic                                    own_visit,
  output logic [2:0]                              own_slot,
  output logic [SEQ_W-1:0]                        own_seq,
  output logic [ROW_W-1:0]                        own_row,
  output logic [SYNDROME_W-1:0]                   own_syndrome,

  // crossing syndrome updates, one stream for the even lanes and one for the odd
  output logic [1:0]                              cross_valid,
  input  logic [1:0]                              cross_ready,
  output logic [1:0]                              cross_visit,
  output logic [1:0][2:0]                         cross_slot,
  output logic [1:0][SEQ_W-1:0]                   cross_seq,
  output logic [1:0][ROW_W-1:0]                   cross_row,
  output logic [1:0][SYNDROME_W-1:0]              cross_syndrome,

  // counter events
  output logic [2:0]                              fail_count,
  output logic [3:0]                              corrected_count
);

  localparam int ENTRY_W = TAG_W + SYNDROME_W + 2 + 3 * POSITION_W;
  localparam int CROSS_DEPTH = 4;
  localparam int CROSS_W = 1 + 3 + SEQ_W + ROW_W + SYNDROME_W;
  localparam int BUFFER_LSB = SEQ_W + ROW_W;
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 2);

  function automatic logic [SEQ_W-1:0] age_of(input logic [SEQ_W-1:0] seq, input logic [SEQ_W-1:0] current_seq);
    age_of = current_seq - seq;
  endfunction

  function automatic logic [2:0] previous_buffer(input logic [2:0] buffer);
    previous_buffer = (buffer == 3'd0) ? 3'd6 : buffer - 1'b1;
  endfunction

  function automatic logic [2:0] previous_slot(input logic [2:0] slot);
    previous_slot = (slot == 3'd0) ? 3'd4 : slot - 1'b1;
  endfunction

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    next_slot = (slot == 3'd4) ? 3'd0 : slot + 1'b1;
  endfunction

  // multiply {S5, S3, S1} parts by alpha^(5m), alpha^(3m), alpha^m
  function automatic logic [GF_W-1:0] scale(input logic [GF_W-1:0] x, input logic [GF_W-1:0] constant);
    logic [GF_W-1:0] value;
    logic [GF_W-1:0] image;
    value = '0;
    image = constant;
    for (int i = 0; i < GF_W; i++) begin
      value = value ^ ({GF_W{x[i]}} & image);
      image = {image[GF_W-2:0], 1'b0} ^ ({GF_W{image[GF_W-1]}} & FIELD_POLY[GF_W-1:0]);
    end
    return value;
  endfunction

  // alpha^(s*m) for m = 256, 192, 128 and s = 1, 3, 5
  localparam logic [GF_W-1:0] SHIFT_256_1 = 10'h10e;
  localparam logic [GF_W-1:0] SHIFT_256_3 = 10'h043;
  localparam logic [GF_W-1:0] SHIFT_256_5 = 10'h21c;
  localparam logic [GF_W-1:0] SHIFT_192_1 = 10'h12e;
  localparam logic [GF_W-1:0] SHIFT_192_3 = 10'h21f;
  localparam logic [GF_W-1:0] SHIFT_192_5 = 10'h070;
  localparam logic [GF_W-1:0] SHIFT_128_1 = 10'h227;
  localparam logic [GF_W-1:0] SHIFT_128_3 = 10'h21d;
  localparam logic [GF_W-1:0] SHIFT_128_5 = 10'h12f;

  logic [8:0] width;
  assign width = block_width(mode);

  // credits: dispatched and not yet failed or taken from its queue
  logic [DECODERS-1:0][CREDIT_W-1:0]  credit;
  logic [DECODERS-1:0]                queue_push;
  logic [DECODERS-1:0]                queue_pop;
  logic [DECODERS-1:0]                queue_valid;
  logic [DECODERS-1:0][ENTRY_W-1:0]   queue_data;

  always_comb begin
    hold = 1'b0;
    for (int d = 0; d < DECODERS; d++) begin
      if (credit[d] + CREDIT_W'(dispatch_valid[d]) >= CREDIT_W'(QUEUE_DEPTH)) begin
        hold = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      for (int d = 0; d < DECODERS; d++) begin
        credit[d] <= credit[d] + CREDIT_W'(dispatch_valid[d]) - CREDIT_W'(result_valid[d] && result_fail[d])
                   - CREDIT_W'(queue_pop[d]);
      end
    end
  end

  // queue accepted results, count failures
  for (genvar d = 0; d < DECODERS; d++) begin : g_queue
    assign queue_push[d] = result_valid[d] && !result_fail[d];

    fec_correction_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (ENTRY_W)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (queue_push[d]),
      .push_data ({result_tag[d], result_syndrome[d], result_count[d], result_position[d]}),
      .pop       (queue_pop[d]),
      .out_valid (queue_valid[d]),
      .out_data  (queue_data[d])
    );
  end

  always_comb begin
    fail_count = '0;
    for (int d = 0; d < DECODERS; d++) begin
      fail_count = fail_count + 3'(result_valid[d] && result_fail[d]);
    end
  end

  // stage handshakes
  logic a_valid;
  logic b_valid;
  logic engine_valid;
  logic a_accept;
  logic a_move;
  logic b_accept;
  logic b_move;
  logic engine_accept;
  logic engine_finish;
  logic own_free;
  logic own_valid_reg;
  logic own_open;

  // round-robin pick of one queue: the first valid one at or after the turn
  logic [DECODERS-1:0] turn;
  logic [DECODERS-1:0] pick;
  logic                pick_valid;
  logic [ENTRY_W-1:0]  pick_data;

  always_comb begin
    logic [DECODERS-1:0] later;
    later = queue_valid & ~(turn - 1'b1);
    pick = '0;
    for (int q = DECODERS - 1; q >= 0; q--) begin
      if (later != '0 ? later[q] : queue_valid[q]) begin
        pick = '0;
        pick[q] = 1'b1;
      end
    end
  end

  assign pick_valid = (queue_valid != '0);

  always_comb begin
    pick_data = '0;
    for (int q = 0; q < DECODERS; q++) begin
      if (pick[q]) begin
        pick_data = pick_data | queue_data[q];
      end
    end
  end

  assign queue_pop = (pick_valid && a_accept) ? pick : '0;

  // the turn is one-hot, one place after the last pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= DECODERS'(1);
    end else if (pick_valid && a_accept) begin
      turn <= {pick[DECODERS-2:0], pick[DECODERS-1]};
    end
  end

  // stage A: the result and the crossing degree m - 1 - r
  logic                             a_visit;
  logic [2:0]                       a_slot;
  logic [2:0]                       a_buffer;
  logic [SEQ_W-1:0]                 a_seq;
  logic [ROW_W-1:0]                 a_row;
  logic [SYNDROME_W-1:0]            a_syndrome;
  logic [1:0]                       a_count;
  logic [2:0][POSITION_W-1:0]       a_position;
  logic [7:0]                       a_degree;

  assign a_accept = !a_valid || a_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (a_accept) begin
      a_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_accept) begin
      {a_visit, a_slot, a_buffer, a_seq, a_row, a_syndrome, a_count, a_position} <= pick_data;
      a_degree <= 8'(width - 9'd1 - 9'(pick_data[ENTRY_W-TAG_W+ROW_W-1 -: ROW_W]));
    end
  end

  // stage B: bit places, flip records and the power table
  logic                             b_visit;
  logic [2:0]                       b_slot;
  logic [2:0]                       b_buffer;
  logic [SEQ_W-1:0]                 b_seq;
  logic [ROW_W-1:0]                 b_row;
  logic [SYNDROME_W-1:0]            b_syndrome;
  logic [1:0]                       b_count;
  logic [2:0]                       b_column_part;
  logic [2:0][ROW_W-1:0]            b_cross_row;
  logic [2:0]                       b_word;
  logic [2:0][6:0]                  b_bit;
  logic [SYNDROME_W-1:0]            power_column;

  assign a_move = a_valid && b_accept;
  assign b_accept = !b_valid || b_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (b_accept) begin
      b_valid <= a_valid;
    end
  end

  // place each bit: a column bit is B[i-1] row j column r, a row bit B[i] row r column j - m
  logic [2:0]            a_present;
  logic [2:0]            a_column_part;
  logic [2:0][ROW_W-1:0] a_cross_row;
  logic [2:0]            a_word;
  logic [2:0][6:0]       a_bit;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [8:0] column;
      a_present[k] = (2'(k) < a_count);
      a_column_part[k] = (a_position[k] < width);
      column = a_position[k] - width;
      a_cross_row[k] = a_column_part[k] ? a_position[k][7:0] : column[7:0];
      a_word[k] = a_column_part[k] ? a_row[7] : column[7];
      a_bit[k] = a_column_part[k] ? a_row[6:0] : column[6:0];
    end
  end

  // a column bit is a word of its own; row bits of one word merge
  logic [2:0]      record_next;
  logic [2:0][2:0] items_next;
  logic [2:0]      b_record;
  logic [2:0][2:0] b_items;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      record_next[k] = a_present[k];
      items_next[k] = '0;
      items_next[k][k] = a_present[k];
      if (!a_column_part[k]) begin
        for (int e = 0; e < 3; e++) begin
          if (e != k && a_present[e] && !a_column_part[e] && a_word[e] == a_word[k]) begin
            items_next[k][e] = 1'b1;
            if (e < k) begin
              record_next[k] = 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_accept) begin
      b_visit <= a_visit;
      b_slot <= a_slot;
      b_buffer <= a_buffer;
      b_seq <= a_seq;
      b_row <= a_row;
      b_syndrome <= a_syndrome;
      b_count <= a_count;
      b_column_part <= a_column_part;
      b_cross_row <= a_cross_row;
      b_word <= a_word;
      b_bit <= a_bit;
      b_record <= record_next;
      b_items <= items_next;
    end
  end

  fec_correction_power u_power (
    .clk    (clk),
    .degree (a_degree),
    .power  (power_column)
  );

  // The table registers on every cycle, so hold its output while stage B waits.
  logic [SYNDROME_W-1:0] b_power_column;
  logic                  b_fresh;

  always_ff @(posedge clk) begin
    b_fresh <= a_move;
  end

  // stage E: walk the flip records of one result
  logic                             engine_visit;
  logic [2:0]                       engine_slot;
  logic [2:0]                       engine_buffer;
  logic [SEQ_W-1:0]                 engine_seq;
  logic [ROW_W-1:0]                 engine_row;
  logic [2:0]                       engine_column_part;
  logic [2:0][ROW_W-1:0]            engine_cross_row;
  logic [2:0]                       engine_word;
  logic [2:0][6:0]                  engine_bit;
  logic [2:0]                       engine_remaining;
  logic [2:0][2:0]                  engine_items;
  logic [SYNDROME_W-1:0]            engine_power_column;
  logic [SYNDROME_W-1:0]            engine_power_row;
  logic [SYNDROME_W-1:0]            stage_power;
  logic [SYNDROME_W-1:0]            scaled_power;

  assign stage_power = b_fresh ? power_column : b_power_column;

  always_ff @(posedge clk) begin
    b_power_column <= stage_power;
  end

  always_comb begin
    case (mode)
      MODE_M192: scaled_power = {scale(stage_power[29:20], SHIFT_192_5),
                                 scale(stage_power[19:10], SHIFT_192_3),
                                 scale(stage_power[9:0], SHIFT_192_1)};
      MODE_M128: scaled_power = {scale(stage_power[29:20], SHIFT_128_5),
                                 scale(stage_power[19:10], SHIFT_128_3),
                                 scale(stage_power[9:0], SHIFT_128_1)};
      default:   scaled_power = {scale(stage_power[29:20], SHIFT_256_5),
                                 scale(stage_power[19:10], SHIFT_256_3),
                                 scale(stage_power[9:0], SHIFT_256_1)};
    endcase
  end

  // flip register and crossing FIFOs
  logic                  flip_loaded;
  logic                  flip_column_part;
  logic [2:0]            flip_items;
  logic [2:0][ROW_W-1:0] flip_cross_row;
  logic                  flip_visit;
  logic [2:0]            flip_slot;
  logic [2:0]            flip_result_buffer;
  logic [SEQ_W-1:0]      flip_seq;
  logic [SYNDROME_W-1:0] flip_power;
  logic                  flip_last;
  logic                  flip_accept;
  logic                  flip_load;
  logic [2:0]            next_record;
  logic [2:0]            cross_push;
  logic [SEQ_W-1:0]      cross_target;
  logic [2:0]            cross_target_slot;
  logic [2:0]            load_items;
  logic [1:0][1:0]       load_cross_need;
  logic [1:0][1:0]       flip_cross_need;
  logic [1:0]            cross_space;
  logic [1:0][2:0]       cross_count_next;

  logic [1:0][2:0]       cross_count;
  logic [1:0]            cross_out_valid;
  logic [1:0][1:0]       cross_busy;

  // A departed own update is dropped one cycle later, off the handshake path.
  assign own_free = !own_valid_reg || own_ready;

  assign b_move = b_valid && engine_accept && own_free;
  assign engine_accept = !engine_valid || engine_finish;

  // first remaining record
  always_comb begin
    next_record = '0;
    if (engine_remaining[0]) begin
      next_record[0] = 1'b1;
    end else if (engine_remaining[1]) begin
      next_record[1] = 1'b1;
    end else if (engine_remaining[2]) begin
      next_record[2] = 1'b1;
    end
  end

  assign flip_load = engine_valid && (!flip_loaded || flip_accept);
  assign engine_finish = flip_load && ((engine_remaining & ~next_record) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
    end else if (engine_accept) begin
      engine_valid <= b_valid && own_free;
    end
  end

  always_ff @(posedge clk) begin
    if (b_move) begin
      engine_visit <= b_visit;
      engine_slot <= b_slot;
      engine_buffer <= b_buffer;
      engine_seq <= b_seq;
      engine_row <= b_row;
      engine_column_part <= b_column_part;
      engine_cross_row <= b_cross_row;
      engine_word <= b_word;
      engine_bit <= b_bit;
      engine_items <= b_items;
      engine_power_column <= stage_power;
      engine_power_row <= scaled_power;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_remaining <= '0;
    end else if (b_move) begin
      engine_remaining <= b_record;
    end else if (flip_load) begin
      engine_remaining <= engine_remaining & ~next_record;
    end
  end

  assign corrected_count = b_move ? 4'(b_count) : 4'd0;

  // load one flip word; row bits of the word travel with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_loaded <= 1'b0;
    end else if (flip_load) begin
      flip_loaded <= 1'b1;
    end else if (flip_accept) begin
      flip_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flip_load) begin
      logic [2:0]        items;
      logic              column_part;
      logic [DATA_W-1:0] mask;
      items = '0;
      column_part = 1'b0;
      mask = '0;
      for (int k = 0; k < 3; k++) begin
        if (next_record[k]) begin
          items = engine_items[k];
          column_part = engine_column_part[k];
          flip_row <= engine_column_part[k] ? engine_cross_row[k] : engine_row;
          flip_word <= engine_word[k];
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (items[k]) begin
          mask[engine_bit[k]] = 1'b1;
        end
      end
      flip_mask <= mask;
      flip_items <= items;
      flip_column_part <= column_part;
      flip_buffer <= column_part ? previous_buffer(engine_buffer) : engine_buffer;
      flip_block_seq <= column_part ? engine_seq - 1'b1 : engine_seq;
      flip_result_buffer <= engine_buffer;
      flip_slot <= engine_slot;
      flip_cross_row <= engine_cross_row;
      flip_visit <= engine_visit;
      flip_seq <= engine_seq;
      flip_power <= column_part ? engine_power_column : engine_power_row;
      flip_last <= engine_finish;
    end
  end

  // crossing updates of the flip word being loaded, by lane parity
  always_comb begin
    load_items = '0;
    for (int k = 0; k < 3; k++) begin
      if (next_record[k]) begin
        load_items = load_items | engine_items[k];
      end
    end
    for (int half = 0; half < 2; half++) begin
      load_cross_need[half] = '0;
      for (int k = 0; k < 3; k++) begin
        load_cross_need[half] = load_cross_need[half] + 2'(load_items[k] && engine_cross_row[k][1] == 1'(half));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_cross_need <= '0;
    end else if (flip_load) begin
      flip_cross_need <= load_cross_need;
    end
  end

  // A flip waits until both crossing FIFOs have room for its updates. The room is decided a cycle
  // ahead from the next FIFO counts, so flip_valid leaves a register for the data side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_space <= '1;
    end else begin
      for (int half = 0; half < 2; half++) begin
        cross_space[half] <= (cross_count_next[half] + 3'(flip_load ? load_cross_need[half] : flip_cross_need[half])
                              <= 3'(CROSS_DEPTH));
      end
    end
  end

  assign flip_valid = flip_loaded && (&cross_space);
  assign flip_accept = flip_valid && flip_ready;

  // A column bit updates pair i-1 while it is in the window; a row bit
  // updates pair i+1 only if the strip reader has already counted the old bit.
  assign cross_target = flip_column_part ? flip_seq - 1'b1 : flip_seq + 1'b1;
  assign cross_target_slot = flip_column_part ? previous_slot(flip_slot) : next_slot(flip_slot);

  always_comb begin
    logic allowed;
    if (flip_column_part) begin
      allowed = (age_of(cross_target, cur_seq) <= SEQ_W'(PAIRS - 1));
    end else begin
      allowed = flip_strip_read && (age_of(flip_seq, cur_seq) != '0)
             && (age_of(cross_target, cur_seq) <= SEQ_W'(PAIRS - 1));
    end
    cross_push = (flip_accept && allowed) ? flip_items : 3'b000;
  end

  // Word w of the syndrome memory lives in lane w mod 10, so bit 1 of the crossing row picks the
  // lane parity. Each parity has its own FIFO and update port, so an update that waits for its
  // lane holds back only the updates of the same parity.
  for (genvar half = 0; half < 2; half++) begin : g_cross
    logic [CROSS_W-1:0] entry [CROSS_DEPTH];
    logic [1:0]         write_pointer;
    logic [1:0]         read_pointer;
    logic [2:0]         pushes;
    logic               head_valid;
    logic               pop;
    logic               out_free;
    logic               open;

    always_comb begin
      pushes = '0;
      for (int k = 0; k < 3; k++) begin
        pushes = pushes + 3'(cross_push[k] && flip_cross_row[k][1] == 1'(half));
      end
    end

    // write the updates of this parity in item order
    always_ff @(posedge clk) begin
      logic [1:0] slot;
      slot = write_pointer;
      for (int k = 0; k < 3; k++) begin
        if (cross_push[k] && flip_cross_row[k][1] == 1'(half)) begin
          entry[slot] <= {flip_visit, cross_target_slot, cross_target, flip_cross_row[k], flip_power};
          slot = slot + 1'b1;
        end
      end
    end

    // output register; a departed update is dropped there
    assign head_valid = (cross_count[half] != '0);
    assign open = (age_of(cross_seq[half], cur_seq) <= SEQ_W'(PAIRS - 1));
    assign cross_valid[half] = cross_out_valid[half] && open;
    assign out_free = !cross_out_valid[half] || cross_ready[half] || !open;
    assign pop = head_valid && out_free;
    assign cross_count_next[half] = cross_count[half] + pushes - 3'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cross_out_valid[half] <= 1'b0;
      end else if (out_free) begin
        cross_out_valid[half] <= head_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        {cross_visit[half], cross_slot[half], cross_seq[half], cross_row[half], cross_syndrome[half]}
          <= entry[read_pointer];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        cross_count[half] <= '0;
      end else begin
        write_pointer <= write_pointer + 2'(pushes);
        read_pointer <= read_pointer + 2'(pop);
        cross_count[half] <= cross_count_next[half];
      end
    end

    // visits of the updates held
    always_comb begin
      cross_busy[half] = '0;
      if (cross_out_valid[half]) cross_busy[half][cross_visit[half]] = 1'b1;
      for (int e = 0; e < CROSS_DEPTH; e++) begin
        if (3'(2'(e) - read_pointer) < cross_count[half]) begin
          cross_busy[half][entry[e][CROSS_W-1]] = 1'b1;
        end
      end
    end

    // the flip's room check keeps the FIFO from overflowing
    cross_fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      cross_count[half] <= 3'(CROSS_DEPTH));

    // the registered room equals the room of the present counts
    cross_space_current : assert property (@(posedge clk) disable iff (!rst_n)
      cross_space[half] == (cross_count[half] + 3'(flip_cross_need[half]) <= 3'(CROSS_DEPTH)));

    // every update leaves on the port of its lane parity
    cross_lane_parity : assert property (@(posedge clk) disable iff (!rst_n)
      cross_out_valid[half] |-> (cross_row[half][1] == 1'(half)));

    // crossing updates never name a pair outside the window
    cross_in_window : assert property (@(posedge clk) disable iff (!rst_n)
      cross_valid[half] |-> (age_of(cross_seq[half], cur_seq) <= SEQ_W'(PAIRS - 1)));
  end

  // own syndrome of the decoded codeword
  assign own_open = (age_of(own_seq, cur_seq) <= SEQ_W'(PAIRS - 1));
  assign own_valid = own_valid_reg && own_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid_reg <= 1'b0;
    end else if (b_move) begin
      own_valid_reg <= 1'b1;
    end else if (own_free || !own_open) begin
      own_valid_reg <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_move) begin
      own_visit <= b_visit;
      own_slot <= b_slot;
      own_seq <= b_seq;
      own_row <= b_row;
      own_syndrome <= b_syndrome;
    end
  end

  // release gate: results that may still flip a buffer
  logic [BUFFERS-1:0][7:0] pending;

  // One cycle's dispatches come from one group, and its results leave the
  // decoders together, so one pair's two buffers take each count.
  logic [2:0] dispatched;
  logic [2:0] failed;
  logic [2:0] dispatch_buffer;
  logic [2:0] failed_buffer;
  logic [2:0] finished_buffer;

  always_comb begin
    dispatched = '0;
    failed = '0;
    for (int d = 0; d < DECODERS; d++) begin
      dispatched = dispatched + 3'(dispatch_valid[d]);
      failed = failed + 3'(result_valid[d] && result_fail[d]);
    end
  end

  assign dispatch_buffer = dispatch_tag[0][BUFFER_LSB +: 3];
  assign failed_buffer = result_tag[0][BUFFER_LSB +: 3];
  assign finished_buffer = flip_result_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        logic [7:0] added;
        logic [7:0] removed;
        added = (dispatch_buffer == 3'(b) || previous_buffer(dispatch_buffer) == 3'(b)) ? 8'(dispatched) : 8'd0;
        removed = (failed_buffer == 3'(b) || previous_buffer(failed_buffer) == 3'(b)) ? 8'(failed) : 8'd0;
        if (flip_accept && flip_last && (finished_buffer == 3'(b) || previous_buffer(finished_buffer) == 3'(b))) begin
          removed = removed + 1'b1;
        end
        pending[b] <= pending[b] + added - removed;
      end
    end
  end

  // the counts above rely on one pair per cycle
  logic same_pair;

  always_comb begin
    same_pair = dispatch_valid[0] || (dispatch_valid == '0);
    for (int d = 1; d < DECODERS; d++) begin
      if (dispatch_valid[d] && dispatch_tag[d][TAG_W-1:ROW_W] != dispatch_tag[0][TAG_W-1:ROW_W]) begin
        same_pair = 1'b0;
      end
    end
  end

  one_pair_per_cycle : assert property (@(posedge clk) disable iff (!rst_n) same_pair);

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      window_flips_pending[b] = (pending[b] != '0);
    end
  end

  // results of each visit from dispatch to the syndrome update ports
  logic [1:0][7:0] visit_tokens;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_tokens <= '0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        logic [7:0] value;
        value = visit_tokens[v];
        for (int d = 0; d < DECODERS; d++) begin
          if (dispatch_valid[d] && dispatch_tag[d][TAG_W-1] == 1'(v)) begin
            value = value + 1'b1;
          end
          if (result_valid[d] && result_fail[d] && result_tag[d][TAG_W-1] == 1'(v)) begin
            value = value - 1'b1;
          end
        end
        if (pick_valid && a_accept && pick_data[ENTRY_W-1] == 1'(v)) begin
          value = value - 1'b1;
        end
        visit_tokens[v] <= value;
      end
    end
  end

  always_comb begin
    results_busy = '0;
    for (int v = 0; v < 2; v++) begin
      if (visit_tokens[v] != '0) results_busy[v] = 1'b1;
    end
    if (a_valid) results_busy[a_visit] = 1'b1;
    if (b_valid) results_busy[b_visit] = 1'b1;
    if (engine_valid) results_busy[engine_visit] = 1'b1;
    if (flip_loaded) results_busy[flip_visit] = 1'b1;
    if (own_valid_reg) results_busy[own_visit] = 1'b1;
    results_busy = results_busy | cross_busy[0] | cross_busy[1];
  end

endmodule
