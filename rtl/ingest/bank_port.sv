module bank_port (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data,
  output logic        write_pending
);

  logic        write_q;
  logic        read_q;
  logic [8:0]  address_q;
  logic [63:0] data_q;

  // these load every cycle because the macro samples them only with an enable
  always_ff @(posedge clk_core) begin
    address_q <= read ? read_address : write_address;
    data_q <= write_data;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      // drain reads only happen after the flush, so the read may win here
      write_q <= write && !read;
      read_q <= read;
    end
  end

  assign write_pending = write_q;

  sram_512x64 u_sram (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (write_q),
    .read_enable  (read_q),
    .address      (address_q),
    .write_data   (data_q),
    .bit_mask     ({64{1'b1}}),
    .read_data    (read_data)
  );

endmodule
