// Registers of the L1 request and response port.
module l1_port (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,

  // PORT
  output logic         mem_request_valid,
  input  logic         mem_request_ready,
  output logic         mem_request_write,
  output logic [31:0]  mem_request_address,
  output logic [255:0] mem_request_data,
  input  logic         mem_response_valid,
  output logic         mem_response_ready,
  input  logic [255:0] mem_response_data,

  // ENGINE SIDE
  output logic         can_load,
  input  logic         load,
  input  logic         load_write,
  input  logic [31:0]  load_address,
  input  logic [255:0] load_data,
  output logic         write_transferred,    // a write left the port at the previous edge
  input  logic         response_ready_next,
  input  logic         response_capture,
  output logic         response_valid,
  output logic [255:0] response_data
);

  logic request_clock;
  logic data_clock;
  logic response_clock;
  logic response_ready;

  // REQUEST
  assign can_load = ~mem_request_valid | mem_request_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      mem_request_valid <= 1'b0;
      write_transferred <= 1'b0;
    end else begin
      mem_request_valid <= load | (mem_request_valid & ~mem_request_ready);
      write_transferred <= mem_request_valid & mem_request_ready & mem_request_write;
    end
  end

  clock_gate u_request_gate (
    .clock       (clock),
    .enable      (load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (reset) begin
      mem_request_write <= 1'b0;
    end else begin
      mem_request_write <= load_write;
    end
  end

  always_ff @(posedge request_clock) begin
    mem_request_address <= load_address;
  end

  // A read leaves the data as it was, so only writes load it.
  clock_gate u_data_gate (
    .clock       (clock),
    .enable      (load & load_write),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    mem_request_data <= load_data;
  end

  // RESPONSE
  // Ready is masked in the first cycle of the reset, since a response taken then would be lost.
  assign mem_response_ready = response_ready & ~reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      response_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_ready <= response_ready_next;
      response_valid <= mem_response_valid & mem_response_ready;
    end
  end

  clock_gate u_response_gate (
    .clock       (clock),
    .enable      (response_capture),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= mem_response_data;
  end

endmodule
