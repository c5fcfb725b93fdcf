// Integrated clock gate for a group of registers.
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,        // synchronized reset of the level, active high
  input  logic test_enable,  // scan_en
  output logic gated_clock
);

  // Gated state must see the reset edge, so reset forces the gate open.
  logic open_request;

  assign open_request = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clock),
    .ENA  (open_request),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
