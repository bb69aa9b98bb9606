// Line code of the testbench, written from the interface document
package bauska_bench_code;

  import bauska_pkg::*;

  typedef logic [279:0] beat_t;
  typedef logic [511:0] line_t;
  typedef logic [40:0] check_t;

  // generator polynomial, coefficient k in bit k
  logic [41:0] generator;

  // codeword position of each column, -1 for a spare column
  int column_position[2][280];

  // field on x^10 + x^3 + 1
  int field_exp[2046];
  int field_log[1024];

  function automatic int field_multiply(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return field_exp[field_log[a] + field_log[b]];
  endfunction

  // Build g(x) = (x + 1) m1 m3 m5 m7 as the product of (x + alpha^j) over
  // every conjugate j, then check that every coefficient is binary.
  function automatic int build_code();
    int value;
    int product[42];
    int next[42];
    int degree;
    int root;
    int errors;
    value = 1;
    for (int power = 0; power < 1023; power++) begin
      field_exp[power] = value;
      field_exp[power + 1023] = value;
      field_log[value] = power;
      value = value << 1;
      if ((value & 1024) != 0)
        value = value ^ 'h409;
    end

    for (int k = 0; k < 42; k++)
      product[k] = 0;
    product[0] = 1;
    product[1] = 1;
    degree = 1;
    for (int n = 0; n < 4; n++) begin
      int base;
      base = 2 * n + 1;
      for (int k = 0; k < 10; k++) begin
        root = field_exp[(base << k) % 1023];
        for (int m = 0; m < 42; m++)
          next[m] = 0;
        for (int m = 0; m <= degree; m++) begin
          next[m] = next[m] ^ field_multiply(product[m], root);
          next[m + 1] = next[m + 1] ^ product[m];
        end
        degree++;
        for (int m = 0; m < 42; m++)
          product[m] = next[m];
      end
    end

    errors = 0;
    generator = '0;
    for (int m = 0; m < 42; m++) begin
      if (product[m] > 1)
        errors++;
      generator[m] = product[m][0];
    end

    for (int beat = 0; beat < 2; beat++) begin
      for (int column = 0; column < 280; column++)
        column_position[beat][column] = -1;
      for (int i = 0; i < 256; i++)
        column_position[beat][data_column(i)] = data_position(beat, i);
      for (int s = 0; s < 24; s++)
        column_position[beat][slot_column(s)] = slot_position(beat, s);
    end
    return errors;
  endfunction

  // x^41 d(x) mod g(x), one data bit a step from the top
  function automatic check_t encode(line_t data);
    check_t remainder;
    logic feedback;
    remainder = '0;
    for (int j = 511; j >= 0; j--) begin
      feedback = data[j] ^ remainder[40];
      remainder = remainder << 1;
      if (feedback)
        remainder = remainder ^ generator[40:0];
    end
    return remainder;
  endfunction

  function automatic beat_t beat_of(line_t data, check_t check, int beat);
    beat_t value;
    int position;
    value = '0;
    for (int column = 0; column < 280; column++) begin
      position = column_position[beat][column];
      if (position >= 41)
        value[column] = data[position - 41];
      else if (position >= 0)
        value[column] = check[position];
    end
    return value;
  endfunction

  function automatic line_t data_of(beat_t beat0, beat_t beat1);
    line_t value;
    for (int i = 0; i < 256; i++) begin
      value[i] = beat0[data_column(i)];
      value[256 + i] = beat1[data_column(i)];
    end
    return value;
  endfunction

  function automatic check_t check_of(beat_t beat0, beat_t beat1);
    check_t value;
    for (int s = 0; s < 24; s++) begin
      if (slot_position(0, s) >= 0)
        value[slot_position(0, s)] = beat0[slot_column(s)];
      if (slot_position(1, s) >= 0)
        value[slot_position(1, s)] = beat1[slot_column(s)];
    end
    return value;
  endfunction

  // Two beats form a codeword when their check bits match their data bits.
  // The code's distance is 10, so any 1 to 9 wrong bits in the coded
  // columns break it, and spare columns do not count.
  function automatic logic is_codeword(beat_t beat0, beat_t beat1);
    return encode(data_of(beat0, beat1)) == check_of(beat0, beat1);
  endfunction

  // spare columns of a beat as a mask
  function automatic beat_t spare_mask(int beat);
    beat_t value;
    for (int column = 0; column < 280; column++)
      value[column] = (column_position[beat][column] < 0);
    return value;
  endfunction

  // wrong bits among the coded columns
  function automatic int coded_weight(beat_t flips0, beat_t flips1);
    return $countones(flips0 & ~spare_mask(0)) + $countones(flips1 & ~spare_mask(1));
  endfunction

  // 32-bit word k of the memory's first copy of a line, as the model has it
  function automatic logic [31:0] memory_word(logic [31:0] line, int k);
    logic [31:0] x;
    x = line * 32'h9E3779B1 + (k + 1) * 32'h85EBCA6B;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic line_t memory_line(logic [31:0] line);
    line_t value;
    for (int k = 0; k < 16; k++)
      value[32 * k +: 32] = memory_word(line, k);
    return value;
  endfunction

endpackage
