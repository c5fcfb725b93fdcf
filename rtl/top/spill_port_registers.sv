// Spine-side registers of one partition's spill port.
module spill_port_registers (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,

  // PARTITION SIDE
  input  logic         spill_request_valid,
  output logic         spill_request_ready,
  output logic         spill_request_error,
  input  logic         spill_request_refill,
  input  logic [2:0]   spill_request_warp,
  input  logic [4:0]   spill_request_size,
  input  logic         spill_drain_valid,
  input  logic [4:0]   spill_drain_index,
  input  logic [255:0] spill_drain_data,
  output logic         spill_fill_valid,
  input  logic         spill_fill_ready,
  output logic [4:0]   spill_fill_index,
  output logic [255:0] spill_fill_data,

  // ENGINE SIDE
  output logic         request_valid,
  output logic         request_refill,
  output logic [2:0]   request_warp,
  output logic [4:0]   request_size,
  input  logic         respond,
  input  logic         respond_error,
  input  logic         drain_capture,    // a drain of this partition is open
  output logic         drain_valid,
  output logic [4:0]   drain_index,
  output logic [255:0] drain_data,
  input  logic         fill_valid_next,
  input  logic         fill_load,
  input  logic [4:0]   fill_index_next,
  input  logic [255:0] fill_data_next,
  output logic         fill_ready
);

  logic drain_clock;
  logic fill_clock;
  logic request_ready;
  logic request_error;

  // REQUEST
  // The answer is masked in the first cycle of the reset, which clears the engine that gave it.
  assign spill_request_ready = request_ready & ~reset;
  assign spill_request_error = request_error & ~reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_ready <= 1'b0;
      request_error <= 1'b0;
    end else begin
      request_valid <= spill_request_valid;
      request_ready <= respond;
      request_error <= respond & respond_error;
    end
  end

  always_ff @(posedge clock) begin
    request_refill <= spill_request_refill;
    request_warp <= spill_request_warp;
    request_size <= spill_request_size;
  end

  // DRAIN BEATS
  // The beat registers load in every cycle of an open drain, and drain_valid says which loads were beats.
  always_ff @(posedge clock) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= spill_drain_valid;
    end
  end

  clock_gate u_drain_gate (
    .clock       (clock),
    .enable      (drain_capture),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_index <= spill_drain_index;
    drain_data <= spill_drain_data;
  end

  // FILL BEATS
  always_ff @(posedge clock) begin
    if (reset) begin
      spill_fill_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      spill_fill_valid <= fill_valid_next;
      fill_ready <= spill_fill_ready;
    end
  end

  clock_gate u_fill_gate (
    .clock       (clock),
    .enable      (fill_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    spill_fill_index <= fill_index_next;
    spill_fill_data <= fill_data_next;
  end

endmodule
