module tiny_top (clock, data_in, data_out);
  input clock;
  input data_in;
  output data_out;

  wire link;

  tiny_partition u_partition0 (.clock(clock), .data_in(data_in), .data_out(link));
  tiny_partition u_partition1 (.clock(clock), .data_in(link), .data_out(data_out));
endmodule
