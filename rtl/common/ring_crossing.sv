// Request and acknowledge crossing from a ring node into its core_clk register block.
module ring_crossing (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        start,                // ring_clk: begin an access with the fields below
  input  logic        start_write,
  input  logic [7:0]  start_address,
  input  logic [31:0] start_data,
  output logic        ready,                // ring_clk: idle, with the core side out of reset
  output logic        acknowledged,         // ring_clk: the access of this transfer is done
  output logic [31:0] response_data,        // core_clk flops, read only while acknowledged

  output logic        register_valid,
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data
);

  // RING SIDE
  logic        request;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        ring_reset_registered;
  logic        acknowledge_ring;
  logic        core_reset_ring;
  logic        acknowledge;                 // core_clk flop

  // A core reset seen on this side withdraws the request, so the core side finds it low when it leaves reset.
  always_ff @(posedge ring_clk) begin
    if (ring_reset | core_reset_ring) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_write   <= start_write;
      held_address <= start_address;
      held_data    <= start_data;
    end
  end

  // The pin reset is registered first so that only a flop drives the core side synchronizer.
  always_ff @(posedge ring_clk) begin
    ring_reset_registered <= ring_reset;
  end

  // With each crossing path bounded to one core period, the acknowledge is set about 6 core cycles
  // after the request and reaches the second stage here two ring edges after the packet was taken,
  // in time for the packet's fourth stage. A later acknowledge only leaves the packet without done.
  synchronizer u_acknowledge_sync (
    .clock    (ring_clk),
    .reset    (ring_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_ring)
  );

  // Never cleared by the ring reset, so the first packet after it sees the true core reset state.
  synchronizer u_core_reset_sync (
    .clock    (ring_clk),
    .reset    (1'b0),
    .async_in (core_reset),
    .sync_out (core_reset_ring)
  );

  assign ready        = ~request & ~acknowledge_ring & ~core_reset_ring;
  assign acknowledged = request & acknowledge_ring;

  // CORE SIDE
  logic request_core;
  logic ring_reset_core;
  logic access_start;

  synchronizer u_request_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .async_in (request),
    .sync_out (request_core)
  );

  synchronizer u_ring_reset_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .async_in (ring_reset_registered),
    .sync_out (ring_reset_core)
  );

  assign access_start = request_core & ~acknowledge & ~register_valid & ~ring_reset_core;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      register_valid <= 1'b0;
    end else begin
      register_valid <= access_start;
    end
  end

  // Held fields are stable while the request is high, so they are taken when its synchronized copy rises.
  always_ff @(posedge core_clk) begin
    if (access_start) begin
      register_write      <= held_write;
      register_address    <= held_address;
      register_write_data <= held_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (register_valid & ~register_write) begin
      response_data <= register_read_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset | ring_reset_core) begin
      acknowledge <= 1'b0;
    end else if (register_valid) begin
      acknowledge <= 1'b1;
    end else if (~request_core) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
