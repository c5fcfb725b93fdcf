// Register window partition serving one sub-core with eight resident warps.
module rf_partition #(
  parameter int BANKS = 4
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // NORTH EDGE
  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [2:0]   dispatch_warp,
  input  logic [5:0]   dispatch_tag,
  input  logic         dispatch_read0_enable,
  input  logic [3:0]   dispatch_read0_register,
  input  logic         dispatch_read1_enable,
  input  logic [3:0]   dispatch_read1_register,
  input  logic         writeback_valid,
  output logic         writeback_ready,
  input  logic [2:0]   writeback_warp,
  input  logic [3:0]   writeback_register,
  input  logic [511:0] writeback_data,
  input  logic         call_valid,
  output logic         call_ready,
  output logic         call_error,
  input  logic [2:0]   call_warp,
  input  logic         call_return,
  input  logic [4:0]   call_size,

  // SOUTH EDGE
  output logic         operand0_valid,
  output logic [5:0]   operand0_tag,
  output logic [511:0] operand0_data,
  output logic         operand1_valid,
  output logic [5:0]   operand1_tag,
  output logic [511:0] operand1_data,

  // SPILL PORT
  output logic         spill_request_valid,
  input  logic         spill_request_ready,
  input  logic         spill_request_error,
  output logic         spill_request_refill,
  output logic [2:0]   spill_request_warp,
  output logic [4:0]   spill_request_size,
  output logic         spill_drain_valid,
  output logic [4:0]   spill_drain_index,
  output logic [255:0] spill_drain_data,
  input  logic         spill_fill_valid,
  output logic         spill_fill_ready,
  input  logic [4:0]   spill_fill_index,
  input  logic [255:0] spill_fill_data,

  // RING
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [2:0]   ring_in_hop,
  input  logic [7:0]   ring_in_address,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_done,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [2:0]   ring_out_hop,
  output logic [7:0]   ring_out_address,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_done,

  // SCAN
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int ROWS      = 8 * BANKS;
  localparam int ROW_BITS  = $clog2(ROWS);
  localparam int BANK_BITS = $clog2(BANKS);

  logic                       core_reset;

  // NORTH INGRESS
  logic                       group_valid;
  logic                       group_pop;
  logic                       dispatch_present;
  logic [2:0]                 head_dispatch_warp;
  logic [5:0]                 head_dispatch_tag;
  logic                       head_read0_enable;
  logic [3:0]                 head_read0_register;
  logic                       head_read1_enable;
  logic [3:0]                 head_read1_register;
  logic                       writeback_present;
  logic [2:0]                 head_writeback_warp;
  logic [3:0]                 head_writeback_register;
  logic [511:0]               head_writeback_data;
  logic [7:0]                 warp_busy;

  // WINDOW STATE
  logic [7:0][ROW_BITS-1:0]   base;
  logic [7:0][ROWS-1:0]       start_map;
  logic                       request_start;
  logic                       request_refill;
  logic [2:0]                 request_warp;
  logic [4:0]                 request_size;
  logic                       request_taken;
  logic                       request_refused;
  logic                       drain_open;
  logic [ROW_BITS-1:0]        drain_top;
  logic                       refill_open;
  logic [ROW_BITS-1:0]        refill_top;
  logic                       drain_done;
  logic                       refill_done;
  logic                       call_in_service;
  logic                       drain_active;
  logic                       refill_active;
  logic                       call_error_event;

  // ARBITRATION
  logic                       writeback_grant;
  logic [BANKS-1:0]           writeback_bank_grant;
  logic [BANKS-1:0]           read0_bank_grant;
  logic [BANKS-1:0]           read1_bank_grant;
  logic [5:0]                 writeback_address;
  logic [5:0]                 read0_address;
  logic [5:0]                 read1_address;
  logic                       operand0_issue;
  logic                       operand1_issue;
  logic [BANK_BITS-1:0]       operand0_bank;
  logic [BANK_BITS-1:0]       operand1_bank;
  logic [BANKS-1:0]           beat_candidate;
  logic [BANKS-1:0]           beat_grant;
  logic                       forced_grant;

  // SPILL SEQUENCER
  logic [BANKS-1:0][5:0]      beat_address;
  logic [BANKS-1:0]           beat_half;
  logic [BANKS-1:0][4:0]      beat_index;
  logic                       beat_write;
  logic [255:0]               beat_write_data;
  logic                       drain_in_flight;

  // BANKS
  logic [BANKS-1:0]           sram_enable_low;
  logic [BANKS-1:0]           sram_enable_high;
  logic [BANKS-1:0]           sram_write;
  logic [BANKS-1:0][5:0]      sram_address;
  logic [BANKS-1:0][511:0]    sram_write_data;
  logic [BANKS-1:0][511:0]    sram_read_data;
  logic                       operand0_issue_b;
  logic                       operand1_issue_b;
  logic [BANK_BITS-1:0]       operand0_bank_b;
  logic [BANK_BITS-1:0]       operand1_bank_b;
  logic [5:0]                 operand_tag_b;
  logic                       drain_issue_b;
  logic [BANK_BITS-1:0]       drain_bank_b;
  logic                       drain_half_b;
  logic [4:0]                 drain_index_b;
  logic                       fill_write_b;

  // RESET
  reset_synchronizer u_core_reset (
    .clock      (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset)
  );

  // STAGE I
  north_ingress u_north_ingress (
    .clock                   (core_clk),
    .reset                   (core_reset),
    .dispatch_valid          (dispatch_valid),
    .dispatch_ready          (dispatch_ready),
    .dispatch_warp           (dispatch_warp),
    .dispatch_tag            (dispatch_tag),
    .dispatch_read0_enable   (dispatch_read0_enable),
    .dispatch_read0_register (dispatch_read0_register),
    .dispatch_read1_enable   (dispatch_read1_enable),
    .dispatch_read1_register (dispatch_read1_register),
    .writeback_valid         (writeback_valid),
    .writeback_ready         (writeback_ready),
    .writeback_warp          (writeback_warp),
    .writeback_register      (writeback_register),
    .writeback_data          (writeback_data),
    .group_valid             (group_valid),
    .group_pop               (group_pop),
    .dispatch_present        (dispatch_present),
    .head_dispatch_warp      (head_dispatch_warp),
    .head_dispatch_tag       (head_dispatch_tag),
    .head_read0_enable       (head_read0_enable),
    .head_read0_register     (head_read0_register),
    .head_read1_enable       (head_read1_enable),
    .head_read1_register     (head_read1_register),
    .writeback_present       (writeback_present),
    .head_writeback_warp     (head_writeback_warp),
    .head_writeback_register (head_writeback_register),
    .head_writeback_data     (head_writeback_data),
    .warp_busy               (warp_busy)
  );

  // WINDOW STATE AND CALLS
  window_state #(
    .BANKS (BANKS)
  ) u_window_state (
    .clock           (core_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .call_valid      (call_valid),
    .call_ready      (call_ready),
    .call_error      (call_error),
    .call_warp       (call_warp),
    .call_return     (call_return),
    .call_size       (call_size),
    .warp_busy       (warp_busy),
    .base            (base),
    .start_map       (start_map),
    .request_start   (request_start),
    .request_refill  (request_refill),
    .request_warp    (request_warp),
    .request_size    (request_size),
    .request_taken   (request_taken),
    .request_refused (request_refused),
    .drain_open      (drain_open),
    .drain_top       (drain_top),
    .refill_open     (refill_open),
    .refill_top      (refill_top),
    .drain_done      (drain_done),
    .refill_done     (refill_done),
    .in_service      (call_in_service),
    .drain_active    (drain_active),
    .refill_active   (refill_active),
    .error_event     (call_error_event)
  );

  // STAGE T
  translate_arbiter #(
    .BANKS (BANKS)
  ) u_translate_arbiter (
    .clock                (core_clk),
    .reset                (core_reset),
    .group_valid          (group_valid),
    .group_pop            (group_pop),
    .dispatch_present     (dispatch_present),
    .dispatch_warp        (head_dispatch_warp),
    .read0_enable         (head_read0_enable),
    .read0_register       (head_read0_register),
    .read1_enable         (head_read1_enable),
    .read1_register       (head_read1_register),
    .writeback_present    (writeback_present),
    .writeback_warp       (head_writeback_warp),
    .writeback_register   (head_writeback_register),
    .base                 (base),
    .writeback_grant      (writeback_grant),
    .writeback_bank_grant (writeback_bank_grant),
    .read0_bank_grant     (read0_bank_grant),
    .read1_bank_grant     (read1_bank_grant),
    .writeback_address    (writeback_address),
    .read0_address        (read0_address),
    .read1_address        (read1_address),
    .operand0_issue       (operand0_issue),
    .operand1_issue       (operand1_issue),
    .operand0_bank        (operand0_bank),
    .operand1_bank        (operand1_bank),
    .beat_candidate       (beat_candidate),
    .beat_grant           (beat_grant),
    .forced_grant         (forced_grant)
  );

  spill_sequencer #(
    .BANKS (BANKS)
  ) u_spill_sequencer (
    .clock                (core_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .drain_open           (drain_open),
    .drain_top            (drain_top),
    .refill_open          (refill_open),
    .refill_top           (refill_top),
    .request_warp         (spill_request_warp),
    .request_size         (spill_request_size),
    .drain_done           (drain_done),
    .refill_done          (refill_done),
    .drain_in_flight      (drain_in_flight),
    .fill_write_in_flight (fill_write_b),
    .spill_fill_valid     (spill_fill_valid),
    .spill_fill_ready     (spill_fill_ready),
    .spill_fill_index     (spill_fill_index),
    .spill_fill_data      (spill_fill_data),
    .beat_candidate       (beat_candidate),
    .beat_address         (beat_address),
    .beat_half            (beat_half),
    .beat_index           (beat_index),
    .beat_write           (beat_write),
    .beat_grant           (beat_grant),
    .beat_write_data      (beat_write_data)
  );

  bank_command #(
    .BANKS (BANKS)
  ) u_bank_command (
    .clock                (core_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .writeback_grant      (writeback_grant),
    .writeback_bank_grant (writeback_bank_grant),
    .read0_bank_grant     (read0_bank_grant),
    .read1_bank_grant     (read1_bank_grant),
    .writeback_address    (writeback_address),
    .read0_address        (read0_address),
    .read1_address        (read1_address),
    .writeback_data       (head_writeback_data),
    .operand0_issue       (operand0_issue),
    .operand1_issue       (operand1_issue),
    .operand0_bank        (operand0_bank),
    .operand1_bank        (operand1_bank),
    .operand_tag          (head_dispatch_tag),
    .beat_grant           (beat_grant),
    .beat_address         (beat_address),
    .beat_half            (beat_half),
    .beat_index           (beat_index),
    .beat_write           (beat_write),
    .beat_write_data      (beat_write_data),
    .sram_enable_low      (sram_enable_low),
    .sram_enable_high     (sram_enable_high),
    .sram_write           (sram_write),
    .sram_address         (sram_address),
    .sram_write_data      (sram_write_data),
    .operand0_issue_b     (operand0_issue_b),
    .operand1_issue_b     (operand1_issue_b),
    .operand0_bank_b      (operand0_bank_b),
    .operand1_bank_b      (operand1_bank_b),
    .operand_tag_b        (operand_tag_b),
    .drain_issue_b        (drain_issue_b),
    .drain_bank_b         (drain_bank_b),
    .drain_half_b         (drain_half_b),
    .drain_index_b        (drain_index_b),
    .fill_write_b         (fill_write_b)
  );

  // STAGE B
  register_banks #(
    .BANKS (BANKS)
  ) u_register_banks (
    .clock       (core_clk),
    .enable_low  (sram_enable_low),
    .enable_high (sram_enable_high),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data)
  );

  // STAGE O
  operand_select #(
    .BANKS (BANKS)
  ) u_operand_select (
    .clock            (core_clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .operand0_issue_b (operand0_issue_b),
    .operand1_issue_b (operand1_issue_b),
    .operand0_bank_b  (operand0_bank_b),
    .operand1_bank_b  (operand1_bank_b),
    .operand_tag_b    (operand_tag_b),
    .read_data        (sram_read_data),
    .operand0_valid   (operand0_valid),
    .operand0_tag     (operand0_tag),
    .operand0_data    (operand0_data),
    .operand1_valid   (operand1_valid),
    .operand1_tag     (operand1_tag),
    .operand1_data    (operand1_data)
  );

  spill_port #(
    .BANKS (BANKS)
  ) u_spill_port (
    .clock                (core_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .request_start        (request_start),
    .request_refill       (request_refill),
    .request_warp         (request_warp),
    .request_size         (request_size),
    .request_taken        (request_taken),
    .request_refused      (request_refused),
    .drain_issue_b        (drain_issue_b),
    .drain_bank_b         (drain_bank_b),
    .drain_half_b         (drain_half_b),
    .drain_index_b        (drain_index_b),
    .read_data            (sram_read_data),
    .drain_in_flight      (drain_in_flight),
    .spill_request_valid  (spill_request_valid),
    .spill_request_ready  (spill_request_ready),
    .spill_request_error  (spill_request_error),
    .spill_request_refill (spill_request_refill),
    .spill_request_warp   (spill_request_warp),
    .spill_request_size   (spill_request_size),
    .spill_drain_valid    (spill_drain_valid),
    .spill_drain_index    (spill_drain_index),
    .spill_drain_data     (spill_drain_data)
  );

  // RING REGISTERS
  partition_registers #(
    .BANKS (BANKS)
  ) u_partition_registers (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_hop        (ring_in_hop),
    .ring_in_address    (ring_in_address),
    .ring_in_data       (ring_in_data),
    .ring_in_done       (ring_in_done),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_hop       (ring_out_hop),
    .ring_out_address   (ring_out_address),
    .ring_out_data      (ring_out_data),
    .ring_out_done      (ring_out_done),
    .call_in_service    (call_in_service),
    .drain_open         (drain_active),
    .refill_open        (refill_active),
    .call_error_event   (call_error_event),
    .forced_grant_event (forced_grant),
    .base               (base),
    .start_map          (start_map)
  );

  // SCAN
  // Chains are stitched by the flow, so the outputs stay low in the RTL.
  assign scan_out = 9'd0;

endmodule
