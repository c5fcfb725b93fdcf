module tiny_partition (clock, data_in, data_out);
  input clock;
  input data_in;
  output data_out;

  wire first_q;
  wire inverted;
  wire second_q;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clock), .D(data_in), .QN(first_q));
  INVx1_ASAP7_75t_R inverter (.A(first_q), .Y(inverted));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clock), .D(inverted), .QN(second_q));
  BUFx2_ASAP7_75t_R output_buffer (.A(second_q), .Y(data_out));
endmodule
