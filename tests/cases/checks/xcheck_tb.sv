`timescale 1ns/1ps

// Counts the samples at which a control output is unknown once the monitor is armed.
module xcheck_monitor #(
  parameter int    COUNT = 1,
  parameter string CLOCK = "core_clk"
) (
  input logic             clock,
  input logic             armed,
  input logic [COUNT-1:0] control
);

  int  samples;
  int  unknown [COUNT];
  real first [COUNT];

  initial begin
    samples = 0;
    for (int i = 0; i < COUNT; i++) begin
      unknown[i] = 0;
      first[i] = -1.0;
    end
  end

  always @(posedge clock) begin
    if (armed === 1'b1) begin
      samples++;
      for (int i = 0; i < COUNT; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown[i] == 0) begin
            first[i] = $realtime;
          end
          unknown[i]++;
        end
      end
    end
  end

  task automatic report(input int i, input string name);
    if (unknown[i] == 0 && samples > 0) begin
      $display("XCHECK pass %s known at all %0d %s edges", name, samples, CLOCK);
    end else begin
      $display("XCHECK FAIL %s unknown at %0d of %0d %s edges, first at %0.3f ns", name, unknown[i], samples, CLOCK,
               first[i]);
    end
  endtask

endmodule

// Drives one partition's north ports with valid/ready handshakes; payloads are unknown while valid is low.
module xcheck_dispatcher (
  input  logic         core_clk,
  output logic         dispatch_valid,
  input  logic         dispatch_ready,
  output logic [2:0]   dispatch_warp,
  output logic [5:0]   dispatch_tag,
  output logic         dispatch_read0_enable,
  output logic [3:0]   dispatch_read0_register,
  output logic         dispatch_read1_enable,
  output logic [3:0]   dispatch_read1_register,
  output logic         writeback_valid,
  input  logic         writeback_ready,
  output logic [2:0]   writeback_warp,
  output logic [3:0]   writeback_register,
  output logic [511:0] writeback_data,
  output logic         call_valid,
  input  logic         call_ready,
  output logic [2:0]   call_warp,
  output logic         call_return,
  output logic [4:0]   call_size
);

  localparam int LIMIT = 200;

  int timeouts;

  initial begin
    timeouts = 0;
    dispatch_valid = 1'b0;
    writeback_valid = 1'b0;
    call_valid = 1'b0;
  end

  localparam int CALL = 0;
  localparam int WRITEBACK = 1;
  localparam int DISPATCH = 2;

  function automatic logic ready_of(input int port);
    case (port)
      DISPATCH: return dispatch_ready;
      WRITEBACK: return writeback_ready;
      default: return call_ready;
    endcase
  endfunction

  task automatic await(input int port, input string what);
    int cycles;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (ready_of(port) !== 1'b1 && cycles < LIMIT);
    if (cycles >= LIMIT) begin
      $display("XCHECK TIMEOUT %m: %s not taken in %0d cycles", what, LIMIT);
      timeouts++;
    end
    #0.1;
  endtask

  task automatic call(input int warp, input bit is_return, input int size);
    call_valid = 1'b1;
    call_warp = warp;
    call_return = is_return;
    call_size = size;
    await(CALL, is_return ? "return" : "call");
    call_valid = 1'b0;
    call_warp = 'x;
    call_return = 1'bx;
    call_size = 'x;
  endtask

  task automatic writeback(input int warp, input int register, input logic [511:0] data);
    writeback_valid = 1'b1;
    writeback_warp = warp;
    writeback_register = register;
    writeback_data = data;
    await(WRITEBACK, "write-back");
    writeback_valid = 1'b0;
    writeback_warp = 'x;
    writeback_register = 'x;
    writeback_data = 'x;
  endtask

  task automatic dispatch(input int warp, input int tag, input int read0, input int read1);
    dispatch_valid = 1'b1;
    dispatch_warp = warp;
    dispatch_tag = tag;
    dispatch_read0_enable = read0 >= 0;
    dispatch_read0_register = read0;
    dispatch_read1_enable = read1 >= 0;
    dispatch_read1_register = read1;
    await(DISPATCH, "dispatch");
    dispatch_valid = 1'b0;
    dispatch_warp = 'x;
    dispatch_tag = 'x;
    dispatch_read0_enable = 1'bx;
    dispatch_read0_register = 'x;
    dispatch_read1_enable = 1'bx;
    dispatch_read1_register = 'x;
  endtask

  // A call, its write-backs and reads of them, a read of a register never written (the SRAM gives
  // unknown data), a conflicting pair, and the outermost return.
  task automatic traffic(input int warp);
    call(warp, 1'b0, 4);
    for (int register = 0; register < 4; register++) begin
      writeback(warp, register, {16{32'(register + 1)}});
    end
    dispatch(warp, 1, 0, 1);
    dispatch(warp, 2, 2, 3);
    dispatch(warp, 3, 1, 1);
    dispatch(warp, 4, 0, 0);
    dispatch(warp, 5, -1, -1);
    call(warp, 1'b0, 2);
    dispatch(warp, 6, 0, 1);
    call(warp, 1'b1, 4);
    dispatch(warp, 7, 3, -1);
    call(warp, 1'b1, 0);
  endtask

endmodule

// Sends single ring packets on ring_clk.
module xcheck_ring_master (
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic [2:0]  ring_in_hop,
  output logic [7:0]  ring_in_address,
  output logic [31:0] ring_in_data,
  output logic        ring_in_done
);

  initial begin
    ring_in_valid = 1'b0;
    ring_in_done = 1'b0;
  end

  task automatic packet(input bit write, input int hop, input int address, input logic [31:0] data);
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_hop = hop;
    ring_in_address = address;
    ring_in_data = data;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'bx;
    ring_in_hop = 'x;
    ring_in_address = 'x;
    ring_in_data = 'x;
    repeat (12) @(posedge ring_clk);
  endtask

endmodule

// Clocks and resets: both resets are held together for longer than their minimum lengths, then
// released apart, and the monitors are armed once both are released.
module xcheck_clocks (
  output logic core_clk,
  output logic ring_clk,
  output logic core_rst_n,
  output logic ring_rst_n,
  output logic armed
);

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    armed = 1'b0;
    #1.3;
    forever #5 ring_clk = ~ring_clk;
  end

  always #0.625 core_clk = ~core_clk;

  initial begin
    repeat (6) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    #17.3;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    armed = 1'b1;
  end

endmodule

module xcheck_partition_tb;
  localparam int CORE_CONTROLS = 9;
  localparam int RING_CONTROLS = 2;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic armed;

  logic         dispatch_valid;
  logic         dispatch_ready;
  logic [2:0]   dispatch_warp;
  logic [5:0]   dispatch_tag;
  logic         dispatch_read0_enable;
  logic [3:0]   dispatch_read0_register;
  logic         dispatch_read1_enable;
  logic [3:0]   dispatch_read1_register;
  logic         writeback_valid;
  logic         writeback_ready;
  logic [2:0]   writeback_warp;
  logic [3:0]   writeback_register;
  logic [511:0] writeback_data;
  logic         call_valid;
  logic         call_ready;
  logic         call_error;
  logic [2:0]   call_warp;
  logic         call_return;
  logic [4:0]   call_size;
  logic         operand0_valid;
  logic [5:0]   operand0_tag;
  logic [511:0] operand0_data;
  logic         operand1_valid;
  logic [5:0]   operand1_tag;
  logic [511:0] operand1_data;
  logic         spill_request_valid;
  logic         spill_request_ready;
  logic         spill_request_error;
  logic         spill_request_refill;
  logic [2:0]   spill_request_warp;
  logic [4:0]   spill_request_size;
  logic         spill_drain_valid;
  logic [4:0]   spill_drain_index;
  logic [255:0] spill_drain_data;
  logic         spill_fill_valid;
  logic         spill_fill_ready;
  logic [4:0]   spill_fill_index;
  logic [255:0] spill_fill_data;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [2:0]   ring_in_hop;
  logic [7:0]   ring_in_address;
  logic [31:0]  ring_in_data;
  logic         ring_in_done;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [2:0]   ring_out_hop;
  logic [7:0]   ring_out_address;
  logic [31:0]  ring_out_data;
  logic         ring_out_done;
  logic [8:0]   scan_out;

  // SPILL PORT
  // The spine side stays idle: no drain is needed by the traffic below.
  initial begin
    spill_request_ready = 1'b0;
    spill_request_error = 1'b0;
    spill_fill_valid = 1'b0;
  end

  xcheck_clocks u_clocks (.*);

  xcheck_dispatcher u_dispatcher (.*);

  // TRAFFIC SEEN
  int completions;
  int operands;
  int acted;

  initial begin
    completions = 0;
    operands = 0;
    acted = 0;
  end

  always @(posedge core_clk) begin
    completions += call_ready === 1'b1;
    operands += (operand0_valid === 1'b1) + (operand1_valid === 1'b1);
  end

  always @(posedge ring_clk) begin
    acted += ring_out_valid === 1'b1 && ring_out_done === 1'b1;
  end

  xcheck_ring_master u_ring (.*);

  rf_partition dut (
    .scan_en (1'b0),
    .scan_in (9'b0),
    .*
  );

  // MONITORS
  xcheck_monitor #(.COUNT(CORE_CONTROLS), .CLOCK("core_clk")) u_core_monitor (
    .clock   (core_clk),
    .armed   (armed),
    .control ({dispatch_ready, writeback_ready, call_ready, call_error, operand0_valid, operand1_valid,
               spill_request_valid, spill_drain_valid, spill_fill_ready})
  );

  xcheck_monitor #(.COUNT(RING_CONTROLS), .CLOCK("ring_clk")) u_ring_monitor (
    .clock   (ring_clk),
    .armed   (armed),
    .control ({ring_out_valid, ring_out_done})
  );

  // SEQUENCE
  initial begin
    string core_names [CORE_CONTROLS];
    string ring_names [RING_CONTROLS];

    core_names[0] = "spill_fill_ready";
    core_names[1] = "spill_drain_valid";
    core_names[2] = "spill_request_valid";
    core_names[3] = "operand1_valid";
    core_names[4] = "operand0_valid";
    core_names[5] = "call_error";
    core_names[6] = "call_ready";
    core_names[7] = "writeback_ready";
    core_names[8] = "dispatch_ready";
    ring_names[0] = "ring_out_done";
    ring_names[1] = "ring_out_valid";

    wait (armed === 1'b1);
    repeat (40) @(posedge core_clk);
    #0.1;
    fork
      u_dispatcher.traffic(0);
      begin
        u_ring.packet(1'b1, 0, 8'h01, 32'h0);
        u_ring.packet(1'b0, 0, 8'h10, 32'h0);
        u_ring.packet(1'b0, 0, 8'h00, 32'h0);
      end
    join
    repeat (80) @(posedge core_clk);
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      u_core_monitor.report(i, core_names[i]);
    end
    for (int i = 0; i < RING_CONTROLS; i++) begin
      u_ring_monitor.report(i, ring_names[i]);
    end
    if (u_dispatcher.timeouts == 0 && completions == 4 && operands == 11 && acted == 3) begin
      $display("XCHECK pass traffic: 4 calls and returns, 11 operands, 3 ring packets acted on");
    end else begin
      $display("XCHECK FAIL traffic: %0d timed out, %0d of 4 calls and returns, %0d of 11 operands, %0d of 3 ring packets",
               u_dispatcher.timeouts, completions, operands, acted);
    end
    $display("XCHECK DONE");
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL watchdog at %0t", $realtime);
    $display("XCHECK DONE");
    $finish;
  end

endmodule

`define XCHECK_SUBCORE(N) \
    .subcore``N``_dispatch_valid          (dispatch_valid[N]), \
    .subcore``N``_dispatch_ready          (dispatch_ready[N]), \
    .subcore``N``_dispatch_warp           (dispatch_warp[N]), \
    .subcore``N``_dispatch_tag            (dispatch_tag[N]), \
    .subcore``N``_dispatch_read0_enable   (dispatch_read0_enable[N]), \
    .subcore``N``_dispatch_read0_register (dispatch_read0_register[N]), \
    .subcore``N``_dispatch_read1_enable   (dispatch_read1_enable[N]), \
    .subcore``N``_dispatch_read1_register (dispatch_read1_register[N]), \
    .subcore``N``_writeback_valid         (writeback_valid[N]), \
    .subcore``N``_writeback_ready         (writeback_ready[N]), \
    .subcore``N``_writeback_warp          (writeback_warp[N]), \
    .subcore``N``_writeback_register      (writeback_register[N]), \
    .subcore``N``_writeback_data          (writeback_data[N]), \
    .subcore``N``_call_valid              (call_valid[N]), \
    .subcore``N``_call_ready              (call_ready[N]), \
    .subcore``N``_call_error              (call_error[N]), \
    .subcore``N``_call_warp               (call_warp[N]), \
    .subcore``N``_call_return             (call_return[N]), \
    .subcore``N``_call_size               (call_size[N]), \
    .subcore``N``_operand0_valid          (operand0_valid[N]), \
    .subcore``N``_operand0_tag            (operand0_tag[N]), \
    .subcore``N``_operand0_data           (operand0_data[N]), \
    .subcore``N``_operand1_valid          (operand1_valid[N]), \
    .subcore``N``_operand1_tag            (operand1_tag[N]), \
    .subcore``N``_operand1_data           (operand1_data[N]),

`define XCHECK_DISPATCHER(N) \
  xcheck_dispatcher u_dispatcher``N ( \
    .core_clk                (core_clk), \
    .dispatch_valid          (dispatch_valid[N]), \
    .dispatch_ready          (dispatch_ready[N]), \
    .dispatch_warp           (dispatch_warp[N]), \
    .dispatch_tag            (dispatch_tag[N]), \
    .dispatch_read0_enable   (dispatch_read0_enable[N]), \
    .dispatch_read0_register (dispatch_read0_register[N]), \
    .dispatch_read1_enable   (dispatch_read1_enable[N]), \
    .dispatch_read1_register (dispatch_read1_register[N]), \
    .writeback_valid         (writeback_valid[N]), \
    .writeback_ready         (writeback_ready[N]), \
    .writeback_warp          (writeback_warp[N]), \
    .writeback_register      (writeback_register[N]), \
    .writeback_data          (writeback_data[N]), \
    .call_valid              (call_valid[N]), \
    .call_ready              (call_ready[N]), \
    .call_warp               (call_warp[N]), \
    .call_return             (call_return[N]), \
    .call_size               (call_size[N]) \
  );

module xcheck_top_tb;
  localparam int PARTITIONS = 4;
  localparam int CORE_CONTROLS = 6 * PARTITIONS + 5 * PARTITIONS + 2;
  localparam int RING_CONTROLS = 2;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic armed;

  logic         dispatch_valid [PARTITIONS];
  logic         dispatch_ready [PARTITIONS];
  logic [2:0]   dispatch_warp [PARTITIONS];
  logic [5:0]   dispatch_tag [PARTITIONS];
  logic         dispatch_read0_enable [PARTITIONS];
  logic [3:0]   dispatch_read0_register [PARTITIONS];
  logic         dispatch_read1_enable [PARTITIONS];
  logic [3:0]   dispatch_read1_register [PARTITIONS];
  logic         writeback_valid [PARTITIONS];
  logic         writeback_ready [PARTITIONS];
  logic [2:0]   writeback_warp [PARTITIONS];
  logic [3:0]   writeback_register [PARTITIONS];
  logic [511:0] writeback_data [PARTITIONS];
  logic         call_valid [PARTITIONS];
  logic         call_ready [PARTITIONS];
  logic         call_error [PARTITIONS];
  logic [2:0]   call_warp [PARTITIONS];
  logic         call_return [PARTITIONS];
  logic [4:0]   call_size [PARTITIONS];
  logic         operand0_valid [PARTITIONS];
  logic [5:0]   operand0_tag [PARTITIONS];
  logic [511:0] operand0_data [PARTITIONS];
  logic         operand1_valid [PARTITIONS];
  logic [5:0]   operand1_tag [PARTITIONS];
  logic [511:0] operand1_data [PARTITIONS];

  logic         mem_request_valid;
  logic         mem_request_ready;
  logic         mem_request_write;
  logic [31:0]  mem_request_address;
  logic [255:0] mem_request_data;
  logic         mem_response_valid;
  logic         mem_response_ready;
  logic [255:0] mem_response_data;

  logic         ring_in_valid;
  logic         ring_in_write;
  logic [2:0]   ring_in_hop;
  logic [7:0]   ring_in_address;
  logic [31:0]  ring_in_data;
  logic         ring_in_done;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [2:0]   ring_out_hop;
  logic [7:0]   ring_out_address;
  logic [31:0]  ring_out_data;
  logic         ring_out_done;
  logic [4:0]   scan_out;

  // L1 PORT
  // The L1 takes requests and has no response to give: the traffic below makes no spill.
  initial begin
    mem_request_ready = 1'b1;
    mem_response_valid = 1'b0;
  end

  xcheck_clocks u_clocks (.*);

  `XCHECK_DISPATCHER(0)
  `XCHECK_DISPATCHER(1)
  `XCHECK_DISPATCHER(2)
  `XCHECK_DISPATCHER(3)

  xcheck_ring_master u_ring (.*);

  // TRAFFIC SEEN
  int completions;
  int operands;
  int acted;

  initial begin
    completions = 0;
    operands = 0;
    acted = 0;
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      completions += call_ready[p] === 1'b1;
      operands += (operand0_valid[p] === 1'b1) + (operand1_valid[p] === 1'b1);
    end
  end

  always @(posedge ring_clk) begin
    acted += ring_out_valid === 1'b1 && ring_out_done === 1'b1;
  end

  cedaredge_rf dut (
    `XCHECK_SUBCORE(0)
    `XCHECK_SUBCORE(1)
    `XCHECK_SUBCORE(2)
    `XCHECK_SUBCORE(3)
    .core_clk            (core_clk),
    .ring_clk            (ring_clk),
    .core_rst_n          (core_rst_n),
    .ring_rst_n          (ring_rst_n),
    .mem_request_valid   (mem_request_valid),
    .mem_request_ready   (mem_request_ready),
    .mem_request_write   (mem_request_write),
    .mem_request_address (mem_request_address),
    .mem_request_data    (mem_request_data),
    .mem_response_valid  (mem_response_valid),
    .mem_response_ready  (mem_response_ready),
    .mem_response_data   (mem_response_data),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_hop         (ring_in_hop),
    .ring_in_address     (ring_in_address),
    .ring_in_data        (ring_in_data),
    .ring_in_done        (ring_in_done),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_hop        (ring_out_hop),
    .ring_out_address    (ring_out_address),
    .ring_out_data       (ring_out_data),
    .ring_out_done       (ring_out_done),
    .scan_en             (1'b0),
    .scan_in             (5'b0),
    .scan_out            (scan_out)
  );

  // MONITORS
  // The spill ports between the partitions and the spine have no top port, so they are watched inside.
  logic [CORE_CONTROLS-1:0] core_controls;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      core_controls[6 * p + 0] = dispatch_ready[p];
      core_controls[6 * p + 1] = writeback_ready[p];
      core_controls[6 * p + 2] = call_ready[p];
      core_controls[6 * p + 3] = call_error[p];
      core_controls[6 * p + 4] = operand0_valid[p];
      core_controls[6 * p + 5] = operand1_valid[p];
      core_controls[6 * PARTITIONS + 5 * p + 0] = dut.partition_spill_request_valid[p];
      core_controls[6 * PARTITIONS + 5 * p + 1] = dut.partition_spill_request_ready[p];
      core_controls[6 * PARTITIONS + 5 * p + 2] = dut.partition_spill_drain_valid[p];
      core_controls[6 * PARTITIONS + 5 * p + 3] = dut.partition_spill_fill_valid[p];
      core_controls[6 * PARTITIONS + 5 * p + 4] = dut.partition_spill_fill_ready[p];
    end
    core_controls[11 * PARTITIONS + 0] = mem_request_valid;
    core_controls[11 * PARTITIONS + 1] = mem_response_ready;
  end

  xcheck_monitor #(.COUNT(CORE_CONTROLS), .CLOCK("core_clk")) u_core_monitor (
    .clock   (core_clk),
    .armed   (armed),
    .control (core_controls)
  );

  xcheck_monitor #(.COUNT(RING_CONTROLS), .CLOCK("ring_clk")) u_ring_monitor (
    .clock   (ring_clk),
    .armed   (armed),
    .control ({ring_out_valid, ring_out_done})
  );

  // SEQUENCE
  initial begin
    string core_names [CORE_CONTROLS];
    string ring_names [RING_CONTROLS];
    int    timeouts;

    ring_names[0] = "ring_out_done";
    ring_names[1] = "ring_out_valid";
    for (int p = 0; p < PARTITIONS; p++) begin
      core_names[6 * p + 0] = $sformatf("subcore%0d_dispatch_ready", p);
      core_names[6 * p + 1] = $sformatf("subcore%0d_writeback_ready", p);
      core_names[6 * p + 2] = $sformatf("subcore%0d_call_ready", p);
      core_names[6 * p + 3] = $sformatf("subcore%0d_call_error", p);
      core_names[6 * p + 4] = $sformatf("subcore%0d_operand0_valid", p);
      core_names[6 * p + 5] = $sformatf("subcore%0d_operand1_valid", p);
      core_names[6 * PARTITIONS + 5 * p + 0] = $sformatf("u_partition%0d spill_request_valid", p);
      core_names[6 * PARTITIONS + 5 * p + 1] = $sformatf("u_partition%0d spill_request_ready", p);
      core_names[6 * PARTITIONS + 5 * p + 2] = $sformatf("u_partition%0d spill_drain_valid", p);
      core_names[6 * PARTITIONS + 5 * p + 3] = $sformatf("u_partition%0d spill_fill_valid", p);
      core_names[6 * PARTITIONS + 5 * p + 4] = $sformatf("u_partition%0d spill_fill_ready", p);
    end
    core_names[11 * PARTITIONS + 0] = "mem_request_valid";
    core_names[11 * PARTITIONS + 1] = "mem_response_ready";

    wait (armed === 1'b1);
    repeat (40) @(posedge core_clk);
    #0.1;
    fork
      u_dispatcher0.traffic(0);
      u_dispatcher2.traffic(5);
      begin
        u_ring.packet(1'b1, 2, 8'h00, 32'h0001_0000);
        u_ring.packet(1'b0, 2, 8'h02, 32'h0);
        u_ring.packet(1'b0, 1, 8'h10, 32'h0);
        u_ring.packet(1'b1, 4, 8'h01, 32'h0);
      end
    join
    repeat (80) @(posedge core_clk);
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      u_core_monitor.report(i, core_names[i]);
    end
    for (int i = 0; i < RING_CONTROLS; i++) begin
      u_ring_monitor.report(i, ring_names[i]);
    end
    timeouts = u_dispatcher0.timeouts + u_dispatcher2.timeouts;
    if (timeouts == 0 && completions == 8 && operands == 22 && acted == 4) begin
      $display("XCHECK pass traffic: 8 calls and returns, 22 operands, 4 ring packets acted on");
    end else begin
      $display("XCHECK FAIL traffic: %0d timed out, %0d of 8 calls and returns, %0d of 22 operands, %0d of 4 ring packets",
               timeouts, completions, operands, acted);
    end
    $display("XCHECK DONE");
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL watchdog at %0t", $realtime);
    $display("XCHECK DONE");
    $finish;
  end

endmodule
