// Four-entry queue of 256-bit spill beats.
module beat_fifo (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         pop,
  input  logic         peek_next,      // read the entry behind the head
  output logic [255:0] read_data,
  output logic [2:0]   count
);

  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   read_select;
  logic [3:0]   entry_enable;
  logic [3:0]   entry_clock;
  logic [255:0] entry [4];

  // POINTERS
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // ENTRIES
  for (genvar index = 0; index < 4; index++) begin : g_entry
    assign entry_enable[index] = push & (write_pointer == 2'(index));

    clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_enable[index]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (entry_clock[index])
    );

    logic [255:0] stored;

    always_ff @(posedge entry_clock[index]) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // HEAD
  assign read_select = read_pointer + 2'(peek_next);
  assign read_data = entry[read_select];

endmodule
