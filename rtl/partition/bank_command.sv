// Bank command and write-data registers that drive the SRAM pins one cycle after arbitration.
module bank_command #(
  parameter  int BANKS     = 4,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     test_enable,

  // GRANTS
  input  logic                     writeback_grant,
  input  logic [BANKS-1:0]         writeback_bank_grant,
  input  logic [BANKS-1:0]         read0_bank_grant,
  input  logic [BANKS-1:0]         read1_bank_grant,
  input  logic [5:0]               writeback_address,
  input  logic [5:0]               read0_address,
  input  logic [5:0]               read1_address,
  input  logic [511:0]             writeback_data,
  input  logic                     operand0_issue,
  input  logic                     operand1_issue,
  input  logic [BANK_BITS-1:0]     operand0_bank,
  input  logic [BANK_BITS-1:0]     operand1_bank,
  input  logic [5:0]               operand_tag,

  // SPILL BEATS
  input  logic [BANKS-1:0]         beat_grant,
  input  logic [BANKS-1:0][5:0]    beat_address,
  input  logic [BANKS-1:0]         beat_half,
  input  logic [BANKS-1:0][4:0]    beat_index,
  input  logic                     beat_write,
  input  logic [255:0]             beat_write_data,

  // SRAM PINS
  output logic [BANKS-1:0]         sram_enable_low,
  output logic [BANKS-1:0]         sram_enable_high,
  output logic [BANKS-1:0]         sram_write,
  output logic [BANKS-1:0][5:0]    sram_address,
  output logic [BANKS-1:0][511:0]  sram_write_data,

  // READS IN STAGE B
  output logic                     operand0_issue_b,
  output logic                     operand1_issue_b,
  output logic [BANK_BITS-1:0]     operand0_bank_b,
  output logic [BANK_BITS-1:0]     operand1_bank_b,
  output logic [5:0]               operand_tag_b,
  output logic                     drain_issue_b,
  output logic [BANK_BITS-1:0]     drain_bank_b,
  output logic                     drain_half_b,
  output logic [4:0]               drain_index_b,
  output logic                     fill_write_b
);

  logic [BANKS-1:0]         bank_busy;
  logic [BANKS-1:0]         operand_grant;
  logic [BANKS-1:0]         command_load;
  logic [BANKS-1:0]         command_clock;
  logic [BANKS-1:0]         enable_low_next;
  logic [BANKS-1:0]         enable_high_next;
  logic [BANKS-1:0]         write_next;
  logic [BANKS-1:0][5:0]    address_next;
  logic [BANKS-1:0]         writeback_select;
  logic                     fill_grant;
  logic                     writeback_data_clock;
  logic                     fill_data_clock;
  logic [511:0]             writeback_data_b;
  logic [255:0]             fill_data_b;
  logic                     drain_grant;
  logic [BANK_BITS-1:0]     drain_bank;
  logic                     drain_half;
  logic [4:0]               drain_index;

  // NEXT COMMAND PER BANK
  assign operand_grant = writeback_bank_grant | read0_bank_grant | read1_bank_grant;
  assign bank_busy = operand_grant | beat_grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      enable_low_next[b] = operand_grant[b] | (beat_grant[b] & ~beat_half[b]);
      enable_high_next[b] = operand_grant[b] | (beat_grant[b] & beat_half[b]);
      write_next[b] = writeback_bank_grant[b] | (beat_grant[b] & beat_write);
      address_next[b] = ({6{writeback_bank_grant[b]}} & writeback_address)
                      | ({6{read0_bank_grant[b]}} & read0_address)
                      | ({6{read1_bank_grant[b]}} & read1_address)
                      | ({6{beat_grant[b]}} & beat_address[b]);
    end
  end

  // COMMAND REGISTERS
  // Each bank's gate also opens while its enables are high, so that they fall in the cycle after a command.
  for (genvar b = 0; b < BANKS; b++) begin : g_command
    assign command_load[b] = bank_busy[b] | sram_enable_low[b] | sram_enable_high[b];

    clock_gate u_command_gate (
      .clock       (clock),
      .enable      (command_load[b]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (command_clock[b])
    );

    logic       enable_low_b;
    logic       enable_high_b;
    logic       write_b;
    logic       writeback_select_b;
    logic [5:0] address_b;

    always_ff @(posedge command_clock[b]) begin
      if (reset) begin
        enable_low_b <= 1'b0;
        enable_high_b <= 1'b0;
        write_b <= 1'b0;
        writeback_select_b <= 1'b0;
      end else begin
        enable_low_b <= enable_low_next[b];
        enable_high_b <= enable_high_next[b];
        write_b <= write_next[b];
        writeback_select_b <= writeback_bank_grant[b];
      end
    end

    always_ff @(posedge command_clock[b]) begin
      address_b <= address_next[b];
    end

    assign sram_enable_low[b] = enable_low_b;
    assign sram_enable_high[b] = enable_high_b;
    assign sram_write[b] = write_b;
    assign sram_address[b] = address_b;
    assign writeback_select[b] = writeback_select_b;

    // WRITE DATA SELECT
    assign sram_write_data[b] = writeback_select[b] ? writeback_data_b : {fill_data_b, fill_data_b};
  end

  // WRITE DATA REGISTERS
  assign fill_grant = (|beat_grant) & beat_write;

  clock_gate u_writeback_data_gate (
    .clock       (clock),
    .enable      (writeback_grant),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (writeback_data_clock)
  );

  clock_gate u_fill_data_gate (
    .clock       (clock),
    .enable      (fill_grant),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (fill_data_clock)
  );

  always_ff @(posedge writeback_data_clock) begin
    writeback_data_b <= writeback_data;
  end

  always_ff @(posedge fill_data_clock) begin
    fill_data_b <= beat_write_data;
  end

  // DRAIN BEAT SELECT
  assign drain_grant = (|beat_grant) & ~beat_write;

  always_comb begin
    drain_bank = '0;
    drain_half = 1'b0;
    drain_index = 5'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (beat_grant[b]) begin
        drain_bank = BANK_BITS'(b);
        drain_half = beat_half[b];
        drain_index = beat_index[b];
      end
    end
  end

  // READ TRACKING
  always_ff @(posedge clock) begin
    if (reset) begin
      operand0_issue_b <= 1'b0;
      operand1_issue_b <= 1'b0;
      drain_issue_b <= 1'b0;
      fill_write_b <= 1'b0;
    end else begin
      operand0_issue_b <= operand0_issue;
      operand1_issue_b <= operand1_issue;
      drain_issue_b <= drain_grant;
      fill_write_b <= fill_grant;
    end
  end

  always_ff @(posedge clock) begin
    operand0_bank_b <= operand0_bank;
    operand1_bank_b <= operand1_bank;
    operand_tag_b <= operand_tag;
    drain_bank_b <= drain_bank;
    drain_half_b <= drain_half;
    drain_index_b <= drain_index;
  end

endmodule
