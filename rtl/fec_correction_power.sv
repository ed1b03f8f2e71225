// Crossing syndrome power table

module fec_correction_power
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic [7:0]            degree,
  output logic [SYNDROME_W-1:0] power
);

  typedef logic [255:0][SYNDROME_W-1:0] power_table_t;

  function automatic logic [GF_W-1:0] multiply(input logic [GF_W-1:0] a, input logic [GF_W-1:0] b);
    logic [2*GF_W-2:0] product;
    product = '0;
    for (int i = 0; i < GF_W; i++) begin
      product = product ^ ({(2*GF_W-1){b[i]}} & ((2*GF_W-1)'(a) << i));
    end
    for (int k = 2 * GF_W - 2; k >= GF_W; k--) begin
      product = product ^ ({(2*GF_W-1){product[k]}} & ((2*GF_W-1)'(FIELD_POLY) << (k - GF_W)));
    end
    return product[GF_W-1:0];
  endfunction

  // {alpha^5d, alpha^3d, alpha^d} for d = 0..255
  function automatic power_table_t build_table();
    power_table_t table_value;
    logic [GF_W-1:0] first;
    logic [GF_W-1:0] third;
    logic [GF_W-1:0] fifth;
    logic [GF_W-1:0] alpha_cubed;
    logic [GF_W-1:0] alpha_fifth;
    alpha_cubed = 10'd8;
    alpha_fifth = 10'd32;
    first = 10'd1;
    third = 10'd1;
    fifth = 10'd1;
    for (int d = 0; d < 256; d++) begin
      table_value[d] = {fifth, third, first};
      first = multiply(first, 10'd2);
      third = multiply(third, alpha_cubed);
      fifth = multiply(fifth, alpha_fifth);
    end
    return table_value;
  endfunction

  localparam power_table_t POWER_TABLE = build_table();

  always_ff @(posedge clk) begin
    power <= POWER_TABLE[degree];
  end

endmodule
