// Spill depth of each warp of each partition, 0 to 256.
module spill_depth_table (
  input  logic       clock,
  input  logic       reset,

  // READ PORTS, INDEX {partition, warp}
  input  logic [4:0] drain_index,
  output logic [8:0] drain_depth,
  input  logic [4:0] refill_index,
  output logic [8:0] refill_depth,
  input  logic [4:0] register_index,
  output logic [8:0] register_depth,

  // WRITE PORTS, NEVER ON ONE INDEX IN ONE CYCLE
  input  logic       drain_write,
  input  logic [8:0] drain_write_depth,
  input  logic       refill_write,
  input  logic [8:0] refill_write_depth
);

  logic [8:0] depth [32];

  always_ff @(posedge clock) begin
    for (int index = 0; index < 32; index++) begin
      if (reset) begin
        depth[index] <= 9'd0;
      end else if (drain_write && drain_index == 5'(index)) begin
        depth[index] <= drain_write_depth;
      end else if (refill_write && refill_index == 5'(index)) begin
        depth[index] <= refill_write_depth;
      end
    end
  end

  assign drain_depth = depth[drain_index];
  assign refill_depth = depth[refill_index];
  assign register_depth = depth[register_index];

endmodule
