// Four-bank read mux onto the two operand ports and the operand registers at the south edge.
module operand_select #(
  parameter  int BANKS     = 4,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    test_enable,

  input  logic                    operand0_issue_b,
  input  logic                    operand1_issue_b,
  input  logic [BANK_BITS-1:0]    operand0_bank_b,
  input  logic [BANK_BITS-1:0]    operand1_bank_b,
  input  logic [5:0]              operand_tag_b,
  input  logic [BANKS-1:0][511:0] read_data,

  // SOUTH PORTS
  output logic                    operand0_valid,
  output logic [5:0]              operand0_tag,
  output logic [511:0]            operand0_data,
  output logic                    operand1_valid,
  output logic [5:0]              operand1_tag,
  output logic [511:0]            operand1_data
);

  logic                 operand0_issue_o;
  logic                 operand1_issue_o;
  logic [BANK_BITS-1:0] operand0_bank_o;
  logic [BANK_BITS-1:0] operand1_bank_o;
  logic [5:0]           operand_tag_o;
  logic                 operand0_clock;
  logic                 operand1_clock;

  // READ IN FLIGHT
  always_ff @(posedge clock) begin
    if (reset) begin
      operand0_issue_o <= 1'b0;
      operand1_issue_o <= 1'b0;
    end else begin
      operand0_issue_o <= operand0_issue_b;
      operand1_issue_o <= operand1_issue_b;
    end
  end

  always_ff @(posedge clock) begin
    operand0_bank_o <= operand0_bank_b;
    operand1_bank_o <= operand1_bank_b;
    operand_tag_o <= operand_tag_b;
  end

  // OPERAND REGISTERS
  // The SRAM output is valid only in the cycle after a read, so the registers load only for an issued read.
  clock_gate u_operand0_gate (
    .clock       (clock),
    .enable      (operand0_issue_o),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (operand0_clock)
  );

  clock_gate u_operand1_gate (
    .clock       (clock),
    .enable      (operand1_issue_o),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (operand1_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      operand0_valid <= 1'b0;
      operand1_valid <= 1'b0;
    end else begin
      operand0_valid <= operand0_issue_o;
      operand1_valid <= operand1_issue_o;
    end
  end

  always_ff @(posedge operand0_clock) begin
    if (reset) begin
      operand0_tag <= 6'd0;
    end else begin
      operand0_tag <= operand_tag_o;
    end
  end

  always_ff @(posedge operand1_clock) begin
    if (reset) begin
      operand1_tag <= 6'd0;
    end else begin
      operand1_tag <= operand_tag_o;
    end
  end

  always_ff @(posedge operand0_clock) begin
    operand0_data <= read_data[operand0_bank_o];
  end

  always_ff @(posedge operand1_clock) begin
    operand1_data <= read_data[operand1_bank_o];
  end

endmodule
