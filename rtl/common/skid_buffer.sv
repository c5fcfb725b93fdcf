// Two-entry skid buffer whose input ready is a flop gated by the reset.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             spare_valid,  // second entry, next in line behind out_data
  output logic [WIDTH-1:0] spare_data
);

  logic push;
  logic pop;
  logic head_free;
  logic head_valid_next;
  logic spare_valid_next;
  logic head_load;
  logic spare_load;
  logic ready;

  // HANDSHAKE
  // The flop is cleared by the same reset as the entries, so it is masked in the first cycle of the
  // reset, when a transfer would reach entries that the next edge clears.
  assign in_ready = ready & ~reset;
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign head_free = pop | ~out_valid;

  // The ready flop always equals the inverse of the spare entry, so a push never meets a full spare.
  assign head_valid_next = head_free ? (spare_valid | push) : 1'b1;
  assign spare_valid_next = head_free ? 1'b0 : (spare_valid | push);
  assign head_load = head_free & (spare_valid | push);
  assign spare_load = ~head_free & push;

  // CONTROL
  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready <= ~spare_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clock) begin
    if (head_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (spare_load) begin
      spare_data <= in_data;
    end
  end

endmodule
