`timescale 1ns / 1ps
// Mannheim-FEC testbench reference code

package mannheim_fec_tb_pkg;

  // modes and block sizes
  localparam logic [1:0] MODE_M256 = 2'd0;
  localparam logic [1:0] MODE_M192 = 2'd1;
  localparam logic [1:0] MODE_M128 = 2'd2;

  function automatic int width_of(input logic [1:0] mode);
    case (mode)
      MODE_M192: return 192;
      MODE_M128: return 128;
      default: return 256;
    endcase
  endfunction

  function automatic int words_of(input logic [1:0] mode);
    int m;
    m = width_of(mode);
    return m * m / 128;
  endfunction

  function automatic int period_of(input logic [1:0] mode);
    case (mode)
      MODE_M192: return 384;
      MODE_M128: return 256;
      default: return 512;
    endcase
  endfunction

  function automatic int payload_words_of(input logic [1:0] mode);
    int m;
    m = width_of(mode);
    return m * (m - 30) / 128;
  endfunction

  // field GF(2^10), x^10 + x^3 + 1, and the generator of the code
  localparam logic [10:0] FIELD_POLY = 11'h409;
  localparam logic [30:0] GENERATOR = 31'h50a91113;

  logic [9:0] gf_exp[0:1022];
  int gf_log[0:1023];

  // x^d mod g(x) and the syndromes of a single bit of degree d
  logic [29:0] remainder_of_degree[0:511];
  logic [29:0] syndrome_of_degree[0:511];

  // pseudo-random source shared by the generators
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic void seed_random(input longint unsigned seed);
    random_state = seed ^ 64'h9e3779b97f4a7c15;
    if (random_state == 0) begin
      random_state = 64'h1;
    end
    repeat (4) void'(next_random());
  endfunction

  function automatic logic [31:0] next_random();
    logic [63:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state = x;
    return x[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // payload source, the Galois LFSR of the golden block files
  localparam logic [31:0] GOLDEN_SEED = 32'h2f6e4a13;
  localparam logic [31:0] PAYLOAD_TAPS = 32'h80200003;

  logic [31:0] payload_state = GOLDEN_SEED;

  function automatic logic next_payload_bit();
    logic out;
    out = payload_state[0];
    payload_state = payload_state >> 1;
    if (out) begin
      payload_state = payload_state ^ PAYLOAD_TAPS;
    end
    return out;
  endfunction

  // Build the field and code tables
  function automatic void build_tables();
    logic [10:0] element;
    logic [30:0] remainder;
    element = 11'd1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = element[9:0];
      element = element << 1;
      if (element[10]) begin
        element = element ^ FIELD_POLY;
      end
    end
    for (int i = 0; i < 1024; i++) begin
      gf_log[i] = -1;
    end
    for (int i = 0; i < 1023; i++) begin
      gf_log[gf_exp[i]] = i;
    end

    remainder = 31'd1;
    for (int d = 0; d < 512; d++) begin
      remainder_of_degree[d] = remainder[29:0];
      remainder = remainder << 1;
      if (remainder[30]) begin
        remainder = remainder ^ GENERATOR;
      end
    end

    for (int d = 0; d < 512; d++) begin
      syndrome_of_degree[d] = {gf_exp[(5 * d) % 1023], gf_exp[(3 * d) % 1023], gf_exp[d % 1023]};
    end
  endfunction

  function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
    if (a == 0 || b == 0) begin
      return 10'd0;
    end
    return gf_exp[(gf_log[a] + gf_log[b]) % 1023];
  endfunction

  function automatic logic [9:0] gf_div(input logic [9:0] a, input logic [9:0] b);
    if (a == 0) begin
      return 10'd0;
    end
    return gf_exp[(gf_log[a] - gf_log[b] + 1023) % 1023];
  endfunction

  function automatic logic [9:0] gf_power(input logic [9:0] a, input int e);
    if (a == 0) begin
      return 10'd0;
    end
    return gf_exp[(gf_log[a] * e) % 1023];
  endfunction

  // Decode one syndrome against the first length degrees
  // A result is accepted only when the locator has as many distinct roots among those degrees as its order
  // and the roots reproduce every syndrome. Pass 2m for the shortened code, 1023 for the full-length one.
  function automatic bit decode_syndrome(input logic [29:0] syndrome, input int length, output int count,
                                         output int degree[3]);
    logic [9:0] s1;
    logic [9:0] s3;
    logic [9:0] s5;
    logic [9:0] determinant;
    logic [9:0] sigma1;
    logic [9:0] sigma2;
    logic [9:0] sigma3;
    logic [9:0] x;
    logic [9:0] value;
    logic [9:0] check1;
    logic [9:0] check3;
    logic [9:0] check5;
    int order;
    int roots;

    s1 = syndrome[9:0];
    s3 = syndrome[19:10];
    s5 = syndrome[29:20];
    count = 0;
    degree[0] = 0;
    degree[1] = 0;
    degree[2] = 0;
    if (syndrome == 0) begin
      return 1'b1;
    end

    determinant = gf_power(s1, 3) ^ s3;
    if (determinant == 0) begin
      if (s1 == 0) begin
        return 1'b0;
      end
      sigma1 = s1;
      sigma2 = 0;
      sigma3 = 0;
    end else begin
      sigma1 = s1;
      sigma2 = gf_div(gf_mul(gf_mul(s1, s1), s3) ^ s5, determinant);
      sigma3 = determinant ^ gf_mul(s1, sigma2);
    end
    order = (sigma3 != 0) ? 3 : (sigma2 != 0) ? 2 : 1;

    // roots X = alpha^d solve X^3 + sigma1 X^2 + sigma2 X + sigma3 = 0
    roots = 0;
    for (int d = 0; d < length; d++) begin
      x = gf_exp[d];
      if (order == 3) begin
        value = gf_power(x, 3) ^ gf_mul(sigma1, gf_mul(x, x)) ^ gf_mul(sigma2, x) ^ sigma3;
      end else if (order == 2) begin
        value = gf_mul(x, x) ^ gf_mul(sigma1, x) ^ sigma2;
      end else begin
        value = x ^ sigma1;
      end
      if (value == 0) begin
        if (roots < 3) begin
          degree[roots] = d;
        end
        roots++;
      end
    end
    if (roots != order) begin
      return 1'b0;
    end

    check1 = 0;
    check3 = 0;
    check5 = 0;
    for (int k = 0; k < order; k++) begin
      check1 ^= gf_exp[degree[k] % 1023];
      check3 ^= gf_exp[(3 * degree[k]) % 1023];
      check5 ^= gf_exp[(5 * degree[k]) % 1023];
    end
    if (check1 != s1 || check3 != s3 || check5 != s5) begin
      return 1'b0;
    end
    count = order;
    return 1'b1;
  endfunction

endpackage
