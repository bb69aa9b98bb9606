// GF(2^10) arithmetic and the constant matrices of the line code
package bch_pkg;

  import bauska_pkg::*;

  localparam int FIELD_BITS = 10;
  localparam int FIELD_ORDER = 1023;

  // x^10 = x^3 + 1
  localparam logic [9:0] FIELD_REDUCTION = 10'h009;

  typedef logic [FIELD_BITS-1:0] element_t;

  function automatic element_t times_alpha(element_t value);
    return {value[8:0], 1'b0} ^ (value[9] ? FIELD_REDUCTION : 10'h000);
  endfunction

  function automatic element_t field_multiply(element_t a, element_t b);
    element_t product;
    element_t shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < FIELD_BITS; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = times_alpha(shifted);
    end
    return product;
  endfunction

  // alpha to any integer power, negative ones included
  function automatic element_t alpha_power(int exponent);
    int reduced;
    element_t result;
    element_t square;
    reduced = exponent % FIELD_ORDER;
    if (reduced < 0)
      reduced = reduced + FIELD_ORDER;
    result = 10'd1;
    square = 10'd2;
    for (int i = 0; i < FIELD_BITS; i++) begin
      if (reduced[i])
        result = field_multiply(result, square);
      square = field_multiply(square, square);
    end
    return result;
  endfunction

  // g(x) = (x + 1) m1(x) m3(x) m5(x) m7(x), built from the roots alpha^(j 2^k)
  function automatic logic [CHECK_BITS:0] generator_polynomial();
    logic [10*CHECK_BITS+9:0] coefficient;
    logic [CHECK_BITS:0] result;
    int degree;
    int exponent;
    element_t root;
    coefficient = '0;
    coefficient[9:0] = 10'd1;
    coefficient[19:10] = 10'd1;
    degree = 1;
    for (int j = 1; j < 8; j = j + 2) begin
      exponent = j;
      for (int k = 0; k < FIELD_BITS; k++) begin
        root = alpha_power(exponent);
        for (int i = degree + 1; i > 0; i--)
          coefficient[10*i +: 10] = coefficient[10*(i - 1) +: 10] ^ field_multiply(root, coefficient[10*i +: 10]);
        coefficient[9:0] = field_multiply(root, coefficient[9:0]);
        degree = degree + 1;
        exponent = 2 * exponent;
      end
    end
    for (int i = 0; i <= CHECK_BITS; i++)
      result[i] = coefficient[10*i];
    return result;
  endfunction

  localparam logic [CHECK_BITS:0] GENERATOR = generator_polynomial();

  // Check bit k is the parity of the data bits j whose x^(41 + j) mod g(x) has term k.
  function automatic logic [LINE_BITS-1:0] encoder_row(logic [5:0] k);
    logic [CHECK_BITS-1:0] low;
    logic [CHECK_BITS-1:0] remainder;
    logic [LINE_BITS-1:0] row;
    low = GENERATOR[CHECK_BITS-1:0];
    remainder = low;
    for (int j = 0; j < LINE_BITS; j++) begin
      row[j] = remainder[k];
      remainder = {remainder[CHECK_BITS-2:0], 1'b0} ^ (remainder[CHECK_BITS-1] ? low : '0);
    end
    return row;
  endfunction

  // Row k of the syndrome word over count consecutive codeword positions from first.
  // S_j advances by alpha^j a position, and the parity row is all ones.
  function automatic logic [LINE_BITS-1:0] syndrome_row(int k, int first, int count);
    logic [LINE_BITS-1:0] row;
    element_t value;
    int j;
    row = '0;
    j = 2 * (k / FIELD_BITS) + 1;
    value = alpha_power(j * first);
    for (int i = 0; i < count; i++) begin
      row[i] = (k == CHECK_BITS - 1) ? 1'b1 : value[k % FIELD_BITS];
      for (int step = 0; step < j; step++)
        value = times_alpha(value);
    end
    return row;
  endfunction

  // row k of the product by alpha^exponent: bit i is term k of alpha^(exponent + i)
  function automatic logic [99:0] constant_rows(int exponent);
    logic [99:0] rows;
    element_t column;
    column = alpha_power(exponent);
    for (int i = 0; i < FIELD_BITS; i++) begin
      for (int k = 0; k < FIELD_BITS; k++)
        rows[10*k + i] = column[k];
      column = times_alpha(column);
    end
    return rows;
  endfunction

endpackage
