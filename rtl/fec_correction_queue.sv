// Decoder result queue

module fec_correction_queue #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign out_valid = (count != '0);

  // read through a select, so no pointer value reads past the last entry
  always_comb begin
    out_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == POINTER_W'(e)) begin
        out_data = out_data | entry[e];
      end
    end
  end

  // the scheduler's credits keep the queue from overflowing
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) push |-> (count < (POINTER_W + 1)'(DEPTH) || pop));

endmodule
