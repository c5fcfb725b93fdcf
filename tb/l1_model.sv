`timescale 1ns/1ps

module l1_model (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_write,
  input  logic [31:0]  request_address,
  input  logic [255:0] request_data,
  output logic         response_valid,
  input  logic         response_ready,
  output logic [255:0] response_data,
  input  int           request_ready_percent,
  input  int           response_valid_percent,
  input  int           latency_minimum,
  input  int           latency_maximum,
  input  logic         hold_requests,   // ready held low
  input  logic         hold_responses   // no new response raised
);

  typedef struct packed {
    logic [255:0] data;
    longint       due;
  } response_t;

  logic [255:0] memory [logic [31:0]];
  response_t    pending [$];
  longint       cycle;
  logic         presenting;
  longint unsigned random_state;
  int           error_count;
  int           reads_taken;
  int           writes_taken;
  int           responses_dropped;

  // PREVIOUS REQUEST, FOR THE HOLD CHECK
  logic         last_valid;
  logic         last_ready;
  logic         last_write;
  logic [31:0]  last_address;
  logic [255:0] last_data;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic bit percent_chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void report(string message);
    error_count++;
    if (error_count <= 20) $display("BENCH FAIL l1 cycle %0d: %s", cycle, message);
  endfunction

  // Unwritten addresses read as a pattern of the address, so a stray read is visible in the data.
  function automatic logic [255:0] read_memory(logic [31:0] address);
    if (memory.exists(address)) return memory[address];
    return {8{address ^ 32'hbad0_0000}};
  endfunction

  initial begin
    longint unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h1234_5678;
    if (random_state == 0) random_state = 1;
    cycle = 0;
    presenting = 0;
    error_count = 0;
    reads_taken = 0;
    writes_taken = 0;
    responses_dropped = 0;
    last_valid = 0;
    last_ready = 0;
    request_ready = 0;
    response_valid = 0;
    response_data = '0;
  end

  // Outstanding responses are lost with a core reset, as the L1 side of the port is reset with the design.
  always @(negedge reset_n) begin
    responses_dropped += pending.size();
    pending.delete();
    presenting = 0;
    request_ready <= 0;
    response_valid <= 0;
  end

  // SAMPLE
  always @(posedge clock) begin
    cycle++;
    if (reset_n) begin
      if (last_valid && !last_ready) begin
        if (!request_valid) begin
          report("mem_request_valid fell before the request was taken");
        end else if (request_write != last_write || request_address != last_address ||
                     (request_write && request_data != last_data)) begin
          report("mem_request payload changed while waiting for ready");
        end
      end
      if (request_valid && request_address[4:0] != 5'd0) begin
        report($sformatf("mem_request_address %h is not 32-byte aligned", request_address));
      end
      if (request_valid && request_ready) begin
        if (request_write) begin
          memory[request_address] = request_data;
          writes_taken++;
        end else begin
          response_t entry;
          int span;
          span = latency_maximum - latency_minimum + 1;
          if (span < 1) span = 1;
          entry.data = read_memory(request_address);
          entry.due = cycle + latency_minimum + (next_random() % span);
          pending.push_back(entry);
          reads_taken++;
        end
      end
      if (presenting && response_ready) begin
        void'(pending.pop_front());
        presenting = 0;
      end
      last_valid = request_valid;
      last_ready = request_ready;
      last_write = request_write;
      last_address = request_address;
      last_data = request_data;
    end else begin
      last_valid = 0;
    end
  end

  // DRIVE
  always @(negedge clock) begin
    if (!reset_n) begin
      request_ready <= 0;
      response_valid <= 0;
    end else begin
      request_ready <= !hold_requests && percent_chance(request_ready_percent);
      if (!presenting && pending.size() > 0 && pending[0].due <= cycle && !hold_responses &&
          percent_chance(response_valid_percent)) begin
        presenting = 1;
      end
      response_valid <= presenting;
      if (presenting) response_data <= pending[0].data;
    end
  end

endmodule
