// Syndrome memory with update lanes

module fec_syndrome_memory
  import fec_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,

  // window numbering
  input  logic                                            period_start,
  input  logic [SEQ_W-1:0]                                cur_seq,
  input  logic [2:0]                                      cur_slot,
  output logic                                            clear_done,
  output logic                                            pair_cleared,
  output logic                                            memory_ready,
  output logic [1:0]                                      update_busy,
  output logic                                            update_waiting,

  // row deposit of pair cur
  input  logic                                            row_dep_valid,
  output logic                                            row_dep_ready,
  input  logic [ROW_W-1:0]                                row_dep_row,
  input  logic [SYNDROME_W-1:0]                           row_dep_syndrome,
  input  logic                                            row_dep_previous,

  // column deposit of pair cur or cur-1, four columns in two words
  input  logic                                            col_dep_valid,
  output logic                                            col_dep_ready,
  input  logic                                            col_dep_previous,
  input  logic [ROW_W-1:0]                                col_dep_column,
  input  logic [4*SYNDROME_W-1:0]                         col_dep_syndrome,

  // own syndrome of a corrected codeword
  input  logic                                            own_valid,
  output logic                                            own_ready,
  input  logic                                            own_visit,
  input  logic [2:0]                                      own_slot,
  input  logic [SEQ_W-1:0]                                own_seq,
  input  logic [ROW_W-1:0]                                own_row,
  input  logic [SYNDROME_W-1:0]                           own_syndrome,

  // crossing codeword of a flipped bit, even lanes and odd lanes
  input  logic [1:0]                                      cross_valid,
  output logic [1:0]                                      cross_ready,
  input  logic [1:0]                                      cross_visit,
  input  logic [1:0][2:0]                                 cross_slot,
  input  logic [1:0][SEQ_W-1:0]                           cross_seq,
  input  logic [1:0][ROW_W-1:0]                           cross_row,
  input  logic [1:0][SYNDROME_W-1:0]                      cross_syndrome,

  // sweep reads, data one cycle later
  input  logic [SYNDROME_MACROS-1:0]                      sweep_read,
  input  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] sweep_address,
  output logic [SYNDROME_MACROS-1:0][63:0]                sweep_data,

  // syndrome banks
  output logic [SYNDROME_MACROS-1:0]                      bank_read_enable,
  output logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] bank_read_address,
  input  logic [SYNDROME_MACROS-1:0][63:0]                bank_read_data,
  output logic [SYNDROME_MACROS-1:0]                      bank_write_enable,
  output logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] bank_write_address,
  output logic [SYNDROME_MACROS-1:0][63:0]                bank_write_data
);

  localparam int PORTS = 6;
  localparam int CLEAR_STEPS = 13;
  localparam logic [SYNDROME_MACROS-1:0] EVEN_LANES = 10'h155;
  localparam logic [SYNDROME_MACROS-1:0] ODD_LANES = 10'h2aa;

  // request ports: column deposit (two words), row deposit, own, crossing (two lane parities)
  logic [PORTS-1:0]                                in_valid;
  logic [PORTS-1:0]                                in_ready;
  logic [PORTS-1:0][9:0]                           in_word;
  logic [PORTS-1:0][1:0][SYNDROME_W-1:0]          in_xor;
  logic [PORTS-1:0][1:0][1:0]                      in_set;
  logic [PORTS-1:0][SEQ_W-1:0]                     in_seq;
  logic [PORTS-1:0]                                in_mark;
  logic [PORTS-1:0][1:0]                           port_marked;
  logic [PORTS-1:0]                                port_valid;
  logic [PORTS-1:0]                                port_ready;
  logic [PORTS-1:0][SYNDROME_MACROS-1:0]           port_lane;
  logic [PORTS-1:0][SYNDROME_ADDR_W-1:0]           port_address;
  logic [PORTS-1:0][1:0][SYNDROME_W-1:0]          port_xor;
  logic [PORTS-1:0][1:0][1:0]                      port_set;
  logic [PORTS-1:0][SEQ_W-1:0]                     port_seq;

  // clear sequencer
  logic                                            clearing_all;
  logic [SYNDROME_ADDR_W-1:0]                      clear_all_address;
  logic                                            clearing_pair;
  logic                                            clear_done_reg;
  logic [SYNDROME_MACROS-1:0][3:0]                 clear_remaining;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] clear_next;
  logic [SYNDROME_MACROS-1:0]                      clear_lane_done;
  logic [SYNDROME_MACROS-1:0]                      clear_pending;
  logic [5:0]                                      slot_quotient;
  logic [3:0]                                      slot_remainder;
  logic [SYNDROME_MACROS-1:0]                      clear_valid;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] clear_address;

  // lane side
  logic [SYNDROME_MACROS-1:0]                      lane_update_valid;
  logic [SYNDROME_MACROS-1:0]                      lane_update_ready;
  logic [SYNDROME_MACROS-1:0][SYNDROME_ADDR_W-1:0] lane_update_address;
  logic [SYNDROME_MACROS-1:0][1:0][SYNDROME_W-1:0] lane_update_xor;
  logic [SYNDROME_MACROS-1:0][1:0][1:0]            lane_update_set;
  logic [SYNDROME_MACROS-1:0][SEQ_W-1:0]           lane_update_seq;
  logic [PORTS-1:0][SYNDROME_MACROS-1:0]           grant;
  logic [PORTS-1:0][SYNDROME_MACROS-1:0]           eligible;

  function automatic logic [1:0][SYNDROME_W-1:0] place(input logic odd, input logic [SYNDROME_W-1:0] syndrome);
    place = odd ? {syndrome, 30'd0} : {30'd0, syndrome};
  endfunction

  // The whole slot of the incoming pair is clear, not yet in the cycle of the slide.
  assign pair_cleared = clear_done_reg && !period_start;

  // Rows of the incoming pair may enter during its clear; each waits in its
  // port until the clear has written its word.
  assign clear_done = pair_cleared || clearing_pair;

  // Both words of a column deposit enter together and find their lanes apart. A strip that ran
  // past the end of its period deposits into the previous pair, whose slot is long cleared.
  logic       column_enter;
  logic       column_allowed;
  logic [2:0] previous_slot;

  assign previous_slot = (cur_slot == 3'd0) ? 3'd4 : cur_slot - 1'b1;
  assign column_allowed = pair_cleared || col_dep_previous;
  assign column_enter = col_dep_valid && column_allowed && in_ready[0] && in_ready[1];
  assign col_dep_ready = column_allowed && in_ready[0] && in_ready[1];

  for (genvar half = 0; half < 2; half++) begin : g_column
    assign in_valid[half] = column_enter;
    assign in_word[half] = {col_dep_previous ? previous_slot : cur_slot, col_dep_column[7:2], 1'(half)};
    assign in_xor[half] = col_dep_syndrome[2 * SYNDROME_W * half +: 2 * SYNDROME_W];
    assign in_set[half] = {2'b10, 2'b10};
    assign in_seq[half] = col_dep_previous ? cur_seq - 1'b1 : cur_seq;
    assign in_mark[half] = 1'b0;
  end

  // a row of the previous block may still arrive early in the next period
  assign in_valid[2] = row_dep_valid && (clear_done || row_dep_previous);
  assign in_word[2] = {row_dep_previous ? previous_slot : cur_slot, row_dep_row[7:1]};
  assign in_xor[2] = place(row_dep_row[0], row_dep_syndrome);
  assign in_set[2] = row_dep_row[0] ? {2'b01, 2'b00} : {2'b00, 2'b01};
  assign in_seq[2] = row_dep_previous ? cur_seq - 1'b1 : cur_seq;
  assign in_mark[2] = 1'b0;
  assign row_dep_ready = in_ready[2] && (clear_done || row_dep_previous);

  // A crossing update of the incoming pair comes from a flip in the strip buffer on a row that the
  // strip reader read during the clear. Own and crossing updates of that pair wait for the whole
  // clear, which would otherwise zero them.
  logic       own_allowed;
  logic [1:0] cross_allowed;

  assign own_allowed = (own_seq != cur_seq) || pair_cleared;

  assign in_valid[3] = own_valid && own_allowed;
  assign in_word[3] = {own_slot, own_row[7:1]};
  assign in_xor[3] = place(own_row[0], own_syndrome);
  assign in_set[3] = '0;
  assign in_seq[3] = own_seq;
  assign in_mark[3] = own_visit;
  assign own_ready = in_ready[3] && own_allowed;

  // Crossing updates come in two streams by lane parity. Each port reaches the lanes of its parity
  // only, so a lane still sees one crossing port and keeps four requesters.
  for (genvar half = 0; half < 2; half++) begin : g_cross
    assign cross_allowed[half] = (cross_seq[half] != cur_seq) || pair_cleared;
    assign in_valid[4 + half] = cross_valid[half] && cross_allowed[half];
    assign in_word[4 + half] = {cross_slot[half], cross_row[half][7:1]};
    assign in_xor[4 + half] = place(cross_row[half][0], cross_syndrome[half]);
    assign in_set[4 + half] = '0;
    assign in_seq[4 + half] = cross_seq[half];
    assign in_mark[4 + half] = cross_visit[half];
    assign cross_ready[half] = in_ready[4 + half] && cross_allowed[half];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    fec_syndrome_port #(
      .LANES ((p == 4) ? EVEN_LANES : (p == 5) ? ODD_LANES : '1)
    ) u_port (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (in_valid[p]),
      .in_ready    (in_ready[p]),
      .in_word     (in_word[p]),
      .in_xor      (in_xor[p]),
      .in_set      (in_set[p]),
      .in_seq      (in_seq[p]),
      .in_mark     (in_mark[p]),
      .marked      (port_marked[p]),
      .out_valid   (port_valid[p]),
      .out_ready   (port_ready[p]),
      .out_lane    (port_lane[p]),
      .out_address (port_address[p]),
      .out_xor     (port_xor[p]),
      .out_set     (port_set[p]),
      .out_seq     (port_seq[p])
    );
  end

  // clear everything after a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_all <= 1'b1;
      clear_all_address <= '0;
    end else if (clearing_all) begin
      clear_all_address <= clear_all_address + 1'b1;
      if (clear_all_address == SYNDROME_ADDR_W'(63)) begin
        clearing_all <= 1'b0;
      end
    end
  end

  // clear the incoming pair's slot after the slide, lane by lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_pair <= 1'b0;
    end else if (period_start) begin
      clearing_pair <= 1'b1;
    end else if (clearing_pair && clear_lane_done == '1) begin
      clearing_pair <= 1'b0;
    end
  end

  // ready for traffic once the clear after a core reset is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_ready <= 1'b0;
    end else if (clearing_all && clear_all_address == SYNDROME_ADDR_W'(63)) begin
      memory_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done_reg <= 1'b0;
    end else if (period_start) begin
      clear_done_reg <= 1'b0;
    end else if (clearing_all && clear_all_address == SYNDROME_ADDR_W'(63)) begin
      clear_done_reg <= 1'b1;
    end else if (clearing_pair && clear_lane_done == '1) begin
      clear_done_reg <= 1'b1;
    end
  end

  // first word of the incoming slot, 128 * slot, as quotient and remainder by 10
  always_comb begin
    case (cur_slot)
      3'd1: begin
        slot_quotient = 6'd12;
        slot_remainder = 4'd8;
      end
      3'd2: begin
        slot_quotient = 6'd25;
        slot_remainder = 4'd6;
      end
      3'd3: begin
        slot_quotient = 6'd38;
        slot_remainder = 4'd4;
      end
      3'd4: begin
        slot_quotient = 6'd51;
        slot_remainder = 4'd2;
      end
      default: begin
        slot_quotient = 6'd0;
        slot_remainder = 4'd0;
      end
    endcase
  end

  // Lane k clears words 128 * slot + 10c + o, o = (k - remainder) mod 10,
  // for c = 0 up to offset 127: 13 words where o < 8, else 12.
  for (genvar k = 0; k < SYNDROME_MACROS; k++) begin : g_clear
    logic [3:0] offset;
    logic       wrapped;

    assign wrapped = (4'(k) < slot_remainder);
    assign offset = wrapped ? 4'(k + 10) - slot_remainder : 4'(k) - slot_remainder;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clear_remaining[k] <= '0;
        clear_next[k] <= '0;
      end else if (period_start) begin
        clear_remaining[k] <= (offset < 4'd8) ? 4'(CLEAR_STEPS) : 4'(CLEAR_STEPS - 1);
        clear_next[k] <= slot_quotient + SYNDROME_ADDR_W'(wrapped);
      end else if (clearing_pair && clear_valid[k]) begin
        clear_remaining[k] <= clear_remaining[k] - 1'b1;
        clear_next[k] <= clear_next[k] + 1'b1;
      end
    end

    assign clear_lane_done[k] = (clear_remaining[k] == '0);
    assign clear_pending[k] = clearing_all || (clearing_pair && !clear_lane_done[k]);
    assign clear_address[k] = clearing_all ? clear_all_address : clear_next[k];
  end

  // A row of the incoming pair may update only a word that its lane has
  // cleared; the lane clears its words in address order. The row is known
  // by its own pair number, because a row that entered its port as the
  // current pair belongs to the previous pair after a slide and must not
  // wait for the new slot's clear. Even words of a column deposit live in
  // even lanes and odd words in odd ones, so each lane sees one column port
  // and keeps four requesters.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < SYNDROME_MACROS; k++) begin
        eligible[p][k] = port_valid[p] && port_lane[p][k] && !clearing_all && !(p < 2 && k % 2 != p);
        if (p == 2 && port_seq[p] == cur_seq && clearing_pair && port_address[p] >= clear_address[k]) begin
          eligible[p][k] = 1'b0;
        end
      end
    end
  end

  // deposits of older pairs never wait for the clear
  logic [2:0] older_deposit_held;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      older_deposit_held[p] = port_valid[p] && port_seq[p] != cur_seq && !clearing_all
                           && eligible[p] != port_lane[p];
    end
  end

  older_deposit_free : assert property (@(posedge clk) disable iff (!rst_n) older_deposit_held == '0);

  // a slot clear ends within its period, so the next clear never starts over an unfinished one
  clear_within_period : assert property (@(posedge clk) disable iff (!rst_n) period_start |-> !clearing_pair);

  // grant each lane to one port, in port order
  always_comb begin
    logic taken;
    grant = '0;
    for (int k = 0; k < SYNDROME_MACROS; k++) begin
      taken = !lane_update_ready[k];
      for (int p = 0; p < PORTS; p++) begin
        if (eligible[p][k] && !taken) begin
          grant[p][k] = 1'b1;
          taken = 1'b1;
        end
      end
    end
  end

  // updates go ahead of the clear, which takes the lane's idle cycles
  always_comb begin
    for (int k = 0; k < SYNDROME_MACROS; k++) begin
      clear_valid[k] = clear_pending[k] && !(lane_update_valid[k] && lane_update_ready[k]);
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_ready[p] = |grant[p];
    end
  end

  // a deposit waited for its lane in the last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_waiting <= 1'b0;
    end else begin
      update_waiting <= (port_valid[2:0] & ~port_ready[2:0]) != '0;
    end
  end

  // own and crossing updates of each visit not yet in their lanes
  assign update_busy = port_marked[3] | port_marked[4] | port_marked[5];

  always_comb begin
    for (int k = 0; k < SYNDROME_MACROS; k++) begin
      lane_update_valid[k] = 1'b0;
      lane_update_address[k] = '0;
      lane_update_xor[k] = '0;
      lane_update_set[k] = '0;
      lane_update_seq[k] = '0;
      for (int p = 0; p < PORTS; p++) begin
        lane_update_valid[k] = lane_update_valid[k] | eligible[p][k];
        if (grant[p][k]) begin
          lane_update_address[k] = lane_update_address[k] | port_address[p];
          lane_update_xor[k] = lane_update_xor[k] | port_xor[p];
          lane_update_set[k] = lane_update_set[k] | port_set[p];
          lane_update_seq[k] = lane_update_seq[k] | port_seq[p];
        end
      end
    end
  end

  // no update reaches a word of the incoming pair before its clear
  logic [SYNDROME_MACROS-1:0] update_before_clear;

  always_comb begin
    for (int k = 0; k < SYNDROME_MACROS; k++) begin
      update_before_clear[k] = lane_update_valid[k] && lane_update_ready[k]
                            && lane_update_seq[k] == cur_seq
                            && (period_start || (clearing_pair && lane_update_address[k] >= clear_address[k]));
    end
  end

  cleared_before_update : assert property (@(posedge clk) disable iff (!rst_n) update_before_clear == '0);

  for (genvar k = 0; k < SYNDROME_MACROS; k++) begin : g_lane
    fec_syndrome_lane u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .cur_seq            (cur_seq),
      .sweep_read         (sweep_read[k]),
      .sweep_address      (sweep_address[k]),
      .read_data          (sweep_data[k]),
      .clear_valid        (clear_valid[k]),
      .clear_address      (clear_address[k]),
      .update_valid       (lane_update_valid[k]),
      .update_ready       (lane_update_ready[k]),
      .update_address     (lane_update_address[k]),
      .update_xor         (lane_update_xor[k]),
      .update_set         (lane_update_set[k]),
      .update_seq         (lane_update_seq[k]),
      .bank_read_enable   (bank_read_enable[k]),
      .bank_read_address  (bank_read_address[k]),
      .bank_read_data     (bank_read_data[k]),
      .bank_write_enable  (bank_write_enable[k]),
      .bank_write_address (bank_write_address[k]),
      .bank_write_data    (bank_write_data[k])
    );
  end

endmodule
