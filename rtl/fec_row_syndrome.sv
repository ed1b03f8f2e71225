// Row syndrome of the incoming block

module fec_row_syndrome
  import fec_pkg::*;
  import fec_data_field_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  mode,

  // registered input word with its place in the block
  input  logic        word_valid,
  input  logic [127:0] word_data,
  input  logic [1:0]  word_phase,
  input  logic [7:0]  word_row,
  input  logic        word_tag,

  // finished row syndromes
  output logic        syndrome_valid,
  output logic [7:0]  syndrome_row,
  output logic [29:0] syndrome_value,
  output logic        syndrome_tag
);

  // weight of word bit b is alpha^(s * (127 - b)) before the mode scaling
  function automatic logic [3839:0] weight_table();
    logic [3839:0] table_bits;
    logic [9:0] power_one;
    logic [9:0] power_three;
    logic [9:0] power_five;
    power_one = 10'd1;
    power_three = 10'd1;
    power_five = 10'd1;
    for (int index = 127; index >= 0; index--) begin
      table_bits[30 * index +: 30] = {power_five, power_three, power_one};
      power_one = times_alpha(power_one);
      for (int step = 0; step < 3; step++) begin
        power_three = times_alpha(power_three);
      end
      for (int step = 0; step < 5; step++) begin
        power_five = times_alpha(power_five);
      end
    end
    return table_bits;
  endfunction

  localparam logic [3839:0] WEIGHT = weight_table();
  localparam logic [299:0] SCALE_PLUS_128 = syndrome_matrix(128);
  localparam logic [299:0] SCALE_PLUS_64 = syndrome_matrix(64);
  localparam logic [299:0] SCALE_MINUS_64 = syndrome_matrix(ORDER - 64);

  localparam logic [1:0] SCALE_ONE = 2'd0;
  localparam logic [1:0] SCALE_128 = 2'd1;
  localparam logic [1:0] SCALE_64 = 2'd2;
  localparam logic [1:0] SCALE_NEG_64 = 2'd3;

  logic        stage_valid;
  logic [29:0] low_sum;
  logic [29:0] high_sum;
  logic [1:0]  low_scale;
  logic [1:0]  high_scale;
  logic        fresh;
  logic        complete;
  logic        split;
  logic [7:0]  deposit_row;
  logic        stage_tag;

  logic [29:0] low_next;
  logic [29:0] high_next;
  logic [1:0]  low_scale_next;
  logic [1:0]  high_scale_next;
  logic        fresh_next;
  logic        complete_next;
  logic        split_next;
  logic [7:0]  deposit_row_next;

  // sum the weights of both word halves
  always_comb begin
    low_next = '0;
    high_next = '0;
    for (int index = 0; index < 64; index++) begin
      if (word_data[index]) begin
        low_next ^= WEIGHT[30 * index +: 30];
      end
      if (word_data[index + 64]) begin
        high_next ^= WEIGHT[30 * (index + 64) +: 30];
      end
    end
  end

  // decode where the word sits in its rows
  always_comb begin
    low_scale_next = SCALE_ONE;
    high_scale_next = SCALE_ONE;
    fresh_next = 1'b1;
    complete_next = 1'b1;
    split_next = 1'b0;
    deposit_row_next = word_row;
    case (mode)
      MODE_M192: begin
        case (word_phase)
          2'd0: begin
            low_scale_next = SCALE_64;
            high_scale_next = SCALE_64;
            complete_next = 1'b0;
          end
          2'd1: begin
            low_scale_next = SCALE_NEG_64;
            high_scale_next = SCALE_128;
            split_next = 1'b1;
          end
          default: begin
            fresh_next = 1'b0;
            deposit_row_next = word_row + 8'd1;
          end
        endcase
      end
      MODE_M128: begin
      end
      default: begin
        if (word_phase[0] == 1'b0) begin
          low_scale_next = SCALE_128;
          high_scale_next = SCALE_128;
          complete_next = 1'b0;
        end else begin
          fresh_next = 1'b0;
        end
      end
    endcase
  end

  // register the half sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      low_sum <= low_next;
      high_sum <= high_next;
      low_scale <= low_scale_next;
      high_scale <= high_scale_next;
      fresh <= fresh_next;
      complete <= complete_next;
      split <= split_next;
      deposit_row <= deposit_row_next;
      stage_tag <= word_tag;
    end
  end

  // scale the halves for the mode
  function automatic logic [29:0] scaled(input logic [29:0] value, input logic [1:0] select);
    case (select)
      SCALE_128: scaled = apply_syndrome_matrix(SCALE_PLUS_128, value);
      SCALE_64: scaled = apply_syndrome_matrix(SCALE_PLUS_64, value);
      SCALE_NEG_64: scaled = apply_syndrome_matrix(SCALE_MINUS_64, value);
      default: scaled = value;
    endcase
  endfunction

  logic [29:0] low_term;
  logic [29:0] high_term;
  logic [29:0] accumulator;
  logic [29:0] row_total;

  assign low_term = scaled(low_sum, low_scale);
  assign high_term = scaled(high_sum, high_scale);
  assign row_total = (fresh ? 30'd0 : accumulator) ^ low_term ^ high_term;

  // accumulate the row and emit it when complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= stage_valid && (split || complete);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      syndrome_row <= deposit_row;
      syndrome_tag <= stage_tag;
      if (split) begin
        syndrome_value <= accumulator ^ low_term;
        accumulator <= high_term;
      end else begin
        syndrome_value <= row_total;
        accumulator <= row_total;
      end
    end
  end

endmodule
