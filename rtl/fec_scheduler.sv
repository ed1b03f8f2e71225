// Window scheduler

module fec_scheduler
  import fec_pkg::*;
#(
  parameter int DECODERS = 4,
  localparam int TAG_W = 1 + 3 + 3 + SEQ_W + ROW_W
) (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic [1:0]                                      mode,

  // window numbering
  input  logic                                            running,
  input  logic [SEQ_W-1:0]                                cur_seq,
  input  logic [2:0]                                      cur_slot,
  input  logic [2:0]                                      cur_buffer,
  input  logic [3:0]                                      cur_index,
  input  logic                                            clear_done,

  // sweep reads
  output logic [SYNDROME_MACROS-1:0]                      sweep_read,
  output logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] sweep_address,
  input  logic [SYNDROME_MACROS-1:0][63:0]                sweep_data,

  // results of each visit parity still on their way to the syndromes
  input  logic [1:0]                                      results_busy,
  input  logic                                            update_waiting,

  // dispatch
  input  logic                                            hold,
  output logic [DECODERS-1:0]                             dispatch_valid,
  output logic [DECODERS-1:0][SYNDROME_W-1:0]             dispatch_syndrome,
  output logic [DECODERS-1:0][TAG_W-1:0]                  dispatch_tag,
  output logic [2:0]                                      decode_count
);

  // six groups cover the credit loop from issue to the FIFO
  localparam int FIFO_DEPTH = 6;
  localparam int GROUP_WORDS = 4;
  localparam int GROUP_SLOTS = 2 * GROUP_WORDS;

  typedef struct packed {
    logic [GROUP_SLOTS-1:0][SYNDROME_W-1:0] syndrome;
    logic [GROUP_SLOTS-1:0]                 mask;
    logic [GROUP_SLOTS-1:0][2:0]            rank;
    logic [3:0]                             total;
    logic                                   visit;
    logic [2:0]                             slot;
    logic [2:0]                             buffer;
    logic [SEQ_W-1:0]                       seq;
    logic [4:0]                             step;
  } group_t;

  // pair of the given sequence number may be swept
  function automatic logic pair_open(input logic [SEQ_W-1:0] seq, input logic [SEQ_W-1:0] current_seq,
                                     input logic [3:0] current_index, input logic current_clear_done);
    logic [SEQ_W-1:0] age;
    age = current_seq - seq;
    pair_open = (age <= SEQ_W'(PAIRS - 1)) && (current_index > age) && (age != '0 || current_clear_done);
  endfunction

  // pointer stage
  logic             pointer_valid;
  logic [SEQ_W-1:0] pointer_seq;
  logic [2:0]       pointer_slot;
  logic [2:0]       pointer_buffer;
  logic [2:0]       oldest_buffer;
  logic [2:0]       oldest_buffer_next;
  logic [4:0]       pointer_step;
  logic [SEQ_W-1:0] pointer_age;
  logic [SEQ_W-1:0] oldest_age;
  logic [2:0]       oldest_slot;
  logic             any_pair;
  logic             eligible;
  logic [2:0]       pointer_position;
  logic             visit;
  logic             visit_wait;
  logic             yield_now;
  logic [1:0]       yielded;
  logic [SEQ_W-1:0] previous_seq;
  logic [SEQ_W-1:0] previous_distance;
  logic [1:0]       busy;
  logic             restart;
  logic             advance;
  logic [2:0]       next_position;
  logic [2:0]       next_offset;
  logic [2:0]       oldest_slot_next;
  logic             credit;
  logic             issue;
  logic [4:0]       last_step;

  // address stage
  logic             address_valid;
  logic             address_visit;
  logic [SEQ_W-1:0] address_seq;
  logic [2:0]       address_slot;
  logic [2:0]       address_buffer;
  logic [2:0]       read_slot;
  logic [2:0]       read_buffer;
  logic [2:0]       data_slot;
  logic [2:0]       data_buffer;
  logic [2:0]       arrival_slot;
  logic [2:0]       arrival_buffer;
  logic [4:0]       address_step;
  logic [9:0]       base_word;
  logic [5:0]       base_quotient;
  logic [3:0]       base_remainder;

  // read and arrival stages
  logic             read_valid;
  logic             read_visit;
  logic [SEQ_W-1:0] read_seq;
  logic [4:0]       read_step;
  logic [3:0]       read_remainder;
  logic             data_valid;
  logic             data_visit;
  logic [SEQ_W-1:0] data_seq;
  logic [4:0]       data_step;
  logic [3:0]       data_remainder;
  logic             arrival_valid;
  logic             arrival_visit;
  logic [SEQ_W-1:0] arrival_seq;
  logic [4:0]       arrival_step;
  logic [GROUP_WORDS-1:0][63:0] arrival_word;
  logic [GROUP_WORDS-1:0][63:0] rotated_word;
  logic [GROUP_SLOTS-1:0]       arrival_mask;
  group_t           arrival_group;
  logic             push;
  logic             release_credit;

  // group FIFO
  group_t           fifo [FIFO_DEPTH];
  logic [2:0]       fifo_write_pointer;
  logic [2:0]       fifo_read_pointer;
  logic [2:0]       fifo_count;
  logic [2:0]       outstanding;
  logic [2:0]       fifo_second_pointer;
  group_t           head;
  group_t           second;
  logic             head_valid;
  logic             head_open;
  logic             second_usable;
  logic [3:0]       taken;
  logic [3:0]       remaining;
  logic [3:0]       second_taken;
  logic             dispatching;
  logic             pop_head;
  logic             pop_second;
  logic [1:0]       pop;

  logic [1:0] scheduler_busy;

  assign last_step = 5'(block_width(mode) / 9'd8 - 9'd1);

  // oldest decodable pair: pair 0 is never decoded
  assign any_pair = running && (cur_index != '0);
  assign oldest_age = (cur_index > 4'd4) ? SEQ_W'(PAIRS - 1) : SEQ_W'(cur_index - 4'd1);

  always_comb begin
    logic [2:0] back;
    back = 3'(oldest_age);
    oldest_slot = (cur_slot >= back) ? cur_slot - back : cur_slot + 3'd5 - back;
    oldest_buffer = (cur_buffer >= back) ? cur_buffer - back : cur_buffer + 3'd7 - back;
  end

  assign pointer_age = cur_seq - pointer_seq;
  assign eligible = any_pair && pointer_valid && (pointer_age <= oldest_age) && (pointer_age != '0 || clear_done);
  assign credit = (outstanding < 3'(FIFO_DEPTH));
  assign issue = eligible && credit && !visit_wait && !yield_now;

  // Leave the read ports free while deposits wait, at most two cycles in
  // three, so that the ingest and the strip reader keep their pace.
  assign yield_now = update_waiting && (yielded != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      yielded <= '0;
    end else begin
      yielded <= yield_now ? yielded + 1'b1 : 2'd0;
    end
  end

  // Visit the pairs in the order oldest + 0, 2, 4, 1, 3, so that a pair is
  // rarely swept right after a neighbour that shares bits with it.
  function automatic logic [2:0] order_offset(input logic [2:0] position);
    case (position)
      3'd1: order_offset = 3'd2;
      3'd2: order_offset = 3'd4;
      3'd3: order_offset = 3'd1;
      3'd4: order_offset = 3'd3;
      default: order_offset = 3'd0;
    endcase
  endfunction

  always_comb begin
    next_position = '0;
    for (int i = 4; i >= 1; i--) begin
      logic [2:0] position;
      position = 3'((int'(pointer_position) + i) % 5);
      if (SEQ_W'(order_offset(position)) <= oldest_age) begin
        next_position = position;
      end
    end
  end

  assign next_offset = restart ? 3'd0 : order_offset(next_position);

  always_comb begin
    logic [3:0] sum;
    sum = 4'(oldest_slot) + 4'(next_offset);
    oldest_slot_next = (sum >= 4'd5) ? 3'(sum - 4'd5) : 3'(sum);
    sum = 4'(oldest_buffer) + 4'(next_offset);
    oldest_buffer_next = (sum >= 4'd7) ? 3'(sum - 4'd7) : 3'(sum);
  end

  assign restart = !pointer_valid || pointer_age > oldest_age;
  assign advance = (!eligible && pointer_age == '0) || (issue && pointer_step == last_step);

  // A visit starts when every result of the visit before last has reached the
  // syndromes, and also those of the last visit if it swept the same pair or a
  // neighbour; so no codeword is decoded from a word that misses a flip.
  assign previous_distance = pointer_seq - previous_seq;
  assign busy = results_busy | scheduler_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_valid <= 1'b0;
      pointer_position <= '0;
      pointer_seq <= '0;
      pointer_slot <= '0;
      pointer_buffer <= '0;
      pointer_step <= '0;
      visit <= 1'b0;
      visit_wait <= 1'b0;
      previous_seq <= '0;
    end else if (!any_pair) begin
      pointer_valid <= 1'b0;
    end else if (restart || advance) begin
      pointer_valid <= 1'b1;
      pointer_position <= restart ? 3'd0 : next_position;
      pointer_seq <= cur_seq - oldest_age + SEQ_W'(next_offset);
      pointer_slot <= oldest_slot_next;
      pointer_buffer <= oldest_buffer_next;
      pointer_step <= '0;
      visit <= !visit;
      visit_wait <= 1'b1;
      previous_seq <= pointer_seq;
    end else begin
      if (issue) begin
        pointer_step <= pointer_step + 1'b1;
      end
      if (visit_wait && !busy[visit]
          && (!busy[!visit] || (previous_distance > SEQ_W'(1) && previous_distance != '1))) begin
        visit_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    address_visit <= visit;
    address_seq <= pointer_seq;
    address_slot <= pointer_slot;
    address_buffer <= pointer_buffer;
    address_step <= pointer_step;
  end

  // place words 128 * slot + 4 * step + 0..3 on the lanes
  assign base_word = {address_slot, 7'd0} + {3'd0, address_step, 2'd0};
  assign base_quotient = 6'(base_word / 10'd10);
  assign base_remainder = 4'(base_word % 10'd10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_read <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
      for (int k = 0; k < SYNDROME_MACROS; k++) begin
        sweep_read[k] <= address_valid
                      && (((4'(k) >= base_remainder) ? 4'(k) - base_remainder : 4'(k + 10) - base_remainder)
                          < 4'(GROUP_WORDS));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_visit <= address_visit;
    read_slot <= address_slot;
    read_buffer <= address_buffer;
    read_seq <= address_seq;
    read_step <= address_step;
    read_remainder <= base_remainder;
    for (int k = 0; k < SYNDROME_MACROS; k++) begin
      sweep_address[k] <= base_quotient + SYNDROME_ADDR_W'(4'(k) < base_remainder);
    end
  end

  // macro read data arrives one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_visit <= read_visit;
    data_slot <= read_slot;
    data_buffer <= read_buffer;
    data_seq <= read_seq;
    data_step <= read_step;
    data_remainder <= read_remainder;
  end

  // take word j from lane (remainder + j) mod 10; the remainder is always even
  always_comb begin
    rotated_word = '0;
    for (int j = 0; j < GROUP_WORDS; j++) begin
      for (int r = 0; r < 5; r++) begin
        if (data_remainder == 4'(2 * r)) begin
          rotated_word[j] = sweep_data[(2 * r + j) % SYNDROME_MACROS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_visit <= data_visit;
    arrival_slot <= data_slot;
    arrival_buffer <= data_buffer;
    arrival_seq <= data_seq;
    arrival_step <= data_step;
    arrival_word <= rotated_word;
  end

  // keep complete slots with a nonzero syndrome
  always_comb begin
    for (int n = 0; n < GROUP_SLOTS; n++) begin
      logic [31:0] slot;
      slot = arrival_word[n / 2][32 * (n % 2) +: 32];
      arrival_mask[n] = slot[SLOT_ROW_IN] && slot[SLOT_COLUMN_IN] && (slot[SYNDROME_W-1:0] != '0);
      arrival_group.syndrome[n] = slot[SYNDROME_W-1:0];
    end
    arrival_group.mask = arrival_mask;
    arrival_group.total = '0;
    for (int n = 0; n < GROUP_SLOTS; n++) begin
      arrival_group.rank[n] = 3'(arrival_group.total);
      arrival_group.total = arrival_group.total + 4'(arrival_mask[n]);
    end
    arrival_group.visit = arrival_visit;
    arrival_group.slot = arrival_slot;
    arrival_group.buffer = arrival_buffer;
    arrival_group.seq = arrival_seq;
    arrival_group.step = arrival_step;
  end

  assign push = arrival_valid && (arrival_mask != '0) && pair_open(arrival_seq, cur_seq, cur_index, clear_done);
  assign release_credit = arrival_valid && !push;

  // group FIFO, credited at issue
  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_write_pointer] <= arrival_group;
    end
  end

  // Dispatch reads the head group and, from the same pair and visit, the group
  // behind it, so that DECODERS need not divide the eight slots of a group.
  // Slots leave in order, so the head's taken slots are its first ones.
  always_comb begin
    head = '0;
    second = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (fifo_read_pointer == 3'(e)) begin
        head = head | fifo[e];
      end
      if (fifo_second_pointer == 3'(e)) begin
        second = second | fifo[e];
      end
    end
  end
  assign head_valid = (fifo_count != '0);
  assign head_open = pair_open(head.seq, cur_seq, cur_index, clear_done);
  assign second_usable = (fifo_count >= 3'd2) && (second.seq == head.seq) && (second.visit == head.visit);
  assign remaining = head.total - taken;

  assign dispatching = head_valid && head_open && !hold;
  assign pop_head = head_valid && (!head_open || (dispatching && remaining <= 4'(DECODERS)));
  assign second_taken = 4'(DECODERS) - remaining;
  assign pop_second = dispatching && pop_head && second_usable && (second.total <= second_taken);
  assign pop = 2'(pop_head) + 2'(pop_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else if (pop_head) begin
      taken <= (dispatching && second_usable && !pop_second) ? second_taken : 4'd0;
    end else if (dispatching) begin
      taken <= taken + 4'(DECODERS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_second_pointer <= 3'd1;
      fifo_count <= '0;
      outstanding <= '0;
    end else begin
      if (push) begin
        fifo_write_pointer <= (fifo_write_pointer == 3'(FIFO_DEPTH - 1)) ? '0 : fifo_write_pointer + 1'b1;
      end
      if (pop == 2'd1) begin
        fifo_read_pointer <= fifo_second_pointer;
        fifo_second_pointer <= (fifo_second_pointer == 3'(FIFO_DEPTH - 1)) ? '0 : fifo_second_pointer + 1'b1;
      end else if (pop == 2'd2) begin
        fifo_read_pointer <= (fifo_second_pointer == 3'(FIFO_DEPTH - 1)) ? '0 : fifo_second_pointer + 1'b1;
        fifo_second_pointer <= (fifo_second_pointer >= 3'(FIFO_DEPTH - 2)) ? fifo_second_pointer + 3'(2 - FIFO_DEPTH)
                                                                          : fifo_second_pointer + 3'd2;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
      outstanding <= outstanding + 3'(issue) - 3'(release_credit) - 3'(pop);
    end
  end

  // decoder d takes head slot number taken + d, or second slot d - remaining
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
    end else begin
      for (int d = 0; d < DECODERS; d++) begin
        dispatch_valid[d] <= dispatching && (4'(d) < remaining || (second_usable && 4'(d) - remaining < second.total));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DECODERS; d++) begin
      logic [SYNDROME_W-1:0] head_syndrome;
      logic [SYNDROME_W-1:0] second_syndrome;
      logic [2:0]            head_index;
      logic [2:0]            second_index;
      logic [3:0]            head_target;
      logic [3:0]            second_target;
      head_syndrome = '0;
      second_syndrome = '0;
      head_index = '0;
      second_index = '0;
      head_target = taken + 4'(d);
      second_target = 4'(d) - remaining;
      for (int n = 0; n < GROUP_SLOTS; n++) begin
        if (head.mask[n] && 4'(head.rank[n]) == head_target) begin
          head_syndrome = head_syndrome | head.syndrome[n];
          head_index = head_index | 3'(n);
        end
        if (second.mask[n] && 4'(second.rank[n]) == second_target) begin
          second_syndrome = second_syndrome | second.syndrome[n];
          second_index = second_index | 3'(n);
        end
      end
      if (4'(d) < remaining) begin
        dispatch_syndrome[d] <= head_syndrome;
        dispatch_tag[d] <= {head.visit, head.slot, head.buffer, head.seq, head.step, head_index};
      end else begin
        dispatch_syndrome[d] <= second_syndrome;
        dispatch_tag[d] <= {second.visit, second.slot, second.buffer, second.seq, second.step, second_index};
      end
    end
  end

  // groups and dispatches of each visit not yet with the decoders
  always_comb begin
    scheduler_busy = '0;
    if (address_valid) scheduler_busy[address_visit] = 1'b1;
    if (read_valid) scheduler_busy[read_visit] = 1'b1;
    if (data_valid) scheduler_busy[data_visit] = 1'b1;
    if (arrival_valid) scheduler_busy[arrival_visit] = 1'b1;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      logic [2:0] distance;
      distance = (3'(e) >= fifo_read_pointer) ? 3'(e) - fifo_read_pointer : 3'(e + FIFO_DEPTH) - fifo_read_pointer;
      if (distance < fifo_count) begin
        scheduler_busy[fifo[e].visit] = 1'b1;
      end
    end
    for (int d = 0; d < DECODERS; d++) begin
      if (dispatch_valid[d]) begin
        scheduler_busy[dispatch_tag[d][TAG_W-1]] = 1'b1;
      end
    end
  end

  always_comb begin
    decode_count = '0;
    for (int d = 0; d < DECODERS; d++) begin
      decode_count = decode_count + 3'(dispatch_valid[d]);
    end
  end

endmodule
