// Translation of the head group's registers to bank rows and the one-cycle grant of each bank.
module translate_arbiter #(
  parameter  int BANKS     = 4,
  localparam int ROWS      = 8 * BANKS,
  localparam int ROW_BITS  = $clog2(ROWS),
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                          clock,
  input  logic                          reset,

  // HEAD GROUP
  input  logic                          group_valid,
  output logic                          group_pop,
  input  logic                          dispatch_present,
  input  logic [2:0]                    dispatch_warp,
  input  logic                          read0_enable,
  input  logic [3:0]                    read0_register,
  input  logic                          read1_enable,
  input  logic [3:0]                    read1_register,
  input  logic                          writeback_present,
  input  logic [2:0]                    writeback_warp,
  input  logic [3:0]                    writeback_register,

  input  logic [7:0][ROW_BITS-1:0]      base,

  // GRANTS
  output logic                          writeback_grant,
  output logic [BANKS-1:0]              writeback_bank_grant,
  output logic [BANKS-1:0]              read0_bank_grant,
  output logic [BANKS-1:0]              read1_bank_grant,  // only for a read 1 with a bank read of its own
  output logic [5:0]                    writeback_address,
  output logic [5:0]                    read0_address,
  output logic [5:0]                    read1_address,
  output logic                          operand0_issue,
  output logic                          operand1_issue,
  output logic [BANK_BITS-1:0]          operand0_bank,
  output logic [BANK_BITS-1:0]          operand1_bank,

  // SPILL BEATS
  input  logic [BANKS-1:0]              beat_candidate,
  output logic [BANKS-1:0]              beat_grant,
  output logic                          forced_grant
);

  localparam int FORCE_WAIT = 16;

  logic [ROW_BITS-1:0]  dispatch_base;
  logic [ROW_BITS-1:0]  writeback_base;
  logic [BANK_BITS-1:0] writeback_bank;
  logic [BANK_BITS-1:0] read0_bank;
  logic [BANK_BITS-1:0] read1_bank;
  logic [ROW_BITS-1:0]  writeback_row;
  logic [ROW_BITS-1:0]  read0_row;
  logic [ROW_BITS-1:0]  read1_row;

  logic                 writeback_done;
  logic                 read0_done;
  logic                 read1_done;
  logic                 read_shared;
  logic                 writeback_pending;
  logic                 read0_pending;
  logic                 read1_pending;
  logic                 read0_blocked;
  logic                 read1_blocked;
  logic                 read0_grant;
  logic                 read1_grant;

  logic [BANKS-1:0]     operand_banks;
  logic [BANKS-1:0]     beat_choice;
  logic                 beat_waiting;
  logic [4:0]           wait_count;
  logic [4:0]           wait_count_next;
  logic                 forced;

  // TRANSLATE
  // The bank needs only the low bits of the subtract, so it is computed apart from the full row.
  assign dispatch_base = base[dispatch_warp];
  assign writeback_base = base[writeback_warp];

  assign writeback_bank = writeback_base[BANK_BITS-1:0] - 1'b1 - writeback_register[BANK_BITS-1:0];
  assign read0_bank = dispatch_base[BANK_BITS-1:0] - 1'b1 - read0_register[BANK_BITS-1:0];
  assign read1_bank = dispatch_base[BANK_BITS-1:0] - 1'b1 - read1_register[BANK_BITS-1:0];

  assign writeback_row = writeback_base - 1'b1 - ROW_BITS'(writeback_register);
  assign read0_row = dispatch_base - 1'b1 - ROW_BITS'(read0_register);
  assign read1_row = dispatch_base - 1'b1 - ROW_BITS'(read1_register);

  assign writeback_address = {writeback_warp, writeback_row[ROW_BITS-1:BANK_BITS]};
  assign read0_address = {dispatch_warp, read0_row[ROW_BITS-1:BANK_BITS]};
  assign read1_address = {dispatch_warp, read1_row[ROW_BITS-1:BANK_BITS]};

  // REQUESTS LEFT IN THE GROUP
  assign read_shared = read0_enable & read1_enable & (read0_register == read1_register);
  assign writeback_pending = group_valid & writeback_present & ~writeback_done;
  assign read0_pending = group_valid & dispatch_present & read0_enable & ~read0_done;
  assign read1_pending = group_valid & dispatch_present & read1_enable & ~read_shared & ~read1_done;

  // GRANT IN ORDER WRITE-BACK, READ 0, READ 1
  assign read0_blocked = writeback_pending & (writeback_bank == read0_bank);
  assign read1_blocked = (writeback_pending & (writeback_bank == read1_bank)) | (read0_pending & (read0_bank == read1_bank));

  assign writeback_grant = writeback_pending & ~forced;
  assign read0_grant = read0_pending & ~read0_blocked & ~forced;
  assign read1_grant = read1_pending & ~read1_blocked & ~forced;

  assign group_pop = group_valid & ~forced & (~read0_pending | read0_grant) & (~read1_pending | read1_grant);

  always_comb begin
    writeback_bank_grant = '0;
    read0_bank_grant = '0;
    read1_bank_grant = '0;
    writeback_bank_grant[writeback_bank] = writeback_grant;
    read0_bank_grant[read0_bank] = read0_grant;
    read1_bank_grant[read1_bank] = read1_grant;
  end

  // A shared register is one bank read that drives both ports.
  assign operand0_issue = read0_grant;
  assign operand1_issue = read1_grant | (read0_grant & read_shared);
  assign operand0_bank = read0_bank;
  assign operand1_bank = read1_bank;

  always_ff @(posedge clock) begin
    if (reset || group_pop) begin
      writeback_done <= 1'b0;
      read0_done <= 1'b0;
      read1_done <= 1'b0;
    end else begin
      writeback_done <= writeback_done | writeback_grant;
      read0_done <= read0_done | read0_grant;
      read1_done <= read1_done | read1_grant;
    end
  end

  // SPILL BEAT GRANT
  // A beat takes the lowest bank that no request of the group wants, and any bank when forced.
  always_comb begin
    operand_banks = '0;
    if (writeback_pending) begin
      operand_banks[writeback_bank] = 1'b1;
    end
    if (read0_pending) begin
      operand_banks[read0_bank] = 1'b1;
    end
    if (read1_pending) begin
      operand_banks[read1_bank] = 1'b1;
    end
  end

  assign beat_choice = forced ? beat_candidate : (beat_candidate & ~operand_banks);

  always_comb begin
    beat_grant = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (beat_choice[b]) begin
        beat_grant = '0;
        beat_grant[b] = 1'b1;
      end
    end
  end

  // FORCED GRANT
  // After FORCE_WAIT cycles of an eligible beat without a bank, the next cycle holds the group and serves the beat.
  assign beat_waiting = (|beat_candidate) & ~(|beat_grant);
  assign wait_count_next = !beat_waiting ? 5'd0 : (wait_count == 5'(FORCE_WAIT)) ? wait_count : wait_count + 5'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      wait_count <= 5'd0;
      forced <= 1'b0;
    end else begin
      wait_count <= wait_count_next;
      forced <= (wait_count_next == 5'(FORCE_WAIT));
    end
  end

  assign forced_grant = forced & (|beat_grant);

endmodule
