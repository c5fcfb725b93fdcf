// Cedaredge-RF top: four register window partitions around the spill engine and spill cache.
module cedaredge_rf (
  input  logic           core_clk,
  input  logic           ring_clk,
  input  logic           core_rst_n,
  input  logic           ring_rst_n,

  // SUB-CORE 0
  input  logic           subcore0_dispatch_valid,
  output logic           subcore0_dispatch_ready,
  input  logic [2:0]     subcore0_dispatch_warp,
  input  logic [5:0]     subcore0_dispatch_tag,
  input  logic           subcore0_dispatch_read0_enable,
  input  logic [3:0]     subcore0_dispatch_read0_register,
  input  logic           subcore0_dispatch_read1_enable,
  input  logic [3:0]     subcore0_dispatch_read1_register,
  input  logic           subcore0_writeback_valid,
  output logic           subcore0_writeback_ready,
  input  logic [2:0]     subcore0_writeback_warp,
  input  logic [3:0]     subcore0_writeback_register,
  input  logic [511:0]   subcore0_writeback_data,
  input  logic           subcore0_call_valid,
  output logic           subcore0_call_ready,
  output logic           subcore0_call_error,
  input  logic [2:0]     subcore0_call_warp,
  input  logic           subcore0_call_return,
  input  logic [4:0]     subcore0_call_size,
  output logic           subcore0_operand0_valid,
  output logic [5:0]     subcore0_operand0_tag,
  output logic [511:0]   subcore0_operand0_data,
  output logic           subcore0_operand1_valid,
  output logic [5:0]     subcore0_operand1_tag,
  output logic [511:0]   subcore0_operand1_data,

  // SUB-CORE 1
  input  logic           subcore1_dispatch_valid,
  output logic           subcore1_dispatch_ready,
  input  logic [2:0]     subcore1_dispatch_warp,
  input  logic [5:0]     subcore1_dispatch_tag,
  input  logic           subcore1_dispatch_read0_enable,
  input  logic [3:0]     subcore1_dispatch_read0_register,
  input  logic           subcore1_dispatch_read1_enable,
  input  logic [3:0]     subcore1_dispatch_read1_register,
  input  logic           subcore1_writeback_valid,
  output logic           subcore1_writeback_ready,
  input  logic [2:0]     subcore1_writeback_warp,
  input  logic [3:0]     subcore1_writeback_register,
  input  logic [511:0]   subcore1_writeback_data,
  input  logic           subcore1_call_valid,
  output logic           subcore1_call_ready,
  output logic           subcore1_call_error,
  input  logic [2:0]     subcore1_call_warp,
  input  logic           subcore1_call_return,
  input  logic [4:0]     subcore1_call_size,
  output logic           subcore1_operand0_valid,
  output logic [5:0]     subcore1_operand0_tag,
  output logic [511:0]   subcore1_operand0_data,
  output logic           subcore1_operand1_valid,
  output logic [5:0]     subcore1_operand1_tag,
  output logic [511:0]   subcore1_operand1_data,

  // SUB-CORE 2
  input  logic           subcore2_dispatch_valid,
  output logic           subcore2_dispatch_ready,
  input  logic [2:0]     subcore2_dispatch_warp,
  input  logic [5:0]     subcore2_dispatch_tag,
  input  logic           subcore2_dispatch_read0_enable,
  input  logic [3:0]     subcore2_dispatch_read0_register,
  input  logic           subcore2_dispatch_read1_enable,
  input  logic [3:0]     subcore2_dispatch_read1_register,
  input  logic           subcore2_writeback_valid,
  output logic           subcore2_writeback_ready,
  input  logic [2:0]     subcore2_writeback_warp,
  input  logic [3:0]     subcore2_writeback_register,
  input  logic [511:0]   subcore2_writeback_data,
  input  logic           subcore2_call_valid,
  output logic           subcore2_call_ready,
  output logic           subcore2_call_error,
  input  logic [2:0]     subcore2_call_warp,
  input  logic           subcore2_call_return,
  input  logic [4:0]     subcore2_call_size,
  output logic           subcore2_operand0_valid,
  output logic [5:0]     subcore2_operand0_tag,
  output logic [511:0]   subcore2_operand0_data,
  output logic           subcore2_operand1_valid,
  output logic [5:0]     subcore2_operand1_tag,
  output logic [511:0]   subcore2_operand1_data,

  // SUB-CORE 3
  input  logic           subcore3_dispatch_valid,
  output logic           subcore3_dispatch_ready,
  input  logic [2:0]     subcore3_dispatch_warp,
  input  logic [5:0]     subcore3_dispatch_tag,
  input  logic           subcore3_dispatch_read0_enable,
  input  logic [3:0]     subcore3_dispatch_read0_register,
  input  logic           subcore3_dispatch_read1_enable,
  input  logic [3:0]     subcore3_dispatch_read1_register,
  input  logic           subcore3_writeback_valid,
  output logic           subcore3_writeback_ready,
  input  logic [2:0]     subcore3_writeback_warp,
  input  logic [3:0]     subcore3_writeback_register,
  input  logic [511:0]   subcore3_writeback_data,
  input  logic           subcore3_call_valid,
  output logic           subcore3_call_ready,
  output logic           subcore3_call_error,
  input  logic [2:0]     subcore3_call_warp,
  input  logic           subcore3_call_return,
  input  logic [4:0]     subcore3_call_size,
  output logic           subcore3_operand0_valid,
  output logic [5:0]     subcore3_operand0_tag,
  output logic [511:0]   subcore3_operand0_data,
  output logic           subcore3_operand1_valid,
  output logic [5:0]     subcore3_operand1_tag,
  output logic [511:0]   subcore3_operand1_data,

  // L1 PORT
  output logic           mem_request_valid,
  input  logic           mem_request_ready,
  output logic           mem_request_write,
  output logic [31:0]    mem_request_address,
  output logic [255:0]   mem_request_data,
  input  logic           mem_response_valid,
  output logic           mem_response_ready,
  input  logic [255:0]   mem_response_data,

  // RING
  input  logic           ring_in_valid,
  input  logic           ring_in_write,
  input  logic [2:0]     ring_in_hop,
  input  logic [7:0]     ring_in_address,
  input  logic [31:0]    ring_in_data,
  input  logic           ring_in_done,
  output logic           ring_out_valid,
  output logic           ring_out_write,
  output logic [2:0]     ring_out_hop,
  output logic [7:0]     ring_out_address,
  output logic [31:0]    ring_out_data,
  output logic           ring_out_done,

  // SCAN
  input  logic           scan_en,
  input  logic [4:0]     scan_in,
  output logic [4:0]     scan_out
);

  logic core_reset;
  logic ring_reset;

  // RESETS
  reset_synchronizer u_core_reset_sync (
    .clock      (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset)
  );

  assign ring_reset = ~ring_rst_n;

  // PARTITION SPILL PORTS
  logic [3:0]           partition_spill_request_valid;
  logic [3:0]           partition_spill_request_ready;
  logic [3:0]           partition_spill_request_error;
  logic [3:0]           partition_spill_request_refill;
  logic [3:0][2:0]      partition_spill_request_warp;
  logic [3:0][4:0]      partition_spill_request_size;
  logic [3:0]           partition_spill_drain_valid;
  logic [3:0][4:0]      partition_spill_drain_index;
  logic [3:0][255:0]    partition_spill_drain_data;
  logic [3:0]           partition_spill_fill_valid;
  logic [3:0]           partition_spill_fill_ready;
  logic [3:0][4:0]      partition_spill_fill_index;
  logic [3:0][255:0]    partition_spill_fill_data;

  // RING AND SCAN LINKS
  logic [3:0]           link_valid;     // link 0: P0 to P1, 1: P1 to top, 2: top to P2, 3: P2 to P3
  logic [3:0]           link_write;
  logic [3:0][2:0]      link_hop;
  logic [3:0][7:0]      link_address;
  logic [3:0][31:0]     link_data;
  logic [3:0]           link_done;
  logic [3:0][8:0]      partition_scan_in;
  logic [3:0][8:0]      partition_scan_out;

  // PARTITION 0
  rf_partition u_partition0 (
    .core_clk                (core_clk),
    .ring_clk                (ring_clk),
    .core_rst_n              (core_rst_n),
    .ring_rst_n              (ring_rst_n),
    .dispatch_valid          (subcore0_dispatch_valid),
    .dispatch_ready          (subcore0_dispatch_ready),
    .dispatch_warp           (subcore0_dispatch_warp),
    .dispatch_tag            (subcore0_dispatch_tag),
    .dispatch_read0_enable   (subcore0_dispatch_read0_enable),
    .dispatch_read0_register (subcore0_dispatch_read0_register),
    .dispatch_read1_enable   (subcore0_dispatch_read1_enable),
    .dispatch_read1_register (subcore0_dispatch_read1_register),
    .writeback_valid         (subcore0_writeback_valid),
    .writeback_ready         (subcore0_writeback_ready),
    .writeback_warp          (subcore0_writeback_warp),
    .writeback_register      (subcore0_writeback_register),
    .writeback_data          (subcore0_writeback_data),
    .call_valid              (subcore0_call_valid),
    .call_ready              (subcore0_call_ready),
    .call_error              (subcore0_call_error),
    .call_warp               (subcore0_call_warp),
    .call_return             (subcore0_call_return),
    .call_size               (subcore0_call_size),
    .operand0_valid          (subcore0_operand0_valid),
    .operand0_tag            (subcore0_operand0_tag),
    .operand0_data           (subcore0_operand0_data),
    .operand1_valid          (subcore0_operand1_valid),
    .operand1_tag            (subcore0_operand1_tag),
    .operand1_data           (subcore0_operand1_data),
    .spill_request_valid     (partition_spill_request_valid[0]),
    .spill_request_ready     (partition_spill_request_ready[0]),
    .spill_request_error     (partition_spill_request_error[0]),
    .spill_request_refill    (partition_spill_request_refill[0]),
    .spill_request_warp      (partition_spill_request_warp[0]),
    .spill_request_size      (partition_spill_request_size[0]),
    .spill_drain_valid       (partition_spill_drain_valid[0]),
    .spill_drain_index       (partition_spill_drain_index[0]),
    .spill_drain_data        (partition_spill_drain_data[0]),
    .spill_fill_valid        (partition_spill_fill_valid[0]),
    .spill_fill_ready        (partition_spill_fill_ready[0]),
    .spill_fill_index        (partition_spill_fill_index[0]),
    .spill_fill_data         (partition_spill_fill_data[0]),
    .ring_in_valid           (ring_in_valid),
    .ring_in_write           (ring_in_write),
    .ring_in_hop             (ring_in_hop),
    .ring_in_address         (ring_in_address),
    .ring_in_data            (ring_in_data),
    .ring_in_done            (ring_in_done),
    .ring_out_valid          (link_valid[0]),
    .ring_out_write          (link_write[0]),
    .ring_out_hop            (link_hop[0]),
    .ring_out_address        (link_address[0]),
    .ring_out_data           (link_data[0]),
    .ring_out_done           (link_done[0]),
    .scan_en                 (scan_en),
    .scan_in                 (partition_scan_in[0]),
    .scan_out                (partition_scan_out[0])
  );

  // PARTITION 1
  rf_partition u_partition1 (
    .core_clk                (core_clk),
    .ring_clk                (ring_clk),
    .core_rst_n              (core_rst_n),
    .ring_rst_n              (ring_rst_n),
    .dispatch_valid          (subcore1_dispatch_valid),
    .dispatch_ready          (subcore1_dispatch_ready),
    .dispatch_warp           (subcore1_dispatch_warp),
    .dispatch_tag            (subcore1_dispatch_tag),
    .dispatch_read0_enable   (subcore1_dispatch_read0_enable),
    .dispatch_read0_register (subcore1_dispatch_read0_register),
    .dispatch_read1_enable   (subcore1_dispatch_read1_enable),
    .dispatch_read1_register (subcore1_dispatch_read1_register),
    .writeback_valid         (subcore1_writeback_valid),
    .writeback_ready         (subcore1_writeback_ready),
    .writeback_warp          (subcore1_writeback_warp),
    .writeback_register      (subcore1_writeback_register),
    .writeback_data          (subcore1_writeback_data),
    .call_valid              (subcore1_call_valid),
    .call_ready              (subcore1_call_ready),
    .call_error              (subcore1_call_error),
    .call_warp               (subcore1_call_warp),
    .call_return             (subcore1_call_return),
    .call_size               (subcore1_call_size),
    .operand0_valid          (subcore1_operand0_valid),
    .operand0_tag            (subcore1_operand0_tag),
    .operand0_data           (subcore1_operand0_data),
    .operand1_valid          (subcore1_operand1_valid),
    .operand1_tag            (subcore1_operand1_tag),
    .operand1_data           (subcore1_operand1_data),
    .spill_request_valid     (partition_spill_request_valid[1]),
    .spill_request_ready     (partition_spill_request_ready[1]),
    .spill_request_error     (partition_spill_request_error[1]),
    .spill_request_refill    (partition_spill_request_refill[1]),
    .spill_request_warp      (partition_spill_request_warp[1]),
    .spill_request_size      (partition_spill_request_size[1]),
    .spill_drain_valid       (partition_spill_drain_valid[1]),
    .spill_drain_index       (partition_spill_drain_index[1]),
    .spill_drain_data        (partition_spill_drain_data[1]),
    .spill_fill_valid        (partition_spill_fill_valid[1]),
    .spill_fill_ready        (partition_spill_fill_ready[1]),
    .spill_fill_index        (partition_spill_fill_index[1]),
    .spill_fill_data         (partition_spill_fill_data[1]),
    .ring_in_valid           (link_valid[0]),
    .ring_in_write           (link_write[0]),
    .ring_in_hop             (link_hop[0]),
    .ring_in_address         (link_address[0]),
    .ring_in_data            (link_data[0]),
    .ring_in_done            (link_done[0]),
    .ring_out_valid          (link_valid[1]),
    .ring_out_write          (link_write[1]),
    .ring_out_hop            (link_hop[1]),
    .ring_out_address        (link_address[1]),
    .ring_out_data           (link_data[1]),
    .ring_out_done           (link_done[1]),
    .scan_en                 (scan_en),
    .scan_in                 (partition_scan_in[1]),
    .scan_out                (partition_scan_out[1])
  );

  // PARTITION 2
  rf_partition u_partition2 (
    .core_clk                (core_clk),
    .ring_clk                (ring_clk),
    .core_rst_n              (core_rst_n),
    .ring_rst_n              (ring_rst_n),
    .dispatch_valid          (subcore2_dispatch_valid),
    .dispatch_ready          (subcore2_dispatch_ready),
    .dispatch_warp           (subcore2_dispatch_warp),
    .dispatch_tag            (subcore2_dispatch_tag),
    .dispatch_read0_enable   (subcore2_dispatch_read0_enable),
    .dispatch_read0_register (subcore2_dispatch_read0_register),
    .dispatch_read1_enable   (subcore2_dispatch_read1_enable),
    .dispatch_read1_register (subcore2_dispatch_read1_register),
    .writeback_valid         (subcore2_writeback_valid),
    .writeback_ready         (subcore2_writeback_ready),
    .writeback_warp          (subcore2_writeback_warp),
    .writeback_register      (subcore2_writeback_register),
    .writeback_data          (subcore2_writeback_data),
    .call_valid              (subcore2_call_valid),
    .call_ready              (subcore2_call_ready),
    .call_error              (subcore2_call_error),
    .call_warp               (subcore2_call_warp),
    .call_return             (subcore2_call_return),
    .call_size               (subcore2_call_size),
    .operand0_valid          (subcore2_operand0_valid),
    .operand0_tag            (subcore2_operand0_tag),
    .operand0_data           (subcore2_operand0_data),
    .operand1_valid          (subcore2_operand1_valid),
    .operand1_tag            (subcore2_operand1_tag),
    .operand1_data           (subcore2_operand1_data),
    .spill_request_valid     (partition_spill_request_valid[2]),
    .spill_request_ready     (partition_spill_request_ready[2]),
    .spill_request_error     (partition_spill_request_error[2]),
    .spill_request_refill    (partition_spill_request_refill[2]),
    .spill_request_warp      (partition_spill_request_warp[2]),
    .spill_request_size      (partition_spill_request_size[2]),
    .spill_drain_valid       (partition_spill_drain_valid[2]),
    .spill_drain_index       (partition_spill_drain_index[2]),
    .spill_drain_data        (partition_spill_drain_data[2]),
    .spill_fill_valid        (partition_spill_fill_valid[2]),
    .spill_fill_ready        (partition_spill_fill_ready[2]),
    .spill_fill_index        (partition_spill_fill_index[2]),
    .spill_fill_data         (partition_spill_fill_data[2]),
    .ring_in_valid           (link_valid[2]),
    .ring_in_write           (link_write[2]),
    .ring_in_hop             (link_hop[2]),
    .ring_in_address         (link_address[2]),
    .ring_in_data            (link_data[2]),
    .ring_in_done            (link_done[2]),
    .ring_out_valid          (link_valid[3]),
    .ring_out_write          (link_write[3]),
    .ring_out_hop            (link_hop[3]),
    .ring_out_address        (link_address[3]),
    .ring_out_data           (link_data[3]),
    .ring_out_done           (link_done[3]),
    .scan_en                 (scan_en),
    .scan_in                 (partition_scan_in[2]),
    .scan_out                (partition_scan_out[2])
  );

  // PARTITION 3
  rf_partition u_partition3 (
    .core_clk                (core_clk),
    .ring_clk                (ring_clk),
    .core_rst_n              (core_rst_n),
    .ring_rst_n              (ring_rst_n),
    .dispatch_valid          (subcore3_dispatch_valid),
    .dispatch_ready          (subcore3_dispatch_ready),
    .dispatch_warp           (subcore3_dispatch_warp),
    .dispatch_tag            (subcore3_dispatch_tag),
    .dispatch_read0_enable   (subcore3_dispatch_read0_enable),
    .dispatch_read0_register (subcore3_dispatch_read0_register),
    .dispatch_read1_enable   (subcore3_dispatch_read1_enable),
    .dispatch_read1_register (subcore3_dispatch_read1_register),
    .writeback_valid         (subcore3_writeback_valid),
    .writeback_ready         (subcore3_writeback_ready),
    .writeback_warp          (subcore3_writeback_warp),
    .writeback_register      (subcore3_writeback_register),
    .writeback_data          (subcore3_writeback_data),
    .call_valid              (subcore3_call_valid),
    .call_ready              (subcore3_call_ready),
    .call_error              (subcore3_call_error),
    .call_warp               (subcore3_call_warp),
    .call_return             (subcore3_call_return),
    .call_size               (subcore3_call_size),
    .operand0_valid          (subcore3_operand0_valid),
    .operand0_tag            (subcore3_operand0_tag),
    .operand0_data           (subcore3_operand0_data),
    .operand1_valid          (subcore3_operand1_valid),
    .operand1_tag            (subcore3_operand1_tag),
    .operand1_data           (subcore3_operand1_data),
    .spill_request_valid     (partition_spill_request_valid[3]),
    .spill_request_ready     (partition_spill_request_ready[3]),
    .spill_request_error     (partition_spill_request_error[3]),
    .spill_request_refill    (partition_spill_request_refill[3]),
    .spill_request_warp      (partition_spill_request_warp[3]),
    .spill_request_size      (partition_spill_request_size[3]),
    .spill_drain_valid       (partition_spill_drain_valid[3]),
    .spill_drain_index       (partition_spill_drain_index[3]),
    .spill_drain_data        (partition_spill_drain_data[3]),
    .spill_fill_valid        (partition_spill_fill_valid[3]),
    .spill_fill_ready        (partition_spill_fill_ready[3]),
    .spill_fill_index        (partition_spill_fill_index[3]),
    .spill_fill_data         (partition_spill_fill_data[3]),
    .ring_in_valid           (link_valid[3]),
    .ring_in_write           (link_write[3]),
    .ring_in_hop             (link_hop[3]),
    .ring_in_address         (link_address[3]),
    .ring_in_data            (link_data[3]),
    .ring_in_done            (link_done[3]),
    .ring_out_valid          (ring_out_valid),
    .ring_out_write          (ring_out_write),
    .ring_out_hop            (ring_out_hop),
    .ring_out_address        (ring_out_address),
    .ring_out_data           (ring_out_data),
    .ring_out_done           (ring_out_done),
    .scan_en                 (scan_en),
    .scan_in                 (partition_scan_in[3]),
    .scan_out                (partition_scan_out[3])
  );

  // SCAN WIRING
  // Core chain c runs through chains 2c and 2c + 1 of each partition in turn, and the ring chain
  // through chain 8 of each. The flow inserts the top's own flops in front of scan_out.
  for (genvar partition = 0; partition < 4; partition++) begin : g_scan
    for (genvar chain = 0; chain < 4; chain++) begin : g_chain
      if (partition == 0) begin : g_first
        assign partition_scan_in[partition][2 * chain] = scan_in[chain];
      end else begin : g_next
        assign partition_scan_in[partition][2 * chain] = partition_scan_out[partition - 1][2 * chain + 1];
      end
      assign partition_scan_in[partition][2 * chain + 1] = partition_scan_out[partition][2 * chain];
    end

    if (partition == 0) begin : g_ring_first
      assign partition_scan_in[partition][8] = scan_in[4];
    end else begin : g_ring_next
      assign partition_scan_in[partition][8] = partition_scan_out[partition - 1][8];
    end
  end

  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_out
    assign scan_out[chain] = partition_scan_out[3][2 * chain + 1];
  end

  assign scan_out[4] = partition_scan_out[3][8];

  // SPINE SPILL REGISTERS
  logic [3:0]        request_valid;
  logic [3:0]        request_refill;
  logic [3:0][2:0]   request_warp;
  logic [3:0][4:0]   request_size;
  logic [3:0]        respond;
  logic [3:0]        respond_error;
  logic [3:0]        drain_capture;
  logic [3:0]        drain_valid;
  logic [3:0][4:0]   drain_index;
  logic [3:0][255:0] drain_data;
  logic [1:0]        drain_select;
  logic [3:0]        fill_valid_next;
  logic [3:0]        fill_load;
  logic [4:0]        fill_index_next;
  logic [255:0]      fill_data_next;
  logic [3:0]        fill_ready;

  for (genvar partition = 0; partition < 4; partition++) begin : g_spill_port
    spill_port_registers u_registers (
      .clock                (core_clk),
      .reset                (core_reset),
      .test_enable          (scan_en),
      .spill_request_valid  (partition_spill_request_valid[partition]),
      .spill_request_ready  (partition_spill_request_ready[partition]),
      .spill_request_error  (partition_spill_request_error[partition]),
      .spill_request_refill (partition_spill_request_refill[partition]),
      .spill_request_warp   (partition_spill_request_warp[partition]),
      .spill_request_size   (partition_spill_request_size[partition]),
      .spill_drain_valid    (partition_spill_drain_valid[partition]),
      .spill_drain_index    (partition_spill_drain_index[partition]),
      .spill_drain_data     (partition_spill_drain_data[partition]),
      .spill_fill_valid     (partition_spill_fill_valid[partition]),
      .spill_fill_ready     (partition_spill_fill_ready[partition]),
      .spill_fill_index     (partition_spill_fill_index[partition]),
      .spill_fill_data      (partition_spill_fill_data[partition]),
      .request_valid        (request_valid[partition]),
      .request_refill       (request_refill[partition]),
      .request_warp         (request_warp[partition]),
      .request_size         (request_size[partition]),
      .respond              (respond[partition]),
      .respond_error        (respond_error[partition]),
      .drain_capture        (drain_capture[partition]),
      .drain_valid          (drain_valid[partition]),
      .drain_index          (drain_index[partition]),
      .drain_data           (drain_data[partition]),
      .fill_valid_next      (fill_valid_next[partition]),
      .fill_load            (fill_load[partition]),
      .fill_index_next      (fill_index_next),
      .fill_data_next       (fill_data_next),
      .fill_ready           (fill_ready[partition])
    );
  end

  // SPILL ENGINE
  logic [1:0]        access_valid;
  logic [1:0]        access_write;
  logic [1:0][7:0]   access_address;
  logic [1:0][255:0] cache_read_data;
  logic              request_can_load;
  logic              request_load;
  logic              request_load_write;
  logic [31:0]       request_load_address;
  logic [255:0]      request_load_data;
  logic              write_transferred;
  logic              response_ready_next;
  logic              response_capture;
  logic              response_valid;
  logic [255:0]      response_data;
  logic [21:0]       spill_base;
  logic [15:0]       slot_valid;
  logic [4:0]        depth_index;
  logic [8:0]        depth_value;
  logic              overflow_set;
  logic              underflow_set;

  spill_engine u_spill_engine (
    .clock                (core_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .request_valid        (request_valid),
    .request_refill       (request_refill),
    .request_warp         (request_warp),
    .request_size         (request_size),
    .respond              (respond),
    .respond_error        (respond_error),
    .drain_capture        (drain_capture),
    .drain_valid          (drain_valid),
    .drain_index          (drain_index),
    .drain_select         (drain_select),
    .fill_ready           (fill_ready),
    .fill_valid_next      (fill_valid_next),
    .fill_load            (fill_load),
    .fill_index_next      (fill_index_next),
    .fill_data_next       (fill_data_next),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .cache_read_data      (cache_read_data),
    .request_can_load     (request_can_load),
    .request_load         (request_load),
    .request_load_write   (request_load_write),
    .request_load_address (request_load_address),
    .request_load_data    (request_load_data),
    .write_transferred    (write_transferred),
    .response_ready       (mem_response_ready),
    .response_ready_next  (response_ready_next),
    .response_capture     (response_capture),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .spill_base           (spill_base),
    .slot_valid           (slot_valid),
    .depth_read_index     (depth_index),
    .depth_read_value     (depth_value),
    .overflow_set         (overflow_set),
    .underflow_set        (underflow_set)
  );

  // SPILL CACHE
  spill_cache u_spill_cache (
    .clock          (core_clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .drain_select   (drain_select),
    .drain_data     (drain_data),
    .read_data      (cache_read_data)
  );

  // L1 PORT
  l1_port u_l1_port (
    .clock               (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .mem_request_valid   (mem_request_valid),
    .mem_request_ready   (mem_request_ready),
    .mem_request_write   (mem_request_write),
    .mem_request_address (mem_request_address),
    .mem_request_data    (mem_request_data),
    .mem_response_valid  (mem_response_valid),
    .mem_response_ready  (mem_response_ready),
    .mem_response_data   (mem_response_data),
    .can_load            (request_can_load),
    .load                (request_load),
    .load_write          (request_load_write),
    .load_address        (request_load_address),
    .load_data           (request_load_data),
    .write_transferred   (write_transferred),
    .response_ready_next (response_ready_next),
    .response_capture    (response_capture),
    .response_valid      (response_valid),
    .response_data       (response_data)
  );

  // RING NODE AND REGISTERS
  logic        register_valid;
  logic        register_write;
  logic [7:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;

  ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .ring_in_valid       (link_valid[1]),
    .ring_in_write       (link_write[1]),
    .ring_in_hop         (link_hop[1]),
    .ring_in_address     (link_address[1]),
    .ring_in_data        (link_data[1]),
    .ring_in_done        (link_done[1]),
    .ring_out_valid      (link_valid[2]),
    .ring_out_write      (link_write[2]),
    .ring_out_hop        (link_hop[2]),
    .ring_out_address    (link_address[2]),
    .ring_out_data       (link_data[2]),
    .ring_out_done       (link_done[2]),
    .register_valid      (register_valid),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  top_registers u_registers (
    .clock               (core_clk),
    .reset               (core_reset),
    .register_valid      (register_valid),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .spill_base          (spill_base),
    .overflow_set        (overflow_set),
    .underflow_set       (underflow_set),
    .slot_valid          (slot_valid),
    .depth_index         (depth_index),
    .depth_value         (depth_value)
  );

endmodule
