`timescale 1ns/1ps

module ring_master (
  input  logic        clock,
  output logic        reset_n,
  output logic        in_valid,
  output logic        in_write,
  output logic [2:0]  in_hop,
  output logic [7:0]  in_address,
  output logic [31:0] in_data,
  output logic        in_done,
  input  logic        out_valid,
  input  logic        out_write,
  input  logic [2:0]  out_hop,
  input  logic [7:0]  out_address,
  input  logic [31:0] out_data,
  input  logic        out_done,
  input  logic        core_reset_n,
  input  longint      core_cycle,
  input  logic        trace_enable
);

  localparam int TRANSIT = 20;
  localparam int LINE = 64;
  localparam int RING_NODES = 5;
  localparam int NODE_BUSY = 7;
  localparam int RESET_SYNC = 4;       // ring cycles for a core reset release to reach a node

  typedef struct packed {
    int          id;
    logic        write;
    logic [2:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;
  } request_t;

  // One entry for every ring cycle driven, valid or not
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [2:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;
    logic        done;
    int          id;
    logic        lost;
  } slot_t;

  request_t    send_queue [$];
  slot_t       line [LINE];
  longint      cycle;
  int          next_id;
  int          error_count;
  int          reset_hold;
  int          reset_request;
  logic        reset_at_previous_edge;
  logic        reset_seen;
  longint      release_cycle;
  int          releases;
  longint unsigned random_state;
  int          refusals;
  int          packets_sent;
  longint      acted_arrival [RING_NODES];   // ring cycle in which each node's last acted packet arrived
  longint      core_reset_seen;              // last ring cycle that saw core_rst_n low

  // RESULTS BY PACKET
  request_t    result_request [int];
  logic        result_finished [int];
  logic        result_done [int];
  logic        result_first_done [int];
  logic [31:0] result_data [int];
  int          result_attempts [int];
  int          result_max_attempts [int];
  longint      result_in_cycle [int];
  longint      result_out_cycle [int];
  logic        result_check [int];
  logic [31:0] result_expected [int];
  logic [31:0] result_mask [int];

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void report(string message);
    error_count++;
    if (error_count <= 20) $display("BENCH FAIL ring cycle %0d (core %0d): %s", cycle, core_cycle, message);
  endfunction

  initial begin
    longint unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed * 64'hd1b5_4a32_d192_ed03 + 64'h55aa;
    if (random_state == 0) random_state = 1;
    cycle = 0;
    next_id = 0;
    error_count = 0;
    reset_request = 0;
    reset_at_previous_edge = 0;
    reset_seen = 0;
    release_cycle = 0;
    releases = 0;
    refusals = 0;
    packets_sent = 0;
    core_reset_seen = 0;
    for (int node = 0; node < RING_NODES; node++) acted_arrival[node] = -1000;
    reset_hold = 3;
    reset_n = 0;
    in_valid = 0;
    in_write = 0;
    in_hop = 0;
    in_address = 0;
    in_data = 0;
    in_done = 0;
    for (int index = 0; index < LINE; index++) begin
      line[index] = '0;
      line[index].lost = 1;
    end
  end

  function automatic void requeue(int id);
    if (result_attempts[id] < result_max_attempts[id]) begin
      send_queue.push_back(result_request[id]);
    end else begin
      result_finished[id] = 1;
      result_done[id] = 0;
    end
  endfunction

  // CHECK RING OUT
  function automatic void check_output(slot_t entry);
    longint arrival;
    if (entry.lost) begin
      if (out_valid) report("valid packet at ring_out that a ring reset should have cleared");
      if (entry.valid) requeue(entry.id);
      return;
    end
    if (!entry.valid) begin
      if (out_valid) begin
        report($sformatf("unexpected packet at ring_out (hop %0d address %h)", out_hop, out_address));
      end else if (out_write !== entry.write || out_hop !== entry.hop || out_address !== entry.address ||
                   out_data !== entry.data || out_done !== entry.done) begin
        report("fields of an idle ring cycle did not pass through unchanged");
      end
      return;
    end
    if (!out_valid) begin
      report($sformatf("packet %0d missing at ring_out %0d cycles after ring_in", entry.id, TRANSIT));
      requeue(entry.id);
      return;
    end
    if (out_write !== entry.write || out_address !== entry.address || out_hop !== 3'(entry.hop - 3'd5)) begin
      report($sformatf("packet %0d fields changed: write %0d/%0d address %h/%h hop %0d/%0d", entry.id,
                       out_write, entry.write, out_address, entry.address, out_hop, 3'(entry.hop - 3'd5)));
    end
    result_out_cycle[entry.id] = cycle;
    arrival = cycle - TRANSIT + 4 * longint'(entry.hop);
    if (out_done === 1'b1) begin
      if (entry.hop <= 3'd4) acted_arrival[entry.hop] = arrival;
      if (entry.hop > 3'd4) report($sformatf("packet %0d with hop %0d came back done", entry.id, entry.hop));
      if (entry.write && out_data !== entry.data) report($sformatf("write packet %0d data changed", entry.id));
      if (!entry.write && result_check[entry.id] &&
          ((out_data ^ result_expected[entry.id]) & result_mask[entry.id]) != 0) begin
        report($sformatf("read hop %0d address %h gave %h, expected %h (mask %h)", entry.hop, entry.address,
                         out_data, result_expected[entry.id], result_mask[entry.id]));
      end
      result_finished[entry.id] = 1;
      result_done[entry.id] = 1;
      result_first_done[entry.id] = result_attempts[entry.id] == 1;
      result_data[entry.id] = out_data;
    end else begin
      if (out_done !== 1'b0) report($sformatf("packet %0d done is unknown", entry.id));
      if (out_data !== entry.data) report($sformatf("refused packet %0d data changed", entry.id));
      if (entry.hop <= 3'd4 && arrival - acted_arrival[entry.hop] > NODE_BUSY &&
          arrival > core_reset_seen + RESET_SYNC) begin
        report($sformatf("packet %0d refused by node %0d, whose last packet acted on arrived %0d cycles before",
                         entry.id, entry.hop, arrival - acted_arrival[entry.hop]));
      end
      refusals++;
      requeue(entry.id);
    end
  endfunction

  always @(posedge clock) begin
    slot_t entry;
    if (cycle >= TRANSIT && reset_seen) begin
      entry = line[(cycle - TRANSIT) % LINE];
      if (reset_at_previous_edge && out_valid) report("ring_out_valid high while ring_rst_n is low");
      check_output(entry);
      if (trace_enable && out_valid) begin
        $display("TRACE %0d RING %0d %0d %h %h %0d", core_cycle, out_hop, out_write, out_address, out_data, out_done);
      end
    end
    if (!core_reset_n) core_reset_seen = cycle;
    if (!reset_n) begin
      reset_seen = 1;
      for (int node = 0; node < RING_NODES; node++) acted_arrival[node] = -1000;
      for (longint back = 0; back < TRANSIT; back++) begin
        if (cycle - back >= 0) line[(cycle - back) % LINE].lost = 1;
      end
      if (reset_hold > 0) reset_hold--;
    end
    reset_at_previous_edge = !reset_n;
    cycle++;
  end

  // DRIVE RING IN
  always @(negedge clock) begin
    slot_t entry;
    logic in_reset;
    in_reset = !reset_n;
    if (reset_n && reset_request > 0) begin
      reset_n <= 0;
      reset_hold = reset_request;
      reset_request = 0;
      in_reset = 1;
      if (trace_enable) $display("TRACE %0d RESET ring 1", core_cycle);
    end else if (!reset_n && reset_hold == 0) begin
      reset_n <= 1;
      in_reset = 0;
      release_cycle = cycle;
      releases++;
      if (trace_enable) $display("TRACE %0d RESET ring 0", core_cycle);
    end
    entry = '0;
    entry.write = next_random() % 2;
    entry.hop = next_random() % 8;
    entry.address = next_random() % 256;
    entry.data = next_random();
    entry.done = next_random() % 2;
    entry.id = -1;
    if (!in_reset && send_queue.size() > 0) begin
      request_t request;
      request = send_queue.pop_front();
      entry.valid = 1;
      entry.write = request.write;
      entry.hop = request.hop;
      entry.address = request.address;
      entry.data = request.data;
      entry.done = 0;
      entry.id = request.id;
      if (result_attempts[request.id] == 0) result_in_cycle[request.id] = cycle;
      result_attempts[request.id]++;
      packets_sent++;
    end
    entry.lost = in_reset;
    line[cycle % LINE] = entry;
    in_valid <= entry.valid;
    in_write <= entry.write;
    in_hop <= entry.hop;
    in_address <= entry.address;
    in_data <= entry.data;
    in_done <= entry.done;
  end

  // REQUESTS
  task automatic post(input logic write, input int hop, input logic [7:0] address, input logic [31:0] data,
                      input int max_attempts, output int id);
    request_t request;
    id = next_id++;
    request.id = id;
    request.write = write;
    request.hop = 3'(hop);
    request.address = address;
    request.data = data;
    result_request[id] = request;
    result_finished[id] = 0;
    result_done[id] = 0;
    result_first_done[id] = 0;
    result_data[id] = data;
    result_attempts[id] = 0;
    result_max_attempts[id] = max_attempts;
    result_check[id] = 0;
    result_expected[id] = 0;
    result_mask[id] = 0;
    send_queue.push_back(request);
  endtask

  task automatic post_read_expect(input int hop, input logic [7:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask, output int id);
    post(1'b0, hop, address, 32'h0, 64, id);
    result_check[id] = 1;
    result_expected[id] = expected;
    result_mask[id] = mask;
  endtask

  task automatic wait_result(input int id, output logic done, output logic [31:0] data, output int attempts);
    while (!result_finished[id]) @(posedge clock);
    done = result_done[id];
    data = result_data[id];
    attempts = result_attempts[id];
  endtask

  task automatic access(input logic write, input int hop, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int id;
    logic done;
    int attempts;
    post(write, hop, address, data, 64, id);
    wait_result(id, done, read_data, attempts);
    if (!done) report($sformatf("hop %0d address %h not done after %0d attempts", hop, address, attempts));
  endtask

  task automatic read_expect(input int hop, input logic [7:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    int id;
    logic done;
    logic [31:0] data;
    int attempts;
    post_read_expect(hop, address, expected, mask, id);
    wait_result(id, done, data, attempts);
    if (!done) report($sformatf("read hop %0d address %h not done after %0d attempts", hop, address, attempts));
  endtask

  // Holds ring_rst_n low for the given number of ring_clk edges and returns after its release.
  task automatic pulse_reset(input int edges);
    int releases_before;
    releases_before = releases;
    reset_request = edges;
    while (releases == releases_before) @(negedge clock);
  endtask

  function automatic bit idle();
    foreach (result_finished[id]) begin
      if (!result_finished[id]) return 0;
    end
    return send_queue.size() == 0;
  endfunction

endmodule
