// North port registers, where a dispatch and a write-back taken in one cycle stay together as one group.
module north_ingress (
  input  logic         clock,
  input  logic         reset,

  // NORTH PORTS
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

  // HEAD GROUP
  output logic         group_valid,
  input  logic         group_pop,
  output logic         dispatch_present,
  output logic [2:0]   head_dispatch_warp,
  output logic [5:0]   head_dispatch_tag,
  output logic         head_read0_enable,
  output logic [3:0]   head_read0_register,
  output logic         head_read1_enable,
  output logic [3:0]   head_read1_register,
  output logic         writeback_present,
  output logic [2:0]   head_writeback_warp,
  output logic [3:0]   head_writeback_register,
  output logic [511:0] head_writeback_data,

  output logic [7:0]   warp_busy  // some entry of the warp is buffered or held in arbitration
);

  localparam int DISPATCH_WIDTH = 20;
  localparam int WRITEBACK_WIDTH = 520;

  logic                       dispatch_taken;
  logic                       writeback_taken;
  logic                       group_push;
  logic [DISPATCH_WIDTH-1:0]  dispatch_entry;
  logic [WRITEBACK_WIDTH-1:0] writeback_entry;
  logic [DISPATCH_WIDTH-1:0]  dispatch_head;
  logic [WRITEBACK_WIDTH-1:0] writeback_head;
  logic                       dispatch_spare_valid;
  logic [DISPATCH_WIDTH-1:0]  dispatch_spare;
  logic                       writeback_head_valid;
  logic                       writeback_spare_valid;
  logic [WRITEBACK_WIDTH-1:0] writeback_spare;

  // GROUP PUSH
  // Both buffers are pushed and popped together, so the entry of either port marks whether that port had a transfer.
  assign dispatch_taken = dispatch_valid & dispatch_ready;
  assign writeback_taken = writeback_valid & writeback_ready;
  assign group_push = dispatch_taken | writeback_taken;

  assign dispatch_entry = {dispatch_taken, dispatch_warp, dispatch_tag, dispatch_read0_enable, dispatch_read0_register,
                           dispatch_read1_enable, dispatch_read1_register};
  assign writeback_entry = {writeback_taken, writeback_warp, writeback_register, writeback_data};

  // SKID BUFFERS
  skid_buffer #(
    .WIDTH (DISPATCH_WIDTH)
  ) u_dispatch_buffer (
    .clock       (clock),
    .reset       (reset),
    .in_valid    (group_push),
    .in_ready    (dispatch_ready),
    .in_data     (dispatch_entry),
    .out_valid   (group_valid),
    .out_ready   (group_pop),
    .out_data    (dispatch_head),
    .spare_valid (dispatch_spare_valid),
    .spare_data  (dispatch_spare)
  );

  skid_buffer #(
    .WIDTH (WRITEBACK_WIDTH)
  ) u_writeback_buffer (
    .clock       (clock),
    .reset       (reset),
    .in_valid    (group_push),
    .in_ready    (writeback_ready),
    .in_data     (writeback_entry),
    .out_valid   (writeback_head_valid),
    .out_ready   (group_pop),
    .out_data    (writeback_head),
    .spare_valid (writeback_spare_valid),
    .spare_data  (writeback_spare)
  );

  // HEAD FIELDS
  assign dispatch_present = dispatch_head[19];
  assign head_dispatch_warp = dispatch_head[18:16];
  assign head_dispatch_tag = dispatch_head[15:10];
  assign head_read0_enable = dispatch_head[9];
  assign head_read0_register = dispatch_head[8:5];
  assign head_read1_enable = dispatch_head[4];
  assign head_read1_register = dispatch_head[3:0];
  assign writeback_present = writeback_head[519];
  assign head_writeback_warp = writeback_head[518:516];
  assign head_writeback_register = writeback_head[515:512];
  assign head_writeback_data = writeback_head[511:0];

  // WARPS IN FLIGHT
  logic [3:0]      entry_present;
  logic [3:0][2:0] entry_warp;

  assign entry_present[0] = group_valid & dispatch_head[19];
  assign entry_present[1] = dispatch_spare_valid & dispatch_spare[19];
  assign entry_present[2] = writeback_head_valid & writeback_head[519];
  assign entry_present[3] = writeback_spare_valid & writeback_spare[519];
  assign entry_warp[0] = dispatch_head[18:16];
  assign entry_warp[1] = dispatch_spare[18:16];
  assign entry_warp[2] = writeback_head[518:516];
  assign entry_warp[3] = writeback_spare[518:516];

  always_comb begin
    warp_busy = 8'd0;
    for (int e = 0; e < 4; e++) begin
      if (entry_present[e]) begin
        warp_busy[entry_warp[e]] = 1'b1;
      end
    end
  end

endmodule
