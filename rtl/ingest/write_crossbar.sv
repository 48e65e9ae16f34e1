module write_crossbar (
  input  logic [1:0]       window_turn,
  input  logic [3:0][63:0] column_data,
  input  logic [3:0][3:0]  bank_word,
  output logic [3:0][63:0] bank_data
);

  // Window word w sits in column window_turn + w mod 4. The select is
  // turned rather than the data, which keeps 256 bits of multiplexer out.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_data[bank] = 64'd0;
      for (int column = 0; column < 4; column++)
        bank_data[bank] = bank_data[bank] | ({64{bank_word[bank][2'(column) - window_turn]}} & column_data[column]);
    end
  end

endmodule
