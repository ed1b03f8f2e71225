// Syndrome update request buffer

module fec_syndrome_port
  import fec_pkg::*;
#(
  parameter logic [SYNDROME_MACROS-1:0] LANES = '1
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [9:0]                 in_word,
  input  logic [1:0][SYNDROME_W-1:0] in_xor,
  input  logic [1:0][1:0]            in_set,
  input  logic [SEQ_W-1:0]           in_seq,
  input  logic                       in_mark,
  output logic [1:0]                 marked,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [SYNDROME_MACROS-1:0] out_lane,
  output logic [SYNDROME_ADDR_W-1:0] out_address,
  output logic [1:0][SYNDROME_W-1:0] out_xor,
  output logic [1:0][1:0]            out_set,
  output logic [SEQ_W-1:0]           out_seq
);

  logic [1:0][SYNDROME_MACROS-1:0]           entry_lane;
  logic [1:0][SYNDROME_ADDR_W-1:0]           entry_address;
  logic [1:0][1:0][SYNDROME_W-1:0]           entry_xor;
  logic [1:0][1:0][1:0]                      entry_set;
  logic [1:0][SEQ_W-1:0]                     entry_seq;
  logic [1:0][9:0]                           entry_word;
  logic [1:0]                                mark;
  logic [1:0]                                count;
  logic                                      read_pointer;
  logic                                      write_pointer;
  logic                                      push;
  logic                                      pop;
  logic                                      merge;
  logic                                      tail;
  logic                                      tail_match;
  logic [9:0]                                lane_index;
  logic [SYNDROME_ADDR_W-1:0]                address;
  logic [SYNDROME_MACROS-1:0]                lane;

  // place the word: macro word mod 10, address word / 10
  assign lane_index = in_word % 10'd10;
  assign address = SYNDROME_ADDR_W'(in_word / 10'd10);

  always_comb begin
    lane = '0;
    lane[lane_index[3:0]] = 1'b1;
  end

  // An update of the word that waits alone in the buffer joins it, since
  // updates commute; two rows of one word then take one read-modify-write.
  // The entry takes no update in the cycle that it leaves.
  assign tail = !write_pointer;
  assign tail_match = (count == 2'd1) && !pop && (entry_word[tail] == in_word)
                   && (entry_seq[tail] == in_seq) && (mark[tail] == in_mark);

  assign in_ready = (count != 2'd2);
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign merge = push && tail_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push && !merge) - 2'(pop);
      if (push && !merge) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge) begin
      entry_xor[tail] <= entry_xor[tail] ^ in_xor;
      entry_set[tail] <= entry_set[tail] | in_set;
    end else if (push) begin
      entry_lane[write_pointer] <= lane;
      entry_address[write_pointer] <= address;
      entry_xor[write_pointer] <= in_xor;
      entry_set[write_pointer] <= in_set;
      entry_seq[write_pointer] <= in_seq;
      entry_word[write_pointer] <= in_word;
      mark[write_pointer] <= in_mark;
    end
  end

  // marks of the entries held
  always_comb begin
    marked = '0;
    for (int e = 0; e < 2; e++) begin
      if (count == 2'd2 || (count == 2'd1 && read_pointer == 1'(e))) begin
        marked[mark[e]] = 1'b1;
      end
    end
  end

  assign out_valid = (count != 2'd0);
  assign out_lane = entry_lane[read_pointer] & LANES;
  assign out_address = entry_address[read_pointer];
  assign out_xor = entry_xor[read_pointer];
  assign out_set = entry_set[read_pointer];
  assign out_seq = entry_seq[read_pointer];

  // the port only takes words of the lanes it reaches
  lanes_reached : assert property (@(posedge clk) disable iff (!rst_n) push |-> ((lane & ~LANES) == '0));

endmodule
