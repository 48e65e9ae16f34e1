module write_crossbar (
  input  logic [7:0][31:0] head_hit,
  input  logic [7:0][7:0]  slot_select,
  output logic [3:0][63:0] bank_data
);

  logic [7:0][31:0] slot_data;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      slot_data[position] = 32'd0;
      for (int port = 0; port < 8; port++)
        slot_data[position] = slot_data[position] | ({32{slot_select[position][port]}} & head_hit[port]);
    end
    for (int bank = 0; bank < 4; bank++)
      bank_data[bank] = {slot_data[2 * bank + 1], slot_data[2 * bank]};
  end

endmodule
