// Ring node: a four-stage ring_clk pipeline that serves its level's registers through a crossing.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,           // ~ring_rst_n from the pin
  input  logic        core_clk,
  input  logic        core_reset,           // synchronized core reset of the level

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [2:0]  ring_in_hop,
  input  logic [7:0]  ring_in_address,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_done,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [2:0]  ring_out_hop,
  output logic [7:0]  ring_out_address,
  output logic [31:0] ring_out_data,
  output logic        ring_out_done,

  output logic        register_valid,
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data
);

  // ACCEPT
  logic        crossing_ready;
  logic        acknowledged;
  logic [31:0] response_data;
  logic        accept;

  assign accept = ring_in_valid & (ring_in_hop == 3'd0) & crossing_ready & ~ring_reset;

  ring_crossing u_crossing (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .start               (accept),
    .start_write         (ring_in_write),
    .start_address       (ring_in_address),
    .start_data          (ring_in_data),
    .ready               (crossing_ready),
    .acknowledged        (acknowledged),
    .response_data       (response_data),
    .register_valid      (register_valid),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  // STAGES 1 TO 3
  logic [2:0]       stage_valid;
  logic [2:0]       stage_taken;            // the packet that started the transfer
  logic [2:0]       stage_write;
  logic [2:0][2:0]  stage_hop;
  logic [2:0][7:0]  stage_address;
  logic [2:0][31:0] stage_data;
  logic [2:0]       stage_done;

  // Done is cleared with valid, so that no unknown done leaves the ring after a reset.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      stage_valid <= '0;
      stage_taken <= '0;
      stage_done <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], ring_in_valid};
      stage_taken <= {stage_taken[1:0], accept};
      stage_done <= {stage_done[1:0], ring_in_done};
    end
  end

  // Hop is lowered on entry, and fields of an idle slot pass through untouched.
  always_ff @(posedge ring_clk) begin
    stage_write      <= {stage_write[1:0], ring_in_write};
    stage_address    <= {stage_address[1:0], ring_in_address};
    stage_data       <= {stage_data[1:0], ring_in_data};
    stage_hop[2:1]   <= stage_hop[1:0];
    stage_hop[0]     <= ring_in_valid ? ring_in_hop - 3'd1 : ring_in_hop;
  end

  // STAGE 4
  logic acted;
  logic read_answered;

  assign acted         = stage_taken[2] & acknowledged;
  assign read_answered = acted & ~stage_write[2];

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_done <= 1'b0;
    end else begin
      ring_out_valid <= stage_valid[2];
      ring_out_done <= stage_done[2] | acted;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_write   <= stage_write[2];
    ring_out_hop     <= stage_hop[2];
    ring_out_address <= stage_address[2];
    ring_out_data    <= read_answered ? response_data : stage_data[2];
  end

endmodule
