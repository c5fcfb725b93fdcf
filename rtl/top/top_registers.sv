// Ring registers of the top: spill base, spill status, slot valid bits and spill depths.
module top_registers (
  input  logic        clock,
  input  logic        reset,

  // RING NODE
  input  logic        register_valid,
  input  logic        register_write,
  input  logic [7:0]  register_address,
  input  logic [31:0] register_write_data,
  output logic [31:0] register_read_data,

  // SPILL ENGINE
  output logic [21:0] spill_base,         // bits 31:10 of SPILL_BASE
  input  logic        overflow_set,
  input  logic        underflow_set,
  input  logic [15:0] slot_valid,
  output logic [4:0]  depth_index,
  input  logic [8:0]  depth_value
);

  localparam logic [7:0] SPILL_BASE_ADDRESS   = 8'h00;
  localparam logic [7:0] SPILL_STATUS_ADDRESS = 8'h01;
  localparam logic [7:0] SLOT_VALID_ADDRESS   = 8'h02;

  logic [1:0] status;
  logic [1:0] status_clear;
  logic       depth_selected;

  // WRITES
  assign status_clear = (register_valid & register_write & (register_address == SPILL_STATUS_ADDRESS))
                        ? register_write_data[1:0]
                        : 2'b00;

  always_ff @(posedge clock) begin
    if (reset) begin
      spill_base <= 22'd0;
    end else if (register_valid && register_write && register_address == SPILL_BASE_ADDRESS) begin
      spill_base <= register_write_data[31:10];
    end
  end

  // A refusal in the cycle of a clearing write stays set, so no event is lost.
  always_ff @(posedge clock) begin
    if (reset) begin
      status <= 2'b00;
    end else begin
      status <= (status & ~status_clear) | {underflow_set, overflow_set};
    end
  end

  // READS
  assign depth_index = register_address[4:0];
  assign depth_selected = register_address[7:5] == 3'b001;

  always_comb begin
    if (depth_selected) begin
      register_read_data = {23'd0, depth_value};
    end else if (register_address == SPILL_BASE_ADDRESS) begin
      register_read_data = {spill_base, 10'd0};
    end else if (register_address == SPILL_STATUS_ADDRESS) begin
      register_read_data = {30'd0, status};
    end else if (register_address == SLOT_VALID_ADDRESS) begin
      register_read_data = {16'd0, slot_valid};
    end else begin
      register_read_data = 32'd0;
    end
  end

endmodule
