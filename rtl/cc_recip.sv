module cc_recip (
  input  logic [23:0] value,
  output logic [11:0] recip,
  output logic [4:0]  shift
);

  // table at the middle of each of 128 intervals, rounded
  function automatic logic [11:0] table_entry(input int index);
    int quotient;
    quotient = 2097152 / (257 + 2 * index);
    return 12'((quotient + 1) >> 1);
  endfunction

  logic [11:0] recip_table [128];

  for (genvar entry = 0; entry < 128; entry++) begin : g_table
    assign recip_table[entry] = table_entry(entry);
  end

  // leading one
  // A zero value gives shift 0 and index 0, which is the reciprocal of 1.
  always_comb begin
    shift = 5'd0;
    for (int bit_index = 1; bit_index < 24; bit_index++) begin
      if (value[bit_index]) begin
        shift = 5'(bit_index);
      end
    end
  end

  // seven bits below the leading one
  logic [6:0] index;

  assign index = 7'((value << (5'd23 - shift)) >> 16);

  assign recip = recip_table[index];

endmodule
