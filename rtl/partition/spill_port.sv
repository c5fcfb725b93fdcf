// Spill request and drain registers, so that every spill output leaves a flop.
module spill_port #(
  parameter  int BANKS     = 4,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    test_enable,

  // REQUEST
  input  logic                    request_start,
  input  logic                    request_refill,
  input  logic [2:0]              request_warp,
  input  logic [4:0]              request_size,
  output logic                    request_taken,    // the request was taken at the previous edge
  output logic                    request_refused,  // valid with request_taken

  // DRAIN BEATS FROM STAGE B
  input  logic                    drain_issue_b,
  input  logic [BANK_BITS-1:0]    drain_bank_b,
  input  logic                    drain_half_b,
  input  logic [4:0]              drain_index_b,
  input  logic [BANKS-1:0][511:0] read_data,
  output logic                    drain_in_flight,

  // SPILL PORTS
  output logic                    spill_request_valid,
  input  logic                    spill_request_ready,
  input  logic                    spill_request_error,
  output logic                    spill_request_refill,
  output logic [2:0]              spill_request_warp,
  output logic [4:0]              spill_request_size,
  output logic                    spill_drain_valid,
  output logic [4:0]              spill_drain_index,
  output logic [255:0]            spill_drain_data
);

  logic                 drain_issue_o;
  logic [BANK_BITS-1:0] drain_bank_o;
  logic                 drain_half_o;
  logic [4:0]           drain_index_o;
  logic [511:0]         drain_row;
  logic                 drain_clock;

  // REQUEST
  // The ready input only clears the valid flop, so a request leaves the port at the edge that takes it.
  always_ff @(posedge clock) begin
    if (reset) begin
      spill_request_valid <= 1'b0;
      request_taken <= 1'b0;
      request_refused <= 1'b0;
    end else begin
      if (request_start) begin
        spill_request_valid <= 1'b1;
      end else if (spill_request_ready) begin
        spill_request_valid <= 1'b0;
      end
      request_taken <= spill_request_valid & spill_request_ready;
      request_refused <= spill_request_error;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      spill_request_refill <= 1'b0;
      spill_request_warp <= 3'd0;
      spill_request_size <= 5'd0;
    end else if (request_start) begin
      spill_request_refill <= request_refill;
      spill_request_warp <= request_warp;
      spill_request_size <= request_size;
    end
  end

  // DRAIN BEATS
  always_ff @(posedge clock) begin
    if (reset) begin
      drain_issue_o <= 1'b0;
    end else begin
      drain_issue_o <= drain_issue_b;
    end
  end

  always_ff @(posedge clock) begin
    drain_bank_o <= drain_bank_b;
    drain_half_o <= drain_half_b;
    drain_index_o <= drain_index_b;
  end

  assign drain_row = read_data[drain_bank_o];

  clock_gate u_drain_gate (
    .clock       (clock),
    .enable      (drain_issue_o),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (drain_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      spill_drain_valid <= 1'b0;
    end else begin
      spill_drain_valid <= drain_issue_o;
    end
  end

  always_ff @(posedge drain_clock) begin
    if (reset) begin
      spill_drain_index <= 5'd0;
    end else begin
      spill_drain_index <= drain_index_o;
    end
  end

  always_ff @(posedge drain_clock) begin
    spill_drain_data <= drain_half_o ? drain_row[511:256] : drain_row[255:0];
  end

  assign drain_in_flight = drain_issue_b | drain_issue_o | spill_drain_valid;
endmodule
