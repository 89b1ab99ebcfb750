// Single error correction and double error detection of a 64-bit stored word.
module secded_decode (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic        single_error,
  output logic        double_error
);

  logic [5:0] syndrome;
  logic       odd;

  secded_syndrome u_syndrome (
    .word     (word),
    .syndrome (syndrome),
    .odd      (odd)
  );

  secded_correct u_correct (
    .stored       (word[56:0]),
    .syndrome     (syndrome),
    .odd          (odd),
    .data         (data),
    .single_error (single_error),
    .double_error (double_error)
  );

endmodule
