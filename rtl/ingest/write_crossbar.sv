module write_crossbar (
  input  logic [3:0][63:0] window_data,
  input  logic [3:0][3:0]  bank_word,
  output logic [3:0][63:0] bank_data
);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_data[bank] = 64'd0;
      for (int w = 0; w < 4; w++)
        bank_data[bank] = bank_data[bank] | ({64{bank_word[bank][w]}} & window_data[w]);
    end
  end

endmodule
