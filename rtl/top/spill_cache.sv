// Spill cache: two pairs of 256 x 128 SRAMs, each pair holding 256 beats of 256 bits.
module spill_cache (
  input  logic              clock,
  input  logic              reset,
  input  logic              test_enable,

  // COMMANDS FOR THE NEXT CYCLE
  input  logic [1:0]        access_valid,
  input  logic [1:0]        access_write,
  input  logic [1:0][7:0]   access_address,
  input  logic [1:0]        drain_select,     // partition of the written beat
  input  logic [3:0][255:0] drain_data,

  // READ DATA, VALID IN THE CYCLE AFTER THE SRAM TAKES THE READ
  output logic [1:0][255:0] read_data
);

  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][7:0]  sram_address;
  logic [255:0]     write_data;
  logic             write_enable;
  logic             write_clock;

  // COMMAND REGISTERS
  always_ff @(posedge clock) begin
    if (reset) begin
      sram_enable <= 2'b00;
    end else begin
      sram_enable <= access_valid;
    end
  end

  always_ff @(posedge clock) begin
    sram_write <= access_write;
    sram_address <= access_address;
  end

  // WRITE DATA
  // Only one drain is open, so a single register serves both pairs.
  assign write_enable = |(access_valid & access_write);

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= drain_data[drain_select];
  end

  // PAIRS
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    sram_256x128 u_low (
      .clock      (clock),
      .enable     (sram_enable[pair]),
      .write      (sram_write[pair]),
      .address    (sram_address[pair]),
      .write_data (write_data[127:0]),
      .read_data  (read_data[pair][127:0])
    );

    sram_256x128 u_high (
      .clock      (clock),
      .enable     (sram_enable[pair]),
      .write      (sram_write[pair]),
      .address    (sram_address[pair]),
      .write_data (write_data[255:128]),
      .read_data  (read_data[pair][255:128])
    );
  end

endmodule
