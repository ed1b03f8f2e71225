// Component decoder

module fec_decoder
  import fec_pkg::*;
  import fec_gf_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            mode,

  input  logic                  in_valid,
  input  logic [SYNDROME_W-1:0] in_syndrome,
  input  logic [TAG_W-1:0]      in_tag,

  output logic                  out_valid,
  output logic [TAG_W-1:0]      out_tag,
  output logic [SYNDROME_W-1:0] out_syndrome,
  output logic                  out_fail,
  output logic [1:0]            out_count,
  output logic [POSITION_W-1:0] out_position [3]
);

  // Cycles from in_valid to out_valid
  localparam int LATENCY = 10;
  localparam int STAGES = LATENCY - 1;

  // valid, tag and syndrome travel down the pipeline
  logic                  valid [STAGES+1];
  logic [TAG_W-1:0]      tag [STAGES+1];
  logic [SYNDROME_W-1:0] syndrome [STAGES+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= STAGES; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int s = 1; s <= STAGES; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    syndrome[0] <= in_syndrome;
    for (int s = 1; s <= STAGES; s++) begin
      tag[s] <= tag[s-1];
      syndrome[s] <= syndrome[s-1];
    end
  end

  // Stage 1: delta = S1^3 + S3, epsilon = S1^5 + S5
  gf_t s1_input;
  gf_t s3_input;
  gf_t s5_input;
  gf_t delta_1;
  gf_t epsilon_1;

  assign s1_input = syndrome[0][9:0];
  assign s3_input = syndrome[0][19:10];
  assign s5_input = syndrome[0][29:20];

  always_ff @(posedge clk) begin
    delta_1 <= gf_cube(s1_input) ^ s3_input;
    epsilon_1 <= gf_fifth(s1_input) ^ s5_input;
  end

  // Stage 2: product for one shared inversion, cube root for epsilon = 0
  gf_t delta_2;
  gf_t epsilon_2;
  gf_t product_2;
  gf_t cube_root_2;
  logic delta_zero_2;
  logic epsilon_zero_2;
  logic s1_zero_2;

  always_ff @(posedge clk) begin
    delta_2 <= delta_1;
    epsilon_2 <= epsilon_1;
    product_2 <= gf_multiply(delta_1, epsilon_1);
    cube_root_2 <= GF_CUBE_ROOT[delta_1];
    delta_zero_2 <= delta_1 == '0;
    epsilon_zero_2 <= epsilon_1 == '0;
    s1_zero_2 <= syndrome[1][9:0] == '0;
  end

  // Stage 3: inverse root of delta * epsilon
  gf_t delta_3;
  gf_t epsilon_3;
  gf_t inverse_root_3;
  gf_t cube_root_3;
  logic delta_zero_3;
  logic epsilon_zero_3;
  logic s1_zero_3;

  always_ff @(posedge clk) begin
    delta_3 <= delta_2;
    epsilon_3 <= epsilon_2;
    inverse_root_3 <= GF_INVERSE_ROOT[product_2];
    cube_root_3 <= cube_root_2;
    delta_zero_3 <= delta_zero_2;
    epsilon_zero_3 <= epsilon_zero_2;
    s1_zero_3 <= s1_zero_2;
  end

  // Stage 4: root scale sqrt(epsilon / delta) and the inverse root cubed
  gf_t delta_4;
  gf_t scale_4;
  gf_t inverse_root_cube_4;
  gf_t cube_root_4;
  logic delta_zero_4;
  logic epsilon_zero_4;
  logic s1_zero_4;

  always_ff @(posedge clk) begin
    delta_4 <= delta_3;
    scale_4 <= gf_multiply(epsilon_3, inverse_root_3);
    inverse_root_cube_4 <= gf_cube(inverse_root_3);
    cube_root_4 <= cube_root_3;
    delta_zero_4 <= delta_zero_3;
    epsilon_zero_4 <= epsilon_zero_3;
    s1_zero_4 <= s1_zero_3;
  end

  // Stage 5: constant of the normalized cubic u^3 + u = k
  gf_t scale_5;
  gf_t cubic_constant_5;
  gf_t cube_root_5;
  logic delta_zero_5;
  logic epsilon_zero_5;
  logic s1_zero_5;

  always_ff @(posedge clk) begin
    scale_5 <= scale_4;
    cubic_constant_5 <= gf_multiply(gf_square(gf_square(delta_4)), inverse_root_cube_4);
    cube_root_5 <= cube_root_4;
    delta_zero_5 <= delta_zero_4;
    epsilon_zero_5 <= epsilon_zero_4;
    s1_zero_5 <= s1_zero_4;
  end

  // Stage 6: roots of the normalized cubic
  gf_t scale_6;
  gf_t cubic_root_6 [2];
  gf_t cube_root_6;
  logic delta_zero_6;
  logic epsilon_zero_6;
  logic s1_zero_6;

  always_ff @(posedge clk) begin
    scale_6 <= scale_5;
    cubic_root_6[0] <= GF_CUBIC_ROOTS[cubic_constant_5][9:0];
    cubic_root_6[1] <= GF_CUBIC_ROOTS[cubic_constant_5][19:10];
    cube_root_6 <= cube_root_5;
    delta_zero_6 <= delta_zero_5;
    epsilon_zero_6 <= epsilon_zero_5;
    s1_zero_6 <= s1_zero_5;
  end

  // Stage 7: error locators
  gf_t s1_6;
  gf_t shifted_root [3];
  logic roots_found;
  gf_t locator_7 [3];
  logic located_7;

  assign s1_6 = syndrome[6][9:0];

  // Locators are the roots of z^3 + S1 z^2 + sigma2 z + sigma3, found as S1 + w for the roots w of
  // w^3 + a w + delta = 0 with a = epsilon / delta. One locator of zero means sigma3 = 0 (degree 2).
  always_comb begin
    if (epsilon_zero_6) begin
      shifted_root[0] = cube_root_6;
      shifted_root[1] = gf_scale(cube_root_6, GF_OMEGA);
      shifted_root[2] = gf_scale(cube_root_6, GF_OMEGA_SQUARED);
      roots_found = cube_root_6 != '0;
    end else begin
      shifted_root[0] = gf_multiply(scale_6, cubic_root_6[0]);
      shifted_root[1] = gf_multiply(scale_6, cubic_root_6[1]);
      shifted_root[2] = shifted_root[0] ^ shifted_root[1];
      roots_found = cubic_root_6[0] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (delta_zero_6) begin
      locator_7[0] <= s1_6;
      locator_7[1] <= '0;
      locator_7[2] <= '0;
      located_7 <= !s1_zero_6;
    end else begin
      for (int i = 0; i < 3; i++) begin
        locator_7[i] <= shifted_root[i] ^ s1_6;
      end
      located_7 <= roots_found;
    end
  end

  // Stage 8: degrees and the syndromes of the found pattern
  logic [GF_W-1:0] degree_8 [3];
  logic present_8 [3];
  logic located_8;
  gf_t check_s1_8;
  gf_t check_s3_8;
  gf_t check_s5_8;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      degree_8[i] <= GF_LOG[locator_7[i]];
      present_8[i] <= locator_7[i] != '0;
    end
    located_8 <= located_7;
    check_s1_8 <= locator_7[0] ^ locator_7[1] ^ locator_7[2];
    check_s3_8 <= gf_cube(locator_7[0]) ^ gf_cube(locator_7[1]) ^ gf_cube(locator_7[2]);
    check_s5_8 <= gf_fifth(locator_7[0]) ^ gf_fifth(locator_7[1]) ^ gf_fifth(locator_7[2]);
  end

  // Stage 9: positions, range and acceptance
  logic [GF_W-1:0] code_length;
  logic [GF_W-1:0] position [3];
  logic in_range;
  logic syndromes_match;
  logic accept;
  logic [1:0] found_count;

  assign code_length = {block_width(mode), 1'b0};

  always_comb begin
    in_range = 1'b1;
    found_count = '0;
    for (int i = 0; i < 3; i++) begin
      position[i] = code_length - 10'd1 - degree_8[i];
      if (present_8[i] && degree_8[i] >= code_length) begin
        in_range = 1'b0;
      end
      found_count = found_count + 2'(present_8[i]);
    end
    syndromes_match = {check_s5_8, check_s3_8, check_s1_8} == syndrome[8];
    accept = located_8 && in_range && syndromes_match;
  end

  // Pack present positions to the front. At most one locator is zero.
  always_ff @(posedge clk) begin
    out_fail <= !accept;
    out_count <= accept ? found_count : 2'd0;
    out_position[0] <= present_8[0] ? position[0][8:0] : position[1][8:0];
    out_position[1] <= present_8[0] && present_8[1] ? position[1][8:0] : position[2][8:0];
    out_position[2] <= position[2][8:0];
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];
  assign out_syndrome = syndrome[STAGES];

endmodule
