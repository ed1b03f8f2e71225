// Syndrome update lane

module fec_syndrome_lane
  import fec_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SEQ_W-1:0]           cur_seq,

  // sweep read, ahead of every update
  input  logic                       sweep_read,
  input  logic [SYNDROME_ADDR_W-1:0] sweep_address,
  output logic [63:0]                read_data,

  // clear write, ahead of updates
  input  logic                       clear_valid,
  input  logic [SYNDROME_ADDR_W-1:0] clear_address,

  // read-modify-write update
  input  logic                       update_valid,
  output logic                       update_ready,
  input  logic [SYNDROME_ADDR_W-1:0] update_address,
  input  logic [1:0][SYNDROME_W-1:0] update_xor,
  input  logic [1:0][1:0]            update_set,
  input  logic [SEQ_W-1:0]           update_seq,

  // macro ports
  output logic                       bank_read_enable,
  output logic [SYNDROME_ADDR_W-1:0] bank_read_address,
  input  logic [63:0]                bank_read_data,
  output logic                       bank_write_enable,
  output logic [SYNDROME_ADDR_W-1:0] bank_write_address,
  output logic [63:0]                bank_write_data
);

  logic                       issue_update;
  logic                       issue_op;
  logic [SYNDROME_ADDR_W-1:0] read_address;
  logic [SYNDROME_ADDR_W-1:0] op_address;

  // modify stage
  logic                       modify_valid;
  logic                       modify_clear;
  logic [SYNDROME_ADDR_W-1:0] modify_address;
  logic [1:0][SYNDROME_W-1:0] modify_xor;
  logic [1:0][1:0]            modify_set;
  logic [SEQ_W-1:0]           modify_seq;
  logic                       forward_write;
  logic                       forward_last;
  logic [63:0]                modified;
  logic [SEQ_W-1:0]           modify_age;

  // write stage and the word written last cycle
  logic                       write_valid;
  logic [SYNDROME_ADDR_W-1:0] write_address;
  logic [63:0]                write_data;
  logic [63:0]                last_data;

  // issue: sweep owns the read port; the clear comes only when no update issues
  assign update_ready = !sweep_read;
  assign issue_update = update_valid && update_ready;
  assign issue_op = issue_update || clear_valid;
  assign read_address = sweep_read ? sweep_address : update_address;
  assign op_address = clear_valid ? clear_address : update_address;

  assign bank_read_enable = sweep_read || issue_update;
  assign bank_read_address = read_address;

  // compare the read with the two write-backs it cannot see
  always_ff @(posedge clk) begin
    forward_write <= modify_valid && (modify_address == read_address);
    forward_last <= write_valid && (write_address == read_address);
  end

  // forward the youngest match, one mux behind the macro
  always_comb begin
    if (forward_write) begin
      read_data = write_data;
    end else if (forward_last) begin
      read_data = last_data;
    end else begin
      read_data = bank_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= issue_op;
    end
  end

  always_ff @(posedge clk) begin
    modify_clear <= clear_valid;
    modify_address <= op_address;
    modify_xor <= update_xor;
    modify_set <= update_set;
    modify_seq <= update_seq;
  end

  // Write back the word unchanged when the pair has left the window, so the
  // write-back stays in the forward path and a concurrent clear keeps its order.
  assign modify_age = cur_seq - modify_seq;

  always_comb begin
    if (modify_clear) begin
      modified = '0;
    end else if (modify_age <= SEQ_W'(PAIRS - 1)) begin
      // slot halves: syndrome bits 29:0, status bits 31:30
      modified = (read_data ^ {2'b00, modify_xor[1], 2'b00, modify_xor[0]})
               | {modify_set[1], 30'd0, modify_set[0], 30'd0};
    end else begin
      modified = read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= modify_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= modify_address;
    write_data <= modified;
    last_data <= write_data;
  end

  assign bank_write_enable = write_valid;
  assign bank_write_address = write_address;
  assign bank_write_data = write_data;

  // Write-back two cycles after its read. An update issued at an edge that samples the reset is
  // dropped, and disable iff reads rst_n after the edge at which it rises, so the antecedent checks it.
  update_write_back : assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(issue_update && rst_n, 2) && $past(rst_n)) |-> (bank_write_enable && (bank_write_address == $past(update_address, 2)))
  );

endmodule
