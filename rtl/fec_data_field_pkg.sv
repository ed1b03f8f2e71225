// GF(2^10) constants for the data side

package fec_data_field_pkg;

  localparam int ORDER = 1023;

  // multiply by alpha, field polynomial x^10 + x^3 + 1
  function automatic logic [9:0] times_alpha(input logic [9:0] value);
    return {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
  endfunction

  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] value;
    value = 10'd1;
    for (int step = 0; step < exponent % ORDER; step++) begin
      value = times_alpha(value);
    end
    return value;
  endfunction

  // columns of the matrix that multiplies by alpha^exponent
  function automatic logic [99:0] scale_matrix(input int exponent);
    logic [99:0] matrix;
    logic [9:0] column;
    column = alpha_power(exponent);
    for (int index = 0; index < 10; index++) begin
      matrix[10 * index +: 10] = column;
      column = times_alpha(column);
    end
    return matrix;
  endfunction

  // multiply without a branch on the data, so an unknown bit stays unknown in simulation too
  function automatic logic [9:0] apply_matrix(input logic [99:0] matrix, input logic [9:0] value);
    logic [9:0] result;
    result = '0;
    for (int index = 0; index < 10; index++) begin
      result ^= matrix[10 * index +: 10] & {10{value[index]}};
    end
    return result;
  endfunction

  // matrices for S1, S3 and S5 of one power: {alpha^(5e), alpha^(3e), alpha^e}
  function automatic logic [299:0] syndrome_matrix(input int exponent);
    return {scale_matrix(5 * exponent), scale_matrix(3 * exponent), scale_matrix(exponent)};
  endfunction

  function automatic logic [29:0] apply_syndrome_matrix(input logic [299:0] matrix, input logic [29:0] value);
    return {apply_matrix(matrix[200 +: 100], value[20 +: 10]),
            apply_matrix(matrix[100 +: 100], value[10 +: 10]),
            apply_matrix(matrix[0 +: 100], value[0 +: 10])};
  endfunction

  // syndrome of one set bit at degree d: {alpha^(5d), alpha^(3d), alpha^d}
  function automatic logic [29:0] bit_syndrome(input int degree);
    return {alpha_power(5 * degree), alpha_power(3 * degree), alpha_power(degree)};
  endfunction

endpackage
