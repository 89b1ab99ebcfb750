// Bit positions of the extended Hamming code over 57 data bits.
package secded_pkg;

  // Data bit i takes the i-th Hamming position from 3 to 63 that is not a
  // power of two; the six check bits hold positions 1, 2, 4, 8, 16 and 32.
  function automatic logic [341:0] data_positions();
    logic [341:0] positions;
    int           index;
    positions = '0;
    index = 0;
    for (int place = 3; place < 64; place++) begin
      if ((place & (place - 1)) != 0) begin
        positions[6*index +: 6] = place[5:0];
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [341:0] POSITION = data_positions();

endpackage
