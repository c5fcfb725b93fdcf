// Ring-visible registers of the partition behind its ring node.
module partition_registers #(
  parameter  int BANKS    = 4,
  localparam int ROWS     = 8 * BANKS,
  localparam int ROW_BITS = $clog2(ROWS)
) (
  input  logic                     core_clk,
  input  logic                     core_reset,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  // RING
  input  logic                     ring_in_valid,
  input  logic                     ring_in_write,
  input  logic [2:0]               ring_in_hop,
  input  logic [7:0]               ring_in_address,
  input  logic [31:0]              ring_in_data,
  input  logic                     ring_in_done,
  output logic                     ring_out_valid,
  output logic                     ring_out_write,
  output logic [2:0]               ring_out_hop,
  output logic [7:0]               ring_out_address,
  output logic [31:0]              ring_out_data,
  output logic                     ring_out_done,

  // PARTITION STATE
  input  logic                     call_in_service,
  input  logic                     drain_open,
  input  logic                     refill_open,
  input  logic                     call_error_event,
  input  logic                     forced_grant_event,
  input  logic [7:0][ROW_BITS-1:0] base,
  input  logic [7:0][ROWS-1:0]     start_map
);

  localparam logic [7:0] STATUS_ADDRESS        = 8'h00;
  localparam logic [7:0] CALL_ERRORS_ADDRESS   = 8'h01;
  localparam logic [7:0] FORCED_GRANTS_ADDRESS = 8'h02;
  localparam logic [4:0] BASE_PAGE             = 5'h02;
  localparam logic [4:0] START_MAP_PAGE        = 5'h03;

  logic        ring_reset;
  logic        register_valid;
  logic        register_write;
  logic [7:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic [7:0]  call_errors;
  logic [15:0] forced_grants;
  logic        call_errors_clear;
  logic        forced_grants_clear;
  logic [4:0]  register_page;
  logic [2:0]  register_warp;

  // RING NODE
  assign ring_reset = ~ring_rst_n;

  ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_hop         (ring_in_hop),
    .ring_in_address     (ring_in_address),
    .ring_in_data        (ring_in_data),
    .ring_in_done        (ring_in_done),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_hop        (ring_out_hop),
    .ring_out_address    (ring_out_address),
    .ring_out_data       (ring_out_data),
    .ring_out_done       (ring_out_done),
    .register_valid      (register_valid),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  // COUNTERS
  // A write clears a counter, and an event in the same cycle still counts, so none is lost.
  assign call_errors_clear = register_valid & register_write & (register_address == CALL_ERRORS_ADDRESS);
  assign forced_grants_clear = register_valid & register_write & (register_address == FORCED_GRANTS_ADDRESS);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      call_errors <= 8'd0;
    end else if (call_errors_clear) begin
      call_errors <= 8'(call_error_event);
    end else if (call_error_event && call_errors != 8'hff) begin
      call_errors <= call_errors + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      forced_grants <= 16'd0;
    end else if (forced_grants_clear) begin
      forced_grants <= 16'(forced_grant_event);
    end else if (forced_grant_event && forced_grants != 16'hffff) begin
      forced_grants <= forced_grants + 16'd1;
    end
  end

  // READ DECODE
  assign register_page = register_address[7:3];
  assign register_warp = register_address[2:0];

  always_comb begin
    register_read_data = 32'd0;
    if (register_address == STATUS_ADDRESS) begin
      register_read_data = {29'd0, refill_open, drain_open, call_in_service};
    end else if (register_address == CALL_ERRORS_ADDRESS) begin
      register_read_data = {24'd0, call_errors};
    end else if (register_address == FORCED_GRANTS_ADDRESS) begin
      register_read_data = {16'd0, forced_grants};
    end else if (register_page == BASE_PAGE) begin
      register_read_data = 32'(base[register_warp]);
    end else if (register_page == START_MAP_PAGE) begin
      register_read_data = 32'(start_map[register_warp]);
    end
  end

endmodule
