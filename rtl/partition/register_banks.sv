// Register banks, each a pair of 64 x 256 SRAMs holding the low and high halves of a 512-bit row.
module register_banks #(
  parameter int BANKS = 4
) (
  input  logic                    clock,
  input  logic [BANKS-1:0]        enable_low,
  input  logic [BANKS-1:0]        enable_high,
  input  logic [BANKS-1:0]        write,
  input  logic [BANKS-1:0][5:0]   address,
  input  logic [BANKS-1:0][511:0] write_data,
  output logic [BANKS-1:0][511:0] read_data
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_64x256 u_low (
      .clock      (clock),
      .enable     (enable_low[b]),
      .write      (write[b]),
      .address    (address[b]),
      .write_data (write_data[b][255:0]),
      .read_data  (read_data[b][255:0])
    );

    sram_64x256 u_high (
      .clock      (clock),
      .enable     (enable_high[b]),
      .write      (write[b]),
      .address    (address[b]),
      .write_data (write_data[b][511:256]),
      .read_data  (read_data[b][511:256])
    );
  end

endmodule
