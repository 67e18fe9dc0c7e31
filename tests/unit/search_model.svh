  // INTEGER CORDIC AND POLAR BINNING
  function automatic void polar_model(input int big_x, input int big_y, input int floor_value,
                                      input int shift, output int x, output int z, output int bin,
                                      output int bit_index, output bit used);
    int angles [12] = '{11520, 6801, 3593, 1824, 916, 458, 229, 115, 57, 29, 14, 7};
    int y;
    int x_new;
    int y_new;
    int r;
    if (big_x >= 0) begin
      x = big_x;
      y = big_y;
      z = 0;
    end else if (big_y >= 0) begin
      x = big_y;
      y = -big_x;
      z = 23040;
    end else begin
      x = -big_y;
      y = big_x;
      z = -23040;
    end
    x = x <<< 2;
    y = y <<< 2;
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_new = x + (y >>> i);
        y_new = y - (x >>> i);
        z     = z + angles[i];
      end else begin
        x_new = x - (y >>> i);
        y_new = y + (x >>> i);
        z     = z - angles[i];
      end
      x = x_new;
      y = y_new;
    end
    r         = (x * 9949) >>> 16;
    bin       = (z + 25600) >>> 7;
    bit_index = (r - floor_value) >>> shift;
    used      = (bin >= 0) && (bin <= 399) && (r >= floor_value) && (bit_index <= 63);
  endfunction

  function automatic int popcount64(logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction
