// Brings an active-low reset input into a clock domain as an active-high synchronous reset.
module reset_synchronizer (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_out
);

  // ASAP7 scan flops have no asynchronous reset, so assertion is synchronized too.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock) begin
    first_stage  <= ~reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_out = second_stage;

endmodule
