// GF(2^10) arithmetic and tables

package fec_gf_pkg;

  typedef logic [fec_pkg::GF_W-1:0] gf_t;
  typedef logic [1023:0][fec_pkg::GF_W-1:0] gf_table_t;
  typedef logic [1023:0][2*fec_pkg::GF_W-1:0] gf_pair_table_t;

  // product reduced by x^10 + x^3 + 1
  function automatic gf_t gf_multiply(input gf_t a, input gf_t b);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < 10; i++) begin
      product = product ^ ({19{b[i]}} & (19'(a) << i));
    end
    for (int k = 18; k >= 10; k--) begin
      product = product ^ ({19{product[k]}} & (19'(fec_pkg::FIELD_POLY) << (k - 10)));
    end
    return product[9:0];
  endfunction

  function automatic gf_t gf_alpha_power(input int exponent);
    gf_t value;
    value = 10'd1;
    for (int i = 0; i < exponent % 1023; i++) begin
      value = gf_multiply(value, 10'd2);
    end
    return value;
  endfunction

  // multiply by a constant as a linear map
  function automatic gf_t gf_scale(input gf_t x, input gf_t constant);
    gf_t value;
    gf_t image;
    value = '0;
    image = constant;
    for (int i = 0; i < 10; i++) begin
      value = value ^ ({10{x[i]}} & image);
      image = gf_multiply(image, 10'd2);
    end
    return value;
  endfunction

  // square as a linear map
  function automatic gf_t gf_square(input gf_t x);
    gf_t value;
    gf_t image;
    value = '0;
    image = 10'd1;
    for (int i = 0; i < 10; i++) begin
      value = value ^ ({10{x[i]}} & image);
      image = gf_multiply(image, 10'd4);
    end
    return value;
  endfunction

  function automatic gf_t gf_cube(input gf_t x);
    return gf_multiply(gf_square(x), x);
  endfunction

  function automatic gf_t gf_fifth(input gf_t x);
    return gf_multiply(gf_square(gf_square(x)), x);
  endfunction

  // logarithm, 0 maps to 0
  function automatic gf_table_t build_log_table();
    gf_table_t table_value;
    gf_t x;
    for (int i = 0; i < 1024; i++) begin
      table_value[i] = '0;
    end
    x = 10'd1;
    for (int i = 0; i < 1023; i++) begin
      table_value[x] = 10'(i);
      x = gf_multiply(x, 10'd2);
    end
    return table_value;
  endfunction

  // y with y^2 = 1/x, 0 maps to 0
  function automatic gf_table_t build_inverse_root_table();
    gf_table_t table_value;
    gf_t x;
    gf_t root;
    gf_t root_step;
    for (int i = 0; i < 1024; i++) begin
      table_value[i] = '0;
    end
    x = 10'd1;
    root = 10'd1;
    root_step = gf_alpha_power(511);
    for (int i = 0; i < 1023; i++) begin
      table_value[x] = root;
      x = gf_multiply(x, 10'd2);
      root = gf_multiply(root, root_step);
    end
    return table_value;
  endfunction

  // one y with y^3 = x, 0 where x is no cube
  function automatic gf_table_t build_cube_root_table();
    gf_table_t table_value;
    gf_t cube;
    gf_t root;
    gf_t cube_step;
    for (int i = 0; i < 1024; i++) begin
      table_value[i] = '0;
    end
    cube = 10'd1;
    root = 10'd1;
    cube_step = gf_alpha_power(3);
    for (int i = 0; i < 341; i++) begin
      table_value[cube] = root;
      cube = gf_multiply(cube, cube_step);
      root = gf_multiply(root, 10'd2);
    end
    return table_value;
  endfunction

  // two roots {u1, u0} of u^3 + u = k, 0 unless k has three distinct roots
  function automatic gf_pair_table_t build_cubic_table();
    gf_pair_table_t table_value;
    gf_t k;
    for (int i = 0; i < 1024; i++) begin
      table_value[i] = '0;
    end
    for (int u = 1; u < 1024; u++) begin
      k = gf_multiply(gf_multiply(10'(u), 10'(u)), 10'(u)) ^ 10'(u);
      if (k != 0) begin
        if (table_value[k][9:0] == 0) begin
          table_value[k][9:0] = 10'(u);
        end else if (table_value[k][19:10] == 0) begin
          table_value[k][19:10] = 10'(u);
        end
      end
    end

    // keep constants with three roots, the third being u0 + u1
    for (int i = 0; i < 1024; i++) begin
      if (table_value[i][19:10] == 0) begin
        table_value[i] = '0;
      end
    end
    return table_value;
  endfunction

  localparam gf_table_t GF_LOG = build_log_table();
  localparam gf_table_t GF_INVERSE_ROOT = build_inverse_root_table();
  localparam gf_table_t GF_CUBE_ROOT = build_cube_root_table();
  localparam gf_pair_table_t GF_CUBIC_ROOTS = build_cubic_table();

  // primitive cube root of unity
  localparam gf_t GF_OMEGA = gf_alpha_power(341);
  localparam gf_t GF_OMEGA_SQUARED = gf_alpha_power(682);

endpackage
