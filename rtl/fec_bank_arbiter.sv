// Data bank arbitration and correction read-modify-write

module fec_bank_arbiter
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // window numbering and the release block's buffer closed to flips
  input  logic [3:0]   cur_seq,
  input  logic [2:0]   cur_buffer,
  input  logic         release_closed,

  // ingest writes for the next cycle, one per bank of the buffer
  input  logic [1:0]   write_valid,
  input  logic [2:0]   write_buffer,
  input  logic [1:0][7:0]   write_address,
  input  logic [1:0][127:0] write_data,

  // strip reads, both banks at once, data two cycles after the grant
  input  logic         strip_read_valid,
  input  logic [2:0]   strip_read_buffer,
  input  logic [1:0][7:0]   strip_read_address,
  output logic         strip_read_grant,
  output logic [1:0][127:0] strip_read_data,
  output logic [1:0][127:0] strip_read_flips,
  output logic         strip_flips_waiting,
  input  logic         strip_busy,
  input  logic         strip_index,
  input  logic [8:0]   strip_row,

  // release reads, both words of a row, data two cycles after the grant
  input  logic         release_read_valid,
  input  logic         release_reading,
  input  logic [2:0]   release_read_buffer,
  input  logic [7:0]   release_read_address,
  output logic         release_read_grant,
  output logic [1:0][127:0] release_read_data,

  // correction flips
  input  logic         flip_valid,
  output logic         flip_ready,
  input  logic [2:0]   flip_buffer,
  input  logic [3:0]   flip_block_seq,
  input  logic [7:0]   flip_row,
  input  logic         flip_word,
  input  logic [127:0] flip_mask,
  output logic         flip_strip_read,
  output logic [6:0]   flip_pending,

  // data banks
  output logic [DATA_MACROS-1:0]         bank_enable,
  output logic [DATA_MACROS-1:0]         bank_write,
  output logic [DATA_MACROS-1:0][7:0]    bank_address,
  output logic [DATA_MACROS-1:0][127:0]  bank_write_data,
  input  logic [DATA_MACROS-1:0][127:0]  bank_read_data
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SLOTS = 3;
  localparam int BANK_CODES = 16;

  // Flip queue. Entries stay where they are placed, and older[e][k] is set while entry k is older
  // than entry e, so that a pick touches only the valid bits.
  logic [QUEUE_DEPTH-1:0]        queue_valid;
  logic [QUEUE_DEPTH-1:0][3:0]   queue_bank;
  logic [QUEUE_DEPTH-1:0][7:0]   queue_address;
  logic [QUEUE_DEPTH-1:0][127:0] queue_mask;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;

  // read-modify-writes in flight: bank access, read data, write-back slots
  logic         access_valid;
  logic [3:0]   access_bank;
  logic [7:0]   access_address;
  logic [QUEUE_DEPTH-1:0] access_entry;
  logic         data_valid;
  logic [3:0]   data_bank;
  logic [7:0]   data_address;
  logic [127:0] data_mask;
  logic [DATA_MACROS-1:0]  data_select;
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0][3:0]   slot_bank;
  logic [SLOTS-1:0][7:0]   slot_address;
  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0][127:0] slot_mask;

  // compare a word with every read-modify-write in flight
  function automatic logic in_flight(input logic [3:0] bank, input logic [7:0] address);
    logic match;
    match = access_valid && access_bank == bank && access_address == address;
    match |= data_valid && data_bank == bank && data_address == address;
    for (int slot = 0; slot < SLOTS; slot++) begin
      match |= slot_valid[slot] && slot_bank[slot] == bank && slot_address[slot] == address;
    end
    return match;
  endfunction

  function automatic logic [DATA_MACROS-1:0] bank_decode(input logic [3:0] bank);
    logic [DATA_MACROS-1:0] decoded;
    for (int index = 0; index < DATA_MACROS; index++) begin
      decoded[index] = bank == 4'(index);
    end
    return decoded;
  endfunction

  function automatic logic [BUFFERS-1:0] buffer_decode(input logic [2:0] buffer);
    logic [BUFFERS-1:0] decoded;
    for (int index = 0; index < BUFFERS; index++) begin
      decoded[index] = buffer == 3'(index);
    end
    return decoded;
  endfunction

  // Banks wanted by the ingest, the strip reader and the release in the next cycle. These three
  // never share a buffer, so they need no arbitration among themselves. The release holds both
  // banks of its buffer while it reads, whatever its credits; no flip for that buffer can be
  // queued then. Codes 14 and 15 name no bank and count as taken.
  logic [BANK_CODES-1:0] requested;

  always_comb begin
    requested = '1;
    for (int bank = 0; bank < DATA_MACROS; bank++) begin
      requested[bank] = (write_valid[bank % 2] && write_buffer == 3'(bank / 2))
                     || (strip_read_valid && strip_read_buffer == 3'(bank / 2))
                     || (release_reading && release_read_buffer == 3'(bank / 2));
    end
  end

  streams_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !((|write_valid) && strip_read_valid && write_buffer == strip_read_buffer)
    && !((|write_valid) && release_reading && write_buffer == release_read_buffer)
    && !(strip_read_valid && release_reading && strip_read_buffer == release_read_buffer));

  // Accept every flip offered, but keep only those whose block can still take them. B[i-6] takes
  // none once its release has begun, and older blocks none at all, so the flips of a departed pair
  // can neither hold the release back nor reach a buffer that the next block reuses.
  logic       accept;
  logic       keep;
  logic [3:0] accept_bank;
  logic [3:0] flip_age;
  logic       flip_stale;

  assign accept = flip_valid && flip_ready;
  assign accept_bank = {flip_buffer, flip_row[0] ^ flip_word};
  assign flip_age = cur_seq - flip_block_seq;
  assign flip_stale = (flip_age > 4'd6) || (flip_age == 4'd6 && release_closed);
  assign keep = accept && !flip_stale;

  // Strip reads never wait. The flips of the word not yet written are folded into its data instead.
  assign strip_read_grant = strip_read_valid;

  // Release reads never wait either. A flip of the release buffer still in flight at the first read
  // is dropped in that cycle, and a write-back picked before it lands ahead of the read.
  assign release_read_grant = release_read_valid;

  // Flips of the release block in flight once its read has begun. A data stage flip still takes
  // its slot, which is dropped a cycle later, to keep the drop off the slot placement path.
  logic [2:0] release_buffer;

  function automatic logic dropped(input logic [3:0] bank);
    return release_closed && bank[3:1] == release_buffer;
  endfunction

  // write back one slot whose bank is free
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] slot_write;
  logic             writing;
  logic [3:0]       write_back_bank;
  logic [7:0]       write_back_address;
  logic [127:0]     write_back_data;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_ready[slot] = slot_valid[slot] && !requested[slot_bank[slot]];
    end
    slot_write = '0;
    write_back_bank = slot_bank[0];
    write_back_address = slot_address[0];
    write_back_data = slot_data[0];
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_ready[slot]) begin
        slot_write = '0;
        slot_write[slot] = 1'b1;
        write_back_bank = slot_bank[slot];
        write_back_address = slot_address[slot];
        write_back_data = slot_data[slot];
      end
    end
  end

  assign writing = |slot_write;

  // pick the next flip: release buffer first, then the oldest whose bank is free
  logic [2:0] in_flight_count;
  logic       room;
  logic [QUEUE_DEPTH-1:0] eligible;
  logic [QUEUE_DEPTH-1:0] urgent;
  logic [QUEUE_DEPTH-1:0] candidates;
  logic [QUEUE_DEPTH-1:0] pick;
  logic       select;
  logic [3:0] select_bank;
  logic [7:0] select_address;
  logic [127:0] access_mask;

  assign release_buffer = (cur_buffer == 3'd6) ? 3'd0 : cur_buffer + 3'd1;

  // Every flip picked now needs a slot two cycles later, so the pick waits while the access
  // stage, the data stage and the slots already hold as many flips as there are slots.
  always_comb begin
    in_flight_count = {2'd0, access_valid} + {2'd0, data_valid};
    for (int slot = 0; slot < SLOTS; slot++) begin
      in_flight_count += {2'd0, slot_valid[slot]};
    end
  end

  assign room = (in_flight_count - {2'd0, writing}) < 3'(SLOTS);

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      logic write_back_conflict;
      write_back_conflict = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_back_conflict |= slot_write[slot] && slot_bank[slot] == queue_bank[entry];
      end
      eligible[entry] = queue_valid[entry]
                     && room
                     && !requested[queue_bank[entry]]
                     && !write_back_conflict
                     && !in_flight(queue_bank[entry], queue_address[entry]);
      urgent[entry] = eligible[entry] && queue_bank[entry][3:1] == release_buffer;
    end
    candidates = (|urgent) ? urgent : eligible;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      pick[entry] = candidates[entry] && !(|(candidates & older[entry]));
    end
    select = |eligible;
  end

  always_comb begin
    select_bank = '0;
    select_address = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      select_bank |= pick[entry] ? queue_bank[entry] : 4'd0;
      select_address |= pick[entry] ? queue_address[entry] : 8'd0;
    end
  end

  // A picked entry is placed anew at the end of the next cycle at the earliest, so the access
  // stage still finds its mask in the queue.
  always_comb begin
    access_mask = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      access_mask |= access_entry[entry] ? queue_mask[entry] : 128'd0;
    end
  end

  // place a kept flip in the lowest free entry; flip_ready promises one
  logic [QUEUE_DEPTH-1:0] place;
  logic [QUEUE_DEPTH-1:0] queue_dropped;
  logic [QUEUE_DEPTH-1:0] next_valid;

  always_comb begin
    place = '0;
    for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
      if (!queue_valid[entry]) begin
        place = '0;
        place[entry] = keep;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_dropped[entry] = dropped(queue_bank[entry]);
    end
  end

  assign next_valid = (queue_valid & ~pick & ~queue_dropped) | place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      flip_ready <= 1'b0;
    end else begin
      queue_valid <= next_valid;
      flip_ready <= !(&next_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (place[entry]) begin
        queue_bank[entry] <= accept_bank;
        queue_address[entry] <= flip_row;
        queue_mask[entry] <= flip_mask;
        older[entry] <= queue_valid;
      end else begin
        older[entry] <= older[entry] & ~place;
      end
    end
  end

  // access, read data, then modify into a free slot
  logic [127:0] correction_word;
  logic [127:0] modified;

  always_comb begin
    correction_word = '0;
    for (int bank = 0; bank < DATA_MACROS; bank++) begin
      correction_word |= data_select[bank] ? bank_read_data[bank] : 128'd0;
    end
  end

  assign modified = correction_word ^ data_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
      slot_valid <= '0;
    end else begin
      logic placed;
      access_valid <= select;
      data_valid <= access_valid && !dropped(access_bank);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_write[slot] || dropped(slot_bank[slot])) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      placed = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (data_valid && !placed && (!slot_valid[slot] || slot_write[slot])) begin
          slot_valid[slot] <= 1'b1;
          slot_bank[slot] <= data_bank;
          slot_address[slot] <= data_address;
          slot_data[slot] <= modified;
          slot_mask[slot] <= data_mask;
          placed = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    access_entry <= pick;
    if (select) begin
      access_bank <= select_bank;
      access_address <= select_address;
    end
    if (access_valid) begin
      data_bank <= access_bank;
      data_address <= access_address;
      data_mask <= access_mask;
    end
    data_select <= access_valid ? bank_decode(access_bank) : '0;
  end

  // bank ports for the next cycle, in priority order
  logic [DATA_MACROS-1:0]      enable_next;
  logic [DATA_MACROS-1:0]      write_next;
  logic [DATA_MACROS-1:0][7:0] address_next;

  always_comb begin
    logic [DATA_MACROS-1:0] write_back_use;
    logic [DATA_MACROS-1:0] correction_read_use;
    write_back_use = writing ? bank_decode(write_back_bank) : '0;
    correction_read_use = select ? bank_decode(select_bank) : '0;
    for (int bank = 0; bank < DATA_MACROS; bank++) begin
      logic ingest_use;
      logic strip_use;
      logic release_use;
      ingest_use = write_valid[bank % 2] && write_buffer == 3'(bank / 2);
      strip_use = strip_read_grant && strip_read_buffer == 3'(bank / 2);
      release_use = release_read_grant && release_read_buffer == 3'(bank / 2);
      enable_next[bank] = ingest_use || strip_use || release_use || write_back_use[bank] || correction_read_use[bank];
      write_next[bank] = ingest_use || write_back_use[bank];
      if (ingest_use) begin
        address_next[bank] = write_address[bank % 2];
      end else if (strip_use) begin
        address_next[bank] = strip_read_address[bank % 2];
      end else if (release_use) begin
        address_next[bank] = release_read_address;
      end else if (write_back_use[bank]) begin
        address_next[bank] = write_back_address;
      end else begin
        address_next[bank] = select_address;
      end
    end
  end

  // Enable, write and address of every bank come from registers. Write data runs on three
  // registered buses (ingest even and odd bank, correction) with a registered select per bank.
  logic [1:0][127:0]      ingest_bus;
  logic [127:0]           correction_bus;
  logic [DATA_MACROS-1:0] correction_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= enable_next;
      bank_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= address_next;
    correction_write <= writing ? bank_decode(write_back_bank) : '0;
    for (int parity = 0; parity < 2; parity++) begin
      if (write_valid[parity]) begin
        ingest_bus[parity] <= write_data[parity];
      end
    end
    if (writing) begin
      correction_bus <= write_back_data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < DATA_MACROS; bank++) begin
      bank_write_data[bank] = correction_write[bank] ? correction_bus : ingest_bus[bank % 2];
    end
  end

  // route read data of the granted buffer, two cycles after the grant
  logic [BUFFERS-1:0] strip_access_select;
  logic [BUFFERS-1:0] strip_data_select;
  logic [BUFFERS-1:0] release_access_select;
  logic [BUFFERS-1:0] release_data_select;
  logic               strip_access_valid;
  logic [2:0]         strip_access_buffer;
  logic [1:0][7:0]    strip_access_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_access_valid <= 1'b0;
    end else begin
      strip_access_valid <= strip_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    strip_access_buffer <= strip_read_buffer;
    strip_access_address <= strip_read_address;
    strip_access_select <= strip_read_grant ? buffer_decode(strip_read_buffer) : '0;
    strip_data_select <= strip_access_select;
    release_access_select <= release_read_grant ? buffer_decode(release_read_buffer) : '0;
    release_data_select <= release_access_select;
  end

  always_comb begin
    strip_read_data = '0;
    release_read_data = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int half = 0; half < 2; half++) begin
        strip_read_data[half] |= strip_data_select[buffer] ? bank_read_data[2 * buffer + half] : 128'd0;
        release_read_data[half] |= release_data_select[buffer] ? bank_read_data[2 * buffer + half] : 128'd0;
      end
    end
  end

  // Flips of the strip words that the bank has not yet taken. In the cycle after the grant the
  // queue holds every flip accepted up to the grant, and the flip accepted now, which saw the
  // advanced position, is not in it yet. No flip of the two words was written or picked since
  // the grant, because the strip held both banks, and any written before the grant landed ahead
  // of the read. So exactly the flips that the read misses are folded in.
  function automatic logic strip_word(input logic [3:0] bank, input logic [7:0] address, input int half);
    return bank == {strip_access_buffer, half[0]} && address == strip_access_address[half];
  endfunction

  // Gate the mask of every queue entry of a strip word and XOR them in a balanced tree, because
  // one word can have several queued flips.
  logic [1:0][QUEUE_DEPTH-1:0] queue_match;
  logic [1:0][7:0][127:0]      queue_term;
  logic [1:0][3:0][127:0]      queue_sum_4;
  logic [1:0][1:0][127:0]      queue_sum_2;
  logic [1:0][127:0]           queue_fold;

  if (QUEUE_DEPTH != 8) begin : g_queue_tree_checked
    $error("the queue fold tree takes eight entries");
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_match[half][entry] = queue_valid[entry] && strip_word(queue_bank[entry], queue_address[entry], half);
        queue_term[half][entry] = queue_match[half][entry] ? queue_mask[entry] : 128'd0;
      end
      for (int index = 0; index < 4; index++) begin
        queue_sum_4[half][index] = queue_term[half][2 * index] ^ queue_term[half][2 * index + 1];
      end
      for (int index = 0; index < 2; index++) begin
        queue_sum_2[half][index] = queue_sum_4[half][2 * index] ^ queue_sum_4[half][2 * index + 1];
      end
      queue_fold[half] = queue_sum_2[half][0] ^ queue_sum_2[half][1];
    end
  end

  // At most one read-modify-write of a word is in flight, so the data stage and the write-back
  // slots need only a multiplexer. The access stage never holds a flip of the strip words,
  // because no flip of the strip buffer is picked in a grant cycle.
  logic [1:0][SLOTS:0]   flight_match;
  logic [1:0][127:0]     flight_fold;
  logic [1:0][127:0]     fold;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      flight_match[half][SLOTS] = data_valid && strip_word(data_bank, data_address, half);
      flight_fold[half] = flight_match[half][SLOTS] ? data_mask : 128'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        flight_match[half][slot] = slot_valid[slot] && strip_word(slot_bank[slot], slot_address[slot], half);
        flight_fold[half] |= flight_match[half][slot] ? slot_mask[slot] : 128'd0;
      end
      fold[half] = queue_fold[half] ^ flight_fold[half];
    end
  end

  one_flight_per_word : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(flight_match[0]) && $onehot0(flight_match[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_read_flips <= '0;
    end else begin
      strip_read_flips <= strip_access_valid ? fold : '0;
    end
  end

  // the strip owns both banks of its buffer in its grant cycle
  strip_banks_owned : assert property (@(posedge clk) disable iff (!rst_n)
    strip_read_grant |-> !(writing && write_back_bank[3:1] == strip_read_buffer)
                         && !(select && select_bank[3:1] == strip_read_buffer));

  // the access stage holds no flip of the buffer read a cycle before
  strip_access_apart : assert property (@(posedge clk) disable iff (!rst_n)
    strip_access_valid |-> !(access_valid && access_bank[3:1] == strip_access_buffer));

  // folded flips arrive with strip read data only
  fold_with_read : assert property (@(posedge clk) disable iff (!rst_n)
    (strip_read_flips != '0) |-> (strip_data_select != '0));

  // a flip of a word in its strip grant cycle is one the strip has not read
  fold_not_read : assert property (@(posedge clk) disable iff (!rst_n)
    (strip_read_grant && keep && accept_bank[3:1] == strip_read_buffer
     && flip_row == strip_read_address[accept_bank[0]]) |-> !flip_strip_read);

  // Has the strip reader already read the flipped word. The strip buffer is B[i-1], or B[i-2] while
  // that strip runs late. Older blocks are read, newer ones not yet. A flip accepted in the grant
  // cycle of its word is folded into that read, so the registered position is enough.
  logic [2:0] previous_buffer;
  logic       position_read;

  assign previous_buffer = (cur_buffer == 3'd0) ? 3'd6 : cur_buffer - 3'd1;
  assign position_read = (flip_word < strip_index) || (flip_word == strip_index && {1'b0, flip_row} < strip_row);

  always_comb begin
    if (flip_buffer == cur_buffer) begin
      flip_strip_read = 1'b0;
    end else if (flip_buffer == strip_read_buffer) begin
      flip_strip_read = !strip_busy || position_read;
    end else if (flip_buffer == previous_buffer) begin
      flip_strip_read = 1'b0;
    end else begin
      flip_strip_read = 1'b1;
    end
  end

  // the strip buffer is never the ingest or the release buffer
  strip_buffer_apart : assert property (@(posedge clk) disable iff (!rst_n)
    strip_busy |-> (strip_read_buffer != cur_buffer && strip_read_buffer != release_buffer));

  // Flips of each buffer not yet written back. The register holds the flips of the cycle before
  // and the one kept in it; the window side still counts a flip in its accept cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_pending <= '0;
    end else begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        logic pending;
        pending = keep && flip_buffer == 3'(buffer);
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
          pending |= queue_valid[entry] && queue_bank[entry][3:1] == 3'(buffer);
        end
        pending |= access_valid && access_bank[3:1] == 3'(buffer);
        pending |= data_valid && data_bank[3:1] == 3'(buffer);
        for (int slot = 0; slot < SLOTS; slot++) begin
          pending |= slot_valid[slot] && slot_bank[slot][3:1] == 3'(buffer);
        end
        flip_pending[buffer] <= pending;
      end
    end
  end

  // flips that wait for a bank of the strip reader's buffer
  always_comb begin
    strip_flips_waiting = access_valid && access_bank[3:1] == strip_read_buffer;
    strip_flips_waiting |= data_valid && data_bank[3:1] == strip_read_buffer;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      strip_flips_waiting |= queue_valid[entry] && queue_bank[entry][3:1] == strip_read_buffer;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      strip_flips_waiting |= slot_valid[slot] && slot_bank[slot][3:1] == strip_read_buffer;
    end
  end

  // the release buffer takes no flip and no write once its read has begun
  logic release_flips;
  logic release_slots;

  always_comb begin
    release_flips = (|(queue_valid & queue_dropped)) || (access_valid && dropped(access_bank))
                 || (data_valid && dropped(data_bank)) || (keep && flip_buffer == release_buffer);
    for (int bank = 0; bank < DATA_MACROS; bank++) begin
      release_flips |= release_closed && bank_write[bank] && 3'(bank / 2) == release_buffer;
    end
    release_slots = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      release_slots |= slot_valid[slot] && dropped(slot_bank[slot]);
    end
  end

  release_buffer_closed : assert property (@(posedge clk) disable iff (!rst_n)
    release_closed && $past(release_closed) |-> !release_flips);

  release_slots_closed : assert property (@(posedge clk) disable iff (!rst_n)
    release_closed && $past(release_closed) && $past(release_closed, 2) |-> !release_slots);

  // a flip of an older block is never kept
  stale_flip_dropped : assert property (@(posedge clk) disable iff (!rst_n)
    accept && (cur_seq - flip_block_seq) > 4'd6 |-> !keep);

endmodule
