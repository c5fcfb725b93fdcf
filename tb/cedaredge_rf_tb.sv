`timescale 1ns/1ps

`define CEDAREDGE_RF_SUBCORE(N) \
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
    .subcore``N``_operand0_valid          (operand_valid[N][0]), \
    .subcore``N``_operand0_tag            (operand_tag[N][0]), \
    .subcore``N``_operand0_data           (operand_data[N][0]), \
    .subcore``N``_operand1_valid          (operand_valid[N][1]), \
    .subcore``N``_operand1_tag            (operand_tag[N][1]), \
    .subcore``N``_operand1_data           (operand_data[N][1]),

module cedaredge_rf_tb;
  import cedaredge_rf_bench_pkg::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // SETTINGS
  string  test_names [$];      // run one after another, each from its own reset
  string  test_name;
  real    core_period;
  real    ring_phase;
  longint unsigned seed;
  logic   trace;
  longint watchdog_cycles;
  int     length_scale;
  int     l1_ready_setting;
  int     l1_response_setting;
  int     l1_latency_minimum_setting;
  int     l1_latency_maximum_setting;

  // TEST BOOKKEEPING
  longint test_started;
  int     test_error_base;      // all errors of the bench, l1 and ring when the test began
  int     test_message_base;
  bit     test_open;
  int     tests_done;
  string  failed_tests [$];

  // CLOCKS AND RESETS
  logic   core_clk;
  logic   ring_clk;
  logic   core_rst_n;
  logic   ring_rst_n;
  longint core_cycle;
  longint core_low_edges;      // edges sampled with core_rst_n low, the first being 1
  longint core_high_edges;     // edges sampled since core_rst_n rose
  longint core_release_cycle;
  int     reset_generation;

  // NORTH AND SOUTH PORTS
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
  logic         operand_valid [PARTITIONS][2];
  logic [5:0]   operand_tag [PARTITIONS][2];
  logic [511:0] operand_data [PARTITIONS][2];

  // L1 PORT
  logic         mem_request_valid;
  logic         mem_request_ready;
  logic         mem_request_write;
  logic [31:0]  mem_request_address;
  logic [255:0] mem_request_data;
  logic         mem_response_valid;
  logic         mem_response_ready;
  logic [255:0] mem_response_data;

  // RING AND SCAN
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
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  cedaredge_rf dut (
    `CEDAREDGE_RF_SUBCORE(0)
    `CEDAREDGE_RF_SUBCORE(1)
    `CEDAREDGE_RF_SUBCORE(2)
    `CEDAREDGE_RF_SUBCORE(3)
    .mem_request_valid   (mem_request_valid),
    .mem_request_ready   (mem_request_ready),
    .mem_request_write   (mem_request_write),
    .mem_request_address (mem_request_address),
    .mem_request_data    (mem_request_data),
    .mem_response_valid  (mem_response_valid),
    .mem_response_ready  (mem_response_ready),
    .mem_response_data   (mem_response_data),
    .core_clk            (core_clk),
    .ring_clk            (ring_clk),
    .core_rst_n          (core_rst_n),
    .ring_rst_n          (ring_rst_n),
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
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // L1 MODEL
  int   l1_request_ready_percent;
  int   l1_response_valid_percent;
  int   l1_latency_minimum;
  int   l1_latency_maximum;
  logic l1_hold_requests;
  logic l1_hold_responses;

  l1_model l1 (
    .clock                  (core_clk),
    .reset_n                (core_rst_n),
    .request_valid          (mem_request_valid),
    .request_ready          (mem_request_ready),
    .request_write          (mem_request_write),
    .request_address        (mem_request_address),
    .request_data           (mem_request_data),
    .response_valid         (mem_response_valid),
    .response_ready         (mem_response_ready),
    .response_data          (mem_response_data),
    .request_ready_percent  (l1_request_ready_percent),
    .response_valid_percent (l1_response_valid_percent),
    .latency_minimum        (l1_latency_minimum),
    .latency_maximum        (l1_latency_maximum),
    .hold_requests          (l1_hold_requests),
    .hold_responses         (l1_hold_responses)
  );

  // RING MASTER
  ring_master ring (
    .clock         (ring_clk),
    .reset_n       (ring_rst_n),
    .in_valid      (ring_in_valid),
    .in_write      (ring_in_write),
    .in_hop        (ring_in_hop),
    .in_address    (ring_in_address),
    .in_data       (ring_in_data),
    .in_done       (ring_in_done),
    .out_valid     (ring_out_valid),
    .out_write     (ring_out_write),
    .out_hop       (ring_out_hop),
    .out_address   (ring_out_address),
    .out_data      (ring_out_data),
    .out_done      (ring_out_done),
    .core_reset_n  (core_rst_n),
    .core_cycle    (core_cycle),
    .trace_enable  (trace)
  );

  // ERRORS AND RANDOM NUMBERS
  int error_count;
  longint unsigned random_state;

  function automatic void fail(string message);
    error_count++;
    if (error_count - test_message_base <= 30) $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic int errors_so_far();
    return error_count + l1.error_count + ring.error_count;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic register_t random_register();
    register_t value;
    for (int word = 0; word < 16; word++) value[word*32 +: 32] = random32();
    return value;
  endfunction

  // WINDOW MODEL
  int          window_base [PARTITIONS][WARPS];
  logic [31:0] window_map [PARTITIONS][WARPS];
  int          spill_depth [PARTITIONS][WARPS];
  register_t   row_value [PARTITIONS][WARPS][ROWS];
  logic [31:0] row_known [PARTITIONS][WARPS];
  int          logical_frames [PARTITIONS][WARPS][$];   // frame sizes as the dispatcher keeps them
  int          model_call_errors [PARTITIONS];
  logic [1:0]  model_spill_status;
  logic [31:0] model_spill_base;

  // SPILLED FRAME INSTANCES
  int          instance_total;
  int          instance_frame [int];
  int          instance_size [int];
  longint      instance_drain_begin [int];
  longint      instance_drain_end [int];
  longint      instance_refill_begin [int];
  longint      instance_refill_end [int];
  int          instance_evicted_beats [int];
  bit          instance_eviction_started [int];
  bit          instance_eviction_dropped [int];   // its refill took the frame before the last write
  register_t   instance_data [int];     // by instance * 16 + register
  bit          instance_known [int];
  int          latest_instance [int];   // by frame index
  int          cache_order [$];
  beat_t       l1_shadow [logic [31:0]];
  int          eviction_instance;
  int          eviction_next_beat;
  int          refill_read_instance;
  int          refill_read_next_beat;
  int          l1_reads_of_instance [int];

  // DISPATCHER DRIVER
  dispatch_item_t  dispatch_queue [PARTITIONS][$];
  dispatch_item_t  dispatch_current [PARTITIONS];
  bit              dispatch_busy [PARTITIONS];
  writeback_item_t writeback_queue [PARTITIONS][$];
  writeback_item_t writeback_current [PARTITIONS];
  bit              writeback_busy [PARTITIONS];
  call_item_t      call_queue [PARTITIONS][$];
  call_item_t      call_current [PARTITIONS];
  bit              call_busy [PARTITIONS];
  bit              call_first_edge [PARTITIONS];
  longint          call_presented [PARTITIONS];
  int              calls_posted [PARTITIONS];
  int              calls_done [PARTITIONS];
  bit              call_error_log [PARTITIONS][$];
  bit              call_error_reported [PARTITIONS];

  // TRAFFIC GENERATOR
  int         traffic_mode [PARTITIONS];          // 0 off, 1 conflict-free, 2 random
  int         traffic_dispatch_percent [PARTITIONS];
  int         traffic_writeback_percent [PARTITIONS];
  logic [7:0] traffic_warps [PARTITIONS];
  logic [3:0] traffic_read_banks [PARTITIONS];
  logic [3:0] traffic_writeback_banks [PARTITIONS];
  int         traffic_register_limit [PARTITIONS];
  int         call_percent [PARTITIONS];
  logic [7:0] call_warps [PARTITIONS];
  int         call_depth_limit;
  int         next_tag [PARTITIONS];

  // PREDICTED CALL OUTCOME
  bit          predicted_error [PARTITIONS];
  int          predicted_base [PARTITIONS];
  logic [31:0] predicted_map [PARTITIONS];
  int          predicted_depth [PARTITIONS];
  bit          predicted_spill [PARTITIONS];
  bit          predicted_asks_top [PARTITIONS];
  logic [1:0]  predicted_status [PARTITIONS];
  int          predicted_refill [PARTITIONS];
  int          predicted_refill_start [PARTITIONS];
  int          predicted_drains [PARTITIONS][$];
  bit          call_quiet [PARTITIONS];

  // SCOREBOARD
  expected_operand_t operand_queue [PARTITIONS][2][$];
  longint      dispatch_cycle_of_tag [PARTITIONS][64];
  longint      dispatch_presented_of_tag [PARTITIONS][64];
  longint      operand_cycle_of_tag [PARTITIONS][2][64];
  register_t   operand_data_of_tag [PARTITIONS][2][64];
  longint      writeback_last_cycle [PARTITIONS];
  bit          operand_seen [PARTITIONS][2];
  logic [5:0]  operand_last_tag [PARTITIONS][2];
  register_t   operand_last_data [PARTITIONS][2];
  int          idle_cycles [PARTITIONS];
  bit          conflict_since_idle [PARTITIONS];
  bit          spill_since_idle [PARTITIONS];
  longint      spill_until [PARTITIONS];
  int          spill_ready_low [PARTITIONS];   // cycles with north ready low in the current call's spill
  longint      last_traffic_cycle [PARTITIONS][WARPS];
  longint      dispatch_count [PARTITIONS];
  longint      writeback_count [PARTITIONS];
  longint      operands_checked;
  longint      operands_unknown;
  longint      conflicts_seen;
  longint      calls_completed_total;
  longint      calls_with_error;
  longint      drains_predicted;
  longint      refills_predicted;
  longint      evictions_seen;
  longint      l1_refills_seen;
  int          latency_maximum [3];
  longint      latency_count [3];
  logic        mem_seen;
  logic        mem_last_write;
  logic [31:0] mem_last_address;
  logic [255:0] mem_last_data;

  // DIRECTED WATCHES
  bit          reset_ready_watch;
  longint      reset_ready_edges;        // reset edges judged by the watch
  bit          reset_dispatch_offered;
  bit          old_area_watch;
  logic [31:0] old_area_base;
  logic [31:0] old_area_last;            // last request reported, so a waiting one is reported once

  // INITIAL STATE
  function automatic void reset_model();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int w = 0; w < WARPS; w++) begin
        window_base[p][w] = 0;
        window_map[p][w] = '0;
        spill_depth[p][w] = 0;
        row_known[p][w] = '0;
        logical_frames[p][w].delete();
        last_traffic_cycle[p][w] = -100;
      end
      model_call_errors[p] = 0;
      dispatch_queue[p].delete();
      writeback_queue[p].delete();
      call_queue[p].delete();
      dispatch_busy[p] = 0;
      writeback_busy[p] = 0;
      call_busy[p] = 0;
      call_first_edge[p] = 0;
      calls_posted[p] = 0;
      calls_done[p] = 0;
      call_error_log[p].delete();
      predicted_drains[p].delete();
      operand_queue[p][0].delete();
      operand_queue[p][1].delete();
      operand_seen[p][0] = 0;
      operand_seen[p][1] = 0;
      idle_cycles[p] = 0;
      conflict_since_idle[p] = 0;
      spill_since_idle[p] = 0;
      spill_until[p] = -1;
      for (int tag = 0; tag < 64; tag++) begin
        dispatch_cycle_of_tag[p][tag] = -1;
        operand_cycle_of_tag[p][0][tag] = -1;
        operand_cycle_of_tag[p][1][tag] = -1;
      end
    end
    model_spill_status = 0;
    model_spill_base = 0;
    cache_order.delete();
    eviction_instance = -1;
    eviction_next_beat = 0;
    refill_read_instance = -1;
    refill_read_next_beat = 0;
    latest_instance.delete();
    mem_seen = 0;
  endfunction

  function automatic void stop_generators();
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic_mode[p] = 0;
      call_percent[p] = 0;
    end
  endfunction

  function automatic void default_generators();
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic_mode[p] = 0;
      traffic_dispatch_percent[p] = 100;
      traffic_writeback_percent[p] = 100;
      traffic_warps[p] = 8'hff;
      traffic_read_banks[p] = 4'hf;
      traffic_writeback_banks[p] = 4'hf;
      traffic_register_limit[p] = 16;
      call_percent[p] = 0;
      call_warps[p] = 8'hff;
      next_tag[p] = 0;
    end
    call_depth_limit = 8;
  endfunction

  // Outstanding work of the bench is dropped with a core reset, so waiting tasks see a new generation.
  always @(negedge core_rst_n) begin
    if (trace) $display("TRACE %0d RESET core 1", core_cycle);
    reset_generation++;
    reset_model();
    for (int p = 0; p < PARTITIONS; p++) begin
      dispatch_valid[p] <= 0;
      writeback_valid[p] <= 0;
      call_valid[p] <= 0;
    end
  end

  always @(posedge core_rst_n) begin
    if (trace) $display("TRACE %0d RESET core 0", core_cycle);
  end

  // WINDOW QUERIES
  function automatic int current_size(int p, int w);
    return frame_size(window_base[p][w], window_map[p][w]);
  endfunction

  function automatic int row_of(int p, int w, int register_index);
    return register_row(window_base[p][w], register_index);
  endfunction

  function automatic int bank_of(int p, int w, int register_index);
    return bank_of_row(row_of(p, w, register_index));
  endfunction

  function automatic bit warp_locked(int p, int w);
    if (call_busy[p] && call_current[p].warp == w) return 1;
    foreach (call_queue[p][index]) begin
      if (call_queue[p][index].warp == w) return 1;
    end
    return 0;
  endfunction

  function automatic bit warp_has_traffic(int p, int w);
    if (dispatch_busy[p] && dispatch_current[p].warp == w) return 1;
    if (writeback_busy[p] && writeback_current[p].warp == w) return 1;
    foreach (dispatch_queue[p][index]) begin
      if (dispatch_queue[p][index].warp == w) return 1;
    end
    foreach (writeback_queue[p][index]) begin
      if (writeback_queue[p][index].warp == w) return 1;
    end
    return 0;
  endfunction

  function automatic bit spill_active(int p);
    return (call_busy[p] && predicted_spill[p]) || core_cycle <= spill_until[p];
  endfunction

  // CALL PREDICTION
  function automatic int new_instance(int p, int w, int depth, int start, int size);
    int id;
    int frame;
    id = instance_total++;
    frame = frame_index(p, w, depth);
    instance_frame[id] = frame;
    instance_size[id] = size;
    instance_drain_begin[id] = core_cycle;
    instance_drain_end[id] = NEVER;
    instance_refill_begin[id] = NEVER;
    instance_refill_end[id] = NEVER;
    instance_evicted_beats[id] = 0;
    instance_eviction_started[id] = 0;
    instance_eviction_dropped[id] = 0;
    l1_reads_of_instance[id] = 0;
    for (int r = 0; r < size; r++) begin
      int row;
      row = wrap(start + size - 1 - r);
      instance_data[id * 16 + r] = row_value[p][w][row];
      instance_known[id * 16 + r] = row_known[p][w][row];
    end
    latest_instance[frame] = id;
    cache_order.push_back(id);
    drains_predicted++;
    return id;
  endfunction

  function automatic void predict_call(int p);
    call_item_t item;
    int w;
    int size;
    int base;
    logic [31:0] map;
    int depth;
    item = call_current[p];
    w = item.warp;
    size = item.size;
    base = window_base[p][w];
    map = window_map[p][w];
    depth = spill_depth[p][w];
    predicted_error[p] = 0;
    predicted_spill[p] = 0;
    predicted_asks_top[p] = 0;
    predicted_status[p] = 0;
    predicted_refill[p] = -1;
    predicted_drains[p].delete();
    if (!item.is_return) begin
      if (size == 0 || size > MAX_FRAME) begin
        predicted_error[p] = 1;
      end else begin
        while (free_rows(base, map) < size) begin
          int start;
          int oldest;
          predicted_asks_top[p] = 1;
          if (depth == DEPTH_LIMIT) begin
            predicted_error[p] = 1;
            predicted_status[p][0] = 1;
            break;
          end
          start = oldest_start(base, map);
          oldest = oldest_size(base, map);
          predicted_drains[p].push_back(new_instance(p, w, depth, start, oldest));
          predicted_spill[p] = 1;
          map[start] = 0;
          depth++;
        end
        if (!predicted_error[p]) begin
          map[base] = 1;
          base = wrap(base + size);
        end
      end
    end else begin
      int frames;
      int caller;
      frames = logical_frames[p][w].size();
      caller = (frames >= 2) ? logical_frames[p][w][frames - 2] : 0;
      if (!item.deliberate && (frames == 0 || size != caller)) begin
        fail($sformatf("dispatcher rule 4: partition %0d warp %0d return names size %0d, the caller was called with %0d",
                       p, w, size, caller));
      end
      if (map == '0) begin
        predicted_error[p] = 1;
      end else begin
        int start;
        logic [31:0] popped;
        start = frame_start(base, map);
        popped = map;
        popped[start] = 0;
        if (size == 0 || popped != '0) begin
          map = popped;
          base = start;
        end else if (size > MAX_FRAME) begin
          predicted_error[p] = 1;
        end else if (depth == 0) begin
          predicted_error[p] = 1;
          predicted_asks_top[p] = 1;
          predicted_status[p][1] = 1;
        end else begin
          int id;
          predicted_asks_top[p] = 1;
          id = latest_instance.exists(frame_index(p, w, depth - 1)) ? latest_instance[frame_index(p, w, depth - 1)] : -1;
          if (id < 0) begin
            fail($sformatf("bench: no spilled frame recorded for partition %0d warp %0d depth %0d", p, w, depth - 1));
          end else begin
            if (instance_size[id] != size) begin
              fail($sformatf("bench: return names caller size %0d but the frame spilled had %0d", size, instance_size[id]));
            end
            instance_refill_begin[id] = core_cycle;
            refills_predicted++;
          end
          predicted_refill[p] = id;
          predicted_refill_start[p] = start;
          predicted_spill[p] = 1;
          depth--;
          popped[wrap(start - size)] = 1;
          map = popped;
          base = start;
        end
      end
    end
    predicted_base[p] = base;
    predicted_map[p] = map;
    predicted_depth[p] = depth;
    spill_ready_low[p] = 0;
    call_quiet[p] = last_traffic_cycle[p][w] < core_cycle - 8;
  endfunction

  function automatic void prune_cache_order();
    int kept [$];
    foreach (cache_order[index]) begin
      int id;
      bit evicted;
      bit eviction_running;
      id = cache_order[index];
      evicted = instance_evicted_beats[id] >= 2 * instance_size[id] || instance_eviction_dropped[id];
      eviction_running = instance_eviction_started[id] && !evicted;
      if (evicted && (instance_refill_begin[id] == NEVER || instance_refill_end[id] != NEVER)) continue;
      if (instance_refill_end[id] != NEVER && !eviction_running) continue;
      kept.push_back(id);
    end
    cache_order = kept;
  endfunction

  function automatic void commit_call(int p);
    call_item_t item;
    int w;
    int old_base;
    longint started;
    item = call_current[p];
    w = item.warp;
    old_base = window_base[p][w];
    if (trace) begin
      $display("TRACE %0d CALL %0d %0d %0d %0d %0d", core_cycle, p, w, item.is_return, item.size, call_error[p]);
    end
    if (call_error[p] !== predicted_error[p]) begin
      fail($sformatf("partition %0d warp %0d %s size %0d: call_error %b, expected %b", p, w,
                     item.is_return ? "return" : "call", item.size, call_error[p], predicted_error[p]));
    end
    foreach (predicted_drains[p][index]) instance_drain_end[predicted_drains[p][index]] = core_cycle;
    window_base[p][w] = predicted_base[p];
    window_map[p][w] = predicted_map[p];
    spill_depth[p][w] = predicted_depth[p];
    model_spill_status |= predicted_status[p];
    if (predicted_error[p]) begin
      if (model_call_errors[p] < 255) model_call_errors[p]++;
      calls_with_error++;
    end else if (!item.is_return) begin
      for (int r = 0; r < item.size; r++) row_known[p][w][wrap(old_base + r)] = 0;
      logical_frames[p][w].push_back(item.size);
    end else begin
      if (predicted_refill[p] >= 0) begin
        int id;
        id = predicted_refill[p];
        for (int r = 0; r < item.size; r++) begin
          int row;
          row = wrap(predicted_refill_start[p] - 1 - r);
          row_value[p][w][row] = instance_data[id * 16 + r];
          row_known[p][w][row] = instance_known[id * 16 + r];
        end
        instance_refill_end[id] = core_cycle;
        close_eviction(id);
      end
      if (logical_frames[p][w].size() > 0) void'(logical_frames[p][w].pop_back());
    end
    if (logical_frames[p][w].size() > 0 || item.is_return) begin
      int expected_size;
      expected_size = (logical_frames[p][w].size() > 0) ? logical_frames[p][w][$] : 0;
      if (current_size(p, w) != expected_size) begin
        fail($sformatf("bench: window model gives frame size %0d, the dispatcher expects %0d", current_size(p, w),
                       expected_size));
      end
    end
    if (predicted_spill[p]) begin
      int beats;
      beats = (predicted_refill[p] >= 0) ? 2 * instance_size[predicted_refill[p]] : 0;
      foreach (predicted_drains[p][index]) beats += 2 * instance_size[predicted_drains[p][index]];
      if (spill_ready_low[p] > beats) begin
        fail($sformatf("partition %0d north ready was low for %0d cycles in a spill of %0d beats", p,
                       spill_ready_low[p], beats));
      end
      spill_until[p] = core_cycle + 3;
    end
    started = call_presented[p];
    if (started < core_release_cycle + 3) started = core_release_cycle + 3;
    if (call_quiet[p] && !predicted_asks_top[p] && !predicted_error[p] && core_cycle - started > 8) begin
      fail($sformatf("partition %0d warp %0d %s without spill took %0d cycles", p, w,
                     item.is_return ? "return" : "call", core_cycle - started));
    end
    call_error_log[p].push_back(predicted_error[p]);
    call_busy[p] = 0;
    calls_done[p]++;
    calls_completed_total++;
    prune_cache_order();
  endfunction

  // RESET CHECKS
  function automatic bit reset_check_active();
    return core_low_edges >= 5 || (core_high_edges >= 1 && core_high_edges <= 2);
  endfunction

  // The second synchronizer stage is set at the edge after the first low sample, and from the next edge on
  // the reset clears the buffers behind every ready, so a transfer at that edge or later would be lost.
  function automatic void sample_reset_ready();
    if (!reset_ready_watch || core_rst_n || core_low_edges < 3) return;
    reset_ready_edges++;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (dispatch_ready[p] !== 1'b0 || writeback_ready[p] !== 1'b0 || call_ready[p] !== 1'b0) begin
        fail($sformatf("partition %0d ready high at edge %0d of a core reset (dispatch %b writeback %b call %b)", p,
                       core_low_edges, dispatch_ready[p], writeback_ready[p], call_ready[p]));
      end
    end
    if (mem_response_ready !== 1'b0) begin
      fail($sformatf("mem_response_ready high at edge %0d of a core reset", core_low_edges));
    end
    if (core_low_edges == 3 && dispatch_valid[0] === 1'b1) begin
      reset_dispatch_offered = 1;
      if (dispatch_ready[0] === 1'b1) begin
        fail($sformatf("partition 0 took the dispatch of warp %0d tag %0d at edge 3 of a core reset, which clears it",
                       dispatch_warp[0], dispatch_tag[0]));
      end
    end
  endfunction

  // PARTITION MONITOR
  function automatic latency_class_t request_class(int p);
    if (conflict_since_idle[p]) return LATENCY_LOOSE;
    if (spill_since_idle[p] || spill_active(p) || core_high_edges < 8) return LATENCY_BOUNDED;
    return LATENCY_EXACT;
  endfunction

  function automatic int latency_bound(latency_class_t latency_class);
    case (latency_class)
      LATENCY_EXACT:   return EXACT_LATENCY;
      LATENCY_BOUNDED: return BOUNDED_LATENCY;
      default:         return LOOSE_LATENCY;
    endcase
  endfunction

  function automatic void push_expected(int p, int port, int w, int register_index, logic [5:0] tag,
                                        latency_class_t latency_class);
    expected_operand_t entry;
    int row;
    row = row_of(p, w, register_index);
    entry.tag = tag;
    entry.data = row_value[p][w][row];
    entry.known = row_known[p][w][row];
    entry.warp = 3'(w);
    entry.register_index = 4'(register_index);
    entry.cycle = core_cycle;
    entry.latency_class = latency_class;
    operand_queue[p][port].push_back(entry);
  endfunction

  function automatic int first_lane_differing(register_t seen, register_t expected);
    for (int lane = 0; lane < 16; lane++) begin
      if (seen[lane*32 +: 32] !== expected[lane*32 +: 32]) return lane;
    end
    return 0;
  endfunction

  function automatic void check_operand(int p, int port);
    logic [5:0] tag;
    register_t data;
    tag = operand_tag[p][port];
    data = operand_data[p][port];
    if (trace) $display("TRACE %0d OPERAND %0d %0d %0d %s", core_cycle, p, port, tag, hex512(data));
    operand_cycle_of_tag[p][port][tag] = core_cycle;
    operand_data_of_tag[p][port][tag] = data;
    if (operand_queue[p][port].size() == 0) begin
      fail($sformatf("partition %0d operand%0d tag %0d with no request waiting", p, port, tag));
    end else begin
      expected_operand_t entry;
      longint latency;
      entry = operand_queue[p][port].pop_front();
      latency = core_cycle - entry.cycle;
      if (tag !== entry.tag) begin
        fail($sformatf("partition %0d operand%0d tag %0d, expected %0d (warp %0d r%0d)", p, port, tag, entry.tag,
                       entry.warp, entry.register_index));
      end
      if (entry.known) begin
        operands_checked++;
        if (data !== entry.data) begin
          int lane;
          lane = first_lane_differing(data, entry.data);
          fail($sformatf("partition %0d operand%0d tag %0d warp %0d r%0d lane %0d is %h, expected %h", p, port,
                         tag, entry.warp, entry.register_index, lane, data[lane*32 +: 32], entry.data[lane*32 +: 32]));
        end
      end else begin
        operands_unknown++;
      end
      if (latency < EXACT_LATENCY || latency > latency_bound(entry.latency_class)) begin
        fail($sformatf("partition %0d operand%0d tag %0d came %0d cycles after its dispatch (%s)", p, port, tag,
                       latency, entry.latency_class.name()));
      end
      if (latency > latency_maximum[entry.latency_class]) latency_maximum[entry.latency_class] = int'(latency);
      latency_count[entry.latency_class]++;
    end
    operand_seen[p][port] = 1;
    operand_last_tag[p][port] = tag;
    operand_last_data[p][port] = data;
  endfunction

  function automatic void sample_partition(int p);
    bit dispatch_transfer;
    bit writeback_transfer;
    logic [3:0] banks;
    bit conflict;
    if (reset_check_active()) begin
      if (dispatch_ready[p] !== 1'b0 || writeback_ready[p] !== 1'b0 || call_ready[p] !== 1'b0 ||
          operand_valid[p][0] !== 1'b0 || operand_valid[p][1] !== 1'b0) begin
        fail($sformatf("partition %0d: ready or valid high in reset (dispatch %b writeback %b call %b operands %b%b)",
                       p, dispatch_ready[p], writeback_ready[p], call_ready[p], operand_valid[p][0],
                       operand_valid[p][1]));
      end
    end
    if (!core_rst_n) return;

    // Dispatcher rules on the bench's own stimulus
    if (call_valid[p] && call_first_edge[p] && call_ready[p] === 1'b1) begin
      fail($sformatf("partition %0d call_ready in the first cycle a call is presented, so longer than one cycle", p));
    end
    if (call_valid[p] && call_first_edge[p]) begin
      if ((dispatch_valid[p] && dispatch_warp[p] == call_warp[p]) ||
          (writeback_valid[p] && writeback_warp[p] == call_warp[p])) begin
        fail($sformatf("dispatcher rule 1: partition %0d warp %0d call presented with traffic not transferred", p,
                       call_warp[p]));
      end
    end
    call_first_edge[p] = 0;
    dispatch_transfer = dispatch_valid[p] && dispatch_ready[p];
    writeback_transfer = writeback_valid[p] && writeback_ready[p];
    banks = 0;
    conflict = 0;

    // Write-back, first in its cycle
    if (writeback_transfer) begin
      int w;
      int r;
      int row;
      w = writeback_warp[p];
      r = writeback_register[p];
      if (r >= current_size(p, w)) begin
        fail($sformatf("dispatcher rule 3: partition %0d warp %0d write-back of r%0d, frame size %0d", p, w, r,
                       current_size(p, w)));
      end
      if (call_valid[p] && call_warp[p] == w) begin
        fail($sformatf("dispatcher rule 2: partition %0d warp %0d write-back during its call", p, w));
      end
      row = row_of(p, w, r);
      row_value[p][w][row] = writeback_data[p];
      row_known[p][w][row] = 1;
      banks[bank_of_row(row)] = 1;
      writeback_busy[p] = 0;
      writeback_count[p]++;
      writeback_last_cycle[p] = core_cycle;
      last_traffic_cycle[p][w] = core_cycle;
      if (trace) $display("TRACE %0d WRITEBACK %0d %0d %0d %s", core_cycle, p, w, r, hex512(writeback_data[p]));
    end

    // Dispatch
    if (dispatch_transfer) begin
      int w;
      w = dispatch_warp[p];
      if (call_valid[p] && call_warp[p] == w) begin
        fail($sformatf("dispatcher rule 2: partition %0d warp %0d dispatch during its call", p, w));
      end
      if ((dispatch_read0_enable[p] && dispatch_read0_register[p] >= current_size(p, w)) ||
          (dispatch_read1_enable[p] && dispatch_read1_register[p] >= current_size(p, w))) begin
        fail($sformatf("dispatcher rule 3: partition %0d warp %0d read beyond frame size %0d", p, w,
                       current_size(p, w)));
      end
      if (dispatch_read0_enable[p]) begin
        int bank;
        bank = bank_of(p, w, dispatch_read0_register[p]);
        if (banks[bank]) conflict = 1;
        banks[bank] = 1;
      end
      if (dispatch_read1_enable[p] &&
          !(dispatch_read0_enable[p] && dispatch_read0_register[p] == dispatch_read1_register[p])) begin
        int bank;
        bank = bank_of(p, w, dispatch_read1_register[p]);
        if (banks[bank]) conflict = 1;
        banks[bank] = 1;
      end
      dispatch_busy[p] = 0;
      dispatch_count[p]++;
      dispatch_cycle_of_tag[p][dispatch_tag[p]] = core_cycle;
      last_traffic_cycle[p][w] = core_cycle;
      if (trace) begin
        $display("TRACE %0d DISPATCH %0d %0d %0d %0d %0d %0d %0d", core_cycle, p, w, dispatch_tag[p],
                 dispatch_read0_enable[p], dispatch_read0_register[p], dispatch_read1_enable[p],
                 dispatch_read1_register[p]);
      end
    end

    // Conflicts and idle points decide the latency class
    if (dispatch_transfer || writeback_transfer) begin
      idle_cycles[p] = 0;
    end else begin
      idle_cycles[p]++;
    end
    if (idle_cycles[p] >= 6) begin
      conflict_since_idle[p] = 0;
      spill_since_idle[p] = 0;
    end
    if (spill_active(p)) spill_since_idle[p] = 1;
    if (conflict) begin
      conflict_since_idle[p] = 1;
      conflicts_seen++;
    end
    if (dispatch_transfer) begin
      latency_class_t latency_class;
      latency_class = request_class(p);
      if (dispatch_read0_enable[p]) begin
        push_expected(p, 0, dispatch_warp[p], dispatch_read0_register[p], dispatch_tag[p], latency_class);
      end
      if (dispatch_read1_enable[p]) begin
        push_expected(p, 1, dispatch_warp[p], dispatch_read1_register[p], dispatch_tag[p], latency_class);
      end
    end

    // Operands
    for (int port = 0; port < 2; port++) begin
      if (operand_valid[p][port] === 1'b1) begin
        check_operand(p, port);
      end else if (operand_seen[p][port]) begin
        if (operand_tag[p][port] !== operand_last_tag[p][port] || operand_data[p][port] !== operand_last_data[p][port]) begin
          fail($sformatf("partition %0d operand%0d payload changed while valid was low", p, port));
          operand_last_tag[p][port] = operand_tag[p][port];
          operand_last_data[p][port] = operand_data[p][port];
        end
      end
      while (operand_queue[p][port].size() > 0 &&
             core_cycle - operand_queue[p][port][0].cycle > latency_bound(operand_queue[p][port][0].latency_class)) begin
        expected_operand_t entry;
        entry = operand_queue[p][port].pop_front();
        fail($sformatf("partition %0d operand%0d tag %0d (warp %0d r%0d, dispatched in cycle %0d) missing after %0d cycles (%s)",
                       p, port, entry.tag, entry.warp, entry.register_index, entry.cycle,
                       core_cycle - entry.cycle, entry.latency_class.name()));
      end
    end

    // Calls
    if (call_error[p] === 1'b1 && call_ready[p] !== 1'b1 && !call_error_reported[p]) begin
      fail($sformatf("partition %0d call_error high without call_ready (reported once)", p));
      call_error_reported[p] = 1;
    end
    if (call_ready[p] === 1'b1) begin
      if (!call_busy[p] || !call_valid[p]) begin
        fail($sformatf("partition %0d call_ready with no call presented", p));
      end else begin
        commit_call(p);
      end
    end

    // Ready falls only when requests wait, and in a spill only for forced beats
    if (call_busy[p] && predicted_spill[p] && core_high_edges > 8 && !conflict_since_idle[p] &&
        (dispatch_ready[p] !== 1'b1 || writeback_ready[p] !== 1'b1)) begin
      spill_ready_low[p]++;
    end
    if (core_high_edges > 8 && !conflict_since_idle[p] && !spill_since_idle[p] && !spill_active(p) &&
        (dispatch_ready[p] !== 1'b1 || writeback_ready[p] !== 1'b1)) begin
      fail($sformatf("partition %0d ready low (dispatch %b writeback %b) with no conflict, forced beat or reset", p,
                     dispatch_ready[p], writeback_ready[p]));
    end
  endfunction

  // L1 PORT MONITOR
  function automatic bit decode_spill(logic [31:0] address, output int frame, output int beat);
    logic [31:0] offset;
    offset = address - model_spill_base;
    frame = int'(offset >> 10);
    beat = int'((offset >> 5) & 32'h1f);
    return offset < 32'h0080_0000 && offset[4:0] == 0;
  endfunction

  function automatic string frame_name(int frame);
    return $sformatf("partition %0d warp %0d depth %0d", frame >> 11, (frame >> 8) & 7, frame & 255);
  endfunction

  function automatic void check_beat_data(int id, int beat, beat_t data, string what);
    int r;
    r = beat >> 1;
    if (r < instance_size[id] && instance_known[id * 16 + r]) begin
      if (data !== beat_of(instance_data[id * 16 + r], beat)) begin
        fail($sformatf("%s of %s beat %0d has data %h, expected %h", what, frame_name(instance_frame[id]),
                       beat, data, beat_of(instance_data[id * 16 + r], beat)));
      end
    end
  endfunction

  function automatic void start_eviction(int frame);
    int id;
    int occupying;
    id = -1;
    foreach (cache_order[index]) begin
      int candidate;
      candidate = cache_order[index];
      if (instance_frame[candidate] == frame && !instance_eviction_started[candidate]) begin
        id = candidate;
        break;
      end
    end
    if (id < 0) begin
      fail($sformatf("L1 write starts an eviction of %s, which is not in the cache", frame_name(frame)));
      return;
    end
    occupying = 0;
    foreach (cache_order[index]) begin
      int other;
      bit evicted;
      bit refill_running;
      other = cache_order[index];
      evicted = instance_evicted_beats[other] >= 2 * instance_size[other] || instance_eviction_dropped[other];
      refill_running = instance_refill_begin[other] != NEVER &&
                       (instance_refill_end[other] == NEVER || instance_refill_end[other] >= core_cycle - 2);
      if (instance_drain_begin[other] <= core_cycle &&
          ((!evicted && instance_refill_end[other] == NEVER) || refill_running)) begin
        occupying++;
      end
      if (other != id && instance_drain_end[other] < instance_drain_begin[id] && !instance_eviction_started[other] &&
          instance_refill_begin[other] == NEVER) begin
        fail($sformatf("eviction of %s while the older %s is still in the cache", frame_name(frame),
                       frame_name(instance_frame[other])));
      end
    end
    if (occupying < CACHE_SLOTS) begin
      fail($sformatf("eviction of %s with at most %0d slots in use", frame_name(frame), occupying));
    end
    if (instance_refill_end[id] != NEVER && instance_refill_end[id] < core_cycle) begin
      fail($sformatf("eviction of %s after its refill had completed", frame_name(frame)));
    end
    instance_eviction_started[id] = 1;
    eviction_instance = id;
    eviction_next_beat = 0;
    evictions_seen++;
  endfunction

  // A return that takes its frame from the cache during the frame's eviction completes only after the
  // eviction write waiting at the port has been taken, and the eviction writes nothing after it.
  function automatic void close_eviction(int id);
    int frame;
    int beat;
    if (instance_evicted_beats[id] >= 2 * instance_size[id]) return;
    if (mem_request_valid === 1'b1 && mem_request_write === 1'b1 && decode_spill(mem_request_address, frame, beat) &&
        frame == instance_frame[id]) begin
      fail($sformatf("return refilling %s completed while its beat %0d waited at the L1 port", frame_name(frame),
                     beat));
    end
    instance_eviction_dropped[id] = 1;
    if (eviction_instance == id) begin
      eviction_instance = -1;
      prune_cache_order();
    end
  endfunction

  function automatic void check_l1_write(logic [31:0] address, beat_t data);
    int frame;
    int beat;
    int id;
    if (!decode_spill(address, frame, beat)) begin
      fail($sformatf("L1 write to %h, outside the spill area at %h", address, model_spill_base));
      return;
    end
    id = latest_instance.exists(frame) ? latest_instance[frame] : -1;
    if (id >= 0 && instance_eviction_dropped[id]) begin
      fail($sformatf("L1 write of %s beat %0d after its return took the frame from the cache", frame_name(frame),
                     beat));
      return;
    end

    // A refill that hits the frame under eviction ends that eviction early, so the next one can start
    // before the return completes.
    if (eviction_instance >= 0 && beat == 0 && frame != instance_frame[eviction_instance] &&
        instance_refill_begin[eviction_instance] != NEVER) begin
      instance_eviction_dropped[eviction_instance] = 1;
      eviction_instance = -1;
      prune_cache_order();
    end
    if (eviction_instance < 0) begin
      if (beat != 0) begin
        fail($sformatf("eviction of %s starts with beat %0d", frame_name(frame), beat));
        return;
      end
      start_eviction(frame);
      if (eviction_instance < 0) return;
    end
    if (frame != instance_frame[eviction_instance] || beat != eviction_next_beat) begin
      fail($sformatf("eviction write of %s beat %0d, expected %s beat %0d", frame_name(frame), beat,
                     frame_name(instance_frame[eviction_instance]), eviction_next_beat));
      return;
    end
    check_beat_data(eviction_instance, beat, data, "eviction");
    eviction_next_beat++;
    instance_evicted_beats[eviction_instance] = eviction_next_beat;
    if (eviction_next_beat == 2 * instance_size[eviction_instance]) begin
      eviction_instance = -1;
      prune_cache_order();
    end
  endfunction

  function automatic void check_l1_read(logic [31:0] address);
    int frame;
    int beat;
    if (!decode_spill(address, frame, beat)) begin
      fail($sformatf("L1 read of %h, outside the spill area at %h", address, model_spill_base));
      return;
    end
    if (refill_read_instance < 0) begin
      int id;
      int p;
      int w;
      bit pending;
      if (beat != 0) begin
        fail($sformatf("L1 refill of %s starts with beat %0d", frame_name(frame), beat));
        return;
      end
      id = latest_instance.exists(frame) ? latest_instance[frame] : -1;
      p = frame >> 11;
      w = (frame >> 8) & 7;
      pending = id >= 0 && call_busy[p] && call_current[p].warp == w && predicted_refill[p] == id;
      if (!pending) begin
        fail($sformatf("L1 read of %s, which no pending return refills", frame_name(frame)));
        return;
      end
      if (instance_evicted_beats[id] < 2 * instance_size[id]) begin
        fail($sformatf("refill reads the L1 for %s before its eviction is complete", frame_name(frame)));
      end
      refill_read_instance = id;
      refill_read_next_beat = 0;
      l1_refills_seen++;
    end
    if (frame != instance_frame[refill_read_instance] || beat != refill_read_next_beat) begin
      fail($sformatf("L1 refill read of %s beat %0d, expected %s beat %0d", frame_name(frame), beat,
                     frame_name(instance_frame[refill_read_instance]), refill_read_next_beat));
      refill_read_instance = -1;
      return;
    end
    l1_reads_of_instance[refill_read_instance]++;
    if (l1_shadow.exists(address)) begin
      check_beat_data(refill_read_instance, beat, l1_shadow[address], "L1 content read for the refill");
    end else begin
      fail($sformatf("refill of %s reads the unwritten L1 address %h", frame_name(frame), address));
    end
    refill_read_next_beat++;
    if (refill_read_next_beat == 2 * instance_size[refill_read_instance]) refill_read_instance = -1;
  endfunction

  // No request may reach the spill area that SPILL_BASE named before it was moved
  function automatic void sample_old_area();
    if (!old_area_watch || !core_rst_n || mem_request_valid !== 1'b1) return;
    if (mem_request_address - old_area_base < 32'h0080_0000 && mem_request_address != old_area_last) begin
      fail($sformatf("L1 %s request to %h, in the spill area at %h that SPILL_BASE no longer names",
                     mem_request_write ? "write" : "read", mem_request_address, old_area_base));
      old_area_last = mem_request_address;
    end
  endfunction

  function automatic void sample_memory();
    if (reset_check_active()) begin
      if (mem_request_valid !== 1'b0 || mem_response_ready !== 1'b0) begin
        fail($sformatf("mem_request_valid %b or mem_response_ready %b high in reset", mem_request_valid,
                       mem_response_ready));
      end
    end
    if (!core_rst_n) begin
      mem_seen = 0;
      return;
    end
    if (mem_request_valid === 1'b1) begin
      mem_seen = 1;
      mem_last_write = mem_request_write;
      mem_last_address = mem_request_address;
      mem_last_data = mem_request_data;
      if (mem_request_ready) begin
        if (trace) begin
          $display("TRACE %0d MEMREQ %0d %h %s", core_cycle, mem_request_write, mem_request_address,
                   hex256(mem_request_data));
        end
        if (mem_request_write) begin
          check_l1_write(mem_request_address, mem_request_data);
          l1_shadow[mem_request_address] = mem_request_data;
        end else begin
          check_l1_read(mem_request_address);
        end
      end
    end else if (mem_seen) begin
      if (mem_request_write !== mem_last_write || mem_request_address !== mem_last_address ||
          mem_request_data !== mem_last_data) begin
        fail("mem_request payload changed while mem_request_valid was low");
        mem_last_write = mem_request_write;
        mem_last_address = mem_request_address;
        mem_last_data = mem_request_data;
      end
    end
    if (mem_response_valid && mem_response_ready === 1'b1 && trace) begin
      $display("TRACE %0d MEMRESP %s", core_cycle, hex256(mem_response_data));
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0) core_release_cycle = core_cycle;
      core_high_edges++;
      core_low_edges = 0;
    end
    for (int p = 0; p < PARTITIONS; p++) sample_partition(p);
    sample_memory();
    sample_reset_ready();
    sample_old_area();
  end

  // TRAFFIC GENERATION
  function automatic bit pick_warp(int p, logic [7:0] mask, output int w);
    int candidates [$];
    for (int warp = 0; warp < WARPS; warp++) begin
      if (mask[warp] && !warp_locked(p, warp) && current_size(p, warp) > 0) candidates.push_back(warp);
    end
    if (candidates.size() == 0) return 0;
    w = candidates[random_below(candidates.size())];
    return 1;
  endfunction

  function automatic bit pick_register(int p, int w, logic [3:0] banks, bit prefer_known, output int register_index,
                                       input bit prefer_unknown = 0);
    int candidates [$];
    int known [$];
    int unknown [$];
    int size;
    size = current_size(p, w);
    if (size > traffic_register_limit[p]) size = traffic_register_limit[p];
    for (int r = 0; r < size; r++) begin
      if (banks[bank_of(p, w, r)]) begin
        candidates.push_back(r);
        if (row_known[p][w][row_of(p, w, r)]) known.push_back(r);
        else unknown.push_back(r);
      end
    end
    if (candidates.size() == 0) return 0;
    if (prefer_unknown && unknown.size() > 0 && chance(80)) begin
      register_index = unknown[random_below(unknown.size())];
      return 1;
    end
    if (prefer_known && known.size() > 0 && chance(85)) begin
      register_index = known[random_below(known.size())];
    end else begin
      register_index = candidates[random_below(candidates.size())];
    end
    return 1;
  endfunction

  function automatic logic [3:0] dispatch_banks(int p, dispatch_item_t item);
    logic [3:0] banks;
    banks = 0;
    if (item.read0_enable) banks[bank_of(p, item.warp, item.read0_register)] = 1;
    if (item.read1_enable) banks[bank_of(p, item.warp, item.read1_register)] = 1;
    return banks;
  endfunction

  function automatic void generate_traffic(int p);
    logic [3:0] occupied;
    int mode;
    mode = traffic_mode[p];
    if (mode == 0) return;
    occupied = 0;
    if (dispatch_busy[p]) occupied |= dispatch_banks(p, dispatch_current[p]);
    if (writeback_busy[p]) occupied[bank_of(p, writeback_current[p].warp, writeback_current[p].register_index)] = 1;
    if (!dispatch_busy[p] && dispatch_queue[p].size() == 0 && chance(traffic_dispatch_percent[p])) begin
      int w;
      if (pick_warp(p, traffic_warps[p], w)) begin
        dispatch_item_t item;
        int r0;
        int r1;
        item = '0;
        item.warp = 3'(w);
        item.tag = 6'(next_tag[p]);
        next_tag[p] = (next_tag[p] + 1) % 64;
        if (mode == 1) begin
          if (pick_register(p, w, traffic_read_banks[p] & ~occupied, 1, r0)) begin
            item.read0_enable = 1;
            item.read0_register = 4'(r0);
            occupied[bank_of(p, w, r0)] = 1;
            if (chance(8)) begin
              item.read1_enable = 1;
              item.read1_register = 4'(r0);
            end else if (pick_register(p, w, traffic_read_banks[p] & ~occupied, 1, r1)) begin
              item.read1_enable = 1;
              item.read1_register = 4'(r1);
              occupied[bank_of(p, w, r1)] = 1;
            end
          end
        end else begin
          if (chance(85) && pick_register(p, w, 4'hf, 1, r0)) begin
            item.read0_enable = 1;
            item.read0_register = 4'(r0);
          end
          if (chance(10) && item.read0_enable) begin
            item.read1_enable = 1;
            item.read1_register = item.read0_register;
          end else if (chance(85) && pick_register(p, w, 4'hf, 1, r1)) begin
            item.read1_enable = 1;
            item.read1_register = 4'(r1);
          end
        end
        if (item.read0_enable || item.read1_enable || mode == 2) dispatch_queue[p].push_back(item);
      end
    end
    if (!writeback_busy[p] && writeback_queue[p].size() == 0 && chance(traffic_writeback_percent[p])) begin
      int w;
      int r;
      logic [3:0] allowed;
      allowed = (mode == 1) ? (traffic_writeback_banks[p] & ~occupied) : 4'hf;
      if (pick_warp(p, traffic_warps[p], w) && pick_register(p, w, allowed, 0, r, mode == 2)) begin
        writeback_item_t item;
        item.warp = 3'(w);
        item.register_index = 4'(r);
        item.data = random_register();
        writeback_queue[p].push_back(item);
      end
    end
  endfunction

  function automatic int random_frame_size();
    int pick;
    pick = random_below(100);
    if (pick < 25) return MAX_FRAME;
    if (pick < 40) return 1;
    return 1 + random_below(MAX_FRAME);
  endfunction

  function automatic void generate_calls(int p);
    int w;
    int frames;
    call_item_t item;
    int candidates [$];
    if (call_percent[p] == 0) return;
    if (call_busy[p] || call_queue[p].size() > 0) return;
    if (!chance(call_percent[p])) return;
    for (int warp = 0; warp < WARPS; warp++) if (call_warps[p][warp]) candidates.push_back(warp);
    if (candidates.size() == 0) return;
    w = candidates[random_below(candidates.size())];
    frames = logical_frames[p][w].size();
    item = '0;
    item.warp = 3'(w);
    if (frames >= call_depth_limit || (frames > 1 && chance(45))) begin
      item.is_return = 1;
      item.size = 5'(logical_frames[p][w][frames - 2]);
    end else if (frames == 1 && chance(4)) begin
      item.is_return = 1;
      item.size = 0;
    end else begin
      item.is_return = 0;
      item.size = 5'(random_frame_size());
    end
    call_queue[p].push_back(item);
    calls_posted[p]++;
  endfunction

  // DISPATCHER DRIVE
  function automatic void drive_partition(int p);
    if (!core_rst_n && core_low_edges < 4) begin
      dispatch_valid[p] <= 0;
      writeback_valid[p] <= 0;
      call_valid[p] <= 0;
      return;
    end
    if (core_rst_n) generate_calls(p);
    if (!call_busy[p] && call_queue[p].size() > 0) begin
      if (!warp_has_traffic(p, call_queue[p][0].warp)) begin
        call_current[p] = call_queue[p].pop_front();
        call_busy[p] = 1;
        call_first_edge[p] = 1;
        call_presented[p] = core_cycle + 1;
        predict_call(p);
      end
    end
    if (core_rst_n) generate_traffic(p);
    if (!dispatch_busy[p] && dispatch_queue[p].size() > 0) begin
      dispatch_current[p] = dispatch_queue[p].pop_front();
      dispatch_presented_of_tag[p][dispatch_current[p].tag] = core_cycle + 1;
      dispatch_busy[p] = 1;
    end
    if (!writeback_busy[p] && writeback_queue[p].size() > 0) begin
      writeback_current[p] = writeback_queue[p].pop_front();
      writeback_busy[p] = 1;
    end
    dispatch_valid[p] <= dispatch_busy[p];
    if (dispatch_busy[p]) begin
      dispatch_warp[p] <= dispatch_current[p].warp;
      dispatch_tag[p] <= dispatch_current[p].tag;
      dispatch_read0_enable[p] <= dispatch_current[p].read0_enable;
      dispatch_read0_register[p] <= dispatch_current[p].read0_register;
      dispatch_read1_enable[p] <= dispatch_current[p].read1_enable;
      dispatch_read1_register[p] <= dispatch_current[p].read1_register;
    end
    writeback_valid[p] <= writeback_busy[p];
    if (writeback_busy[p]) begin
      writeback_warp[p] <= writeback_current[p].warp;
      writeback_register[p] <= writeback_current[p].register_index;
      writeback_data[p] <= writeback_current[p].data;
    end
    call_valid[p] <= call_busy[p];
    if (call_busy[p]) begin
      call_warp[p] <= call_current[p].warp;
      call_return[p] <= call_current[p].is_return;
      call_size[p] <= call_current[p].size;
    end
  endfunction

  always @(negedge core_clk) begin
    for (int p = 0; p < PARTITIONS; p++) drive_partition(p);
  end

  // TEST STEPS
  real quarter;

  // Timed steps live in a class so that Verilator keeps one copy of each instead of inlining it at every call.
  class test_steps;

    static task automatic tick(input int cycles = 1);
      repeat (cycles) begin
        @(posedge core_clk);
        #(quarter);
      end
    endtask

    static task automatic ring_ticks(input int cycles);
      repeat (cycles) @(posedge ring_clk);
      #(quarter);
    endtask

    static task automatic wait_partition_idle(input int p, input int limit = 4000);
      int waited;
      waited = 0;
      while ((dispatch_busy[p] || writeback_busy[p] || dispatch_queue[p].size() > 0 || writeback_queue[p].size() > 0 ||
              operand_queue[p][0].size() > 0 || operand_queue[p][1].size() > 0) && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit) fail($sformatf("partition %0d traffic did not drain in %0d cycles", p, limit));
    endtask

    static task automatic settle_partition(input int p);
      wait_partition_idle(p);
      tick(8);
    endtask

    static task automatic settle_all();
      for (int p = 0; p < PARTITIONS; p++) wait_partition_idle(p);
      tick(8);
    endtask

    static task automatic wait_calls(input int p, input int limit = 12000);
      int waited;
      int generation;
      waited = 0;
      generation = reset_generation;
      while ((call_busy[p] || call_queue[p].size() > 0) && waited < limit && generation == reset_generation) begin
        tick();
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("partition %0d warp %0d %s of size %0d presented in cycle %0d did not complete in %0d cycles (%0d drains, refill %0d)",
                       p, call_current[p].warp, call_current[p].is_return ? "return" : "call", call_current[p].size,
                       call_presented[p], limit, predicted_drains[p].size(), predicted_refill[p]));
        finish_bench();
      end
    endtask

    static task automatic quiesce(input int limit = 12000);
      stop_generators();
      for (int p = 0; p < PARTITIONS; p++) wait_calls(p, limit);
      settle_all();
    endtask

    // Presents a call or return and waits for call_ready; returns at once after that edge.
    static task automatic call_blocking(input int p, input int w, input bit is_return, input int size, output bit error,
                                 input int limit = 12000, input bit deliberate = 0);
      call_item_t item;
      int call_number;
      int generation;
      int waited;
      item.warp = 3'(w);
      item.is_return = is_return;
      item.size = 5'(size);
      item.deliberate = deliberate;
      generation = reset_generation;
      call_queue[p].push_back(item);
      calls_posted[p]++;
      call_number = calls_posted[p];
      waited = 0;
      while (calls_done[p] < call_number && waited < limit && generation == reset_generation) begin
        tick();
        waited++;
      end
      if (generation != reset_generation) begin
        error = 1;
      end else if (waited >= limit) begin
        fail($sformatf("partition %0d warp %0d %s of size %0d did not complete in %0d cycles (%0d drains, refill %0d)",
                       p, w, is_return ? "return" : "call", size, limit, predicted_drains[p].size(),
                       predicted_refill[p]));
        finish_bench();
      end else begin
        error = call_error_log[p][call_number - 1];
      end
    endtask

    static task automatic call(input int p, input int w, input int size);
      bit error;
      int generation;
      generation = reset_generation;
      call_blocking(p, w, 0, size, error);
      if (error && generation == reset_generation) fail($sformatf("bench: call of size %0d for partition %0d warp %0d failed", size, p, w));
    endtask

    static task automatic return_to_caller(input int p, input int w);
      bit error;
      int frames;
      int caller;
      int generation;
      frames = logical_frames[p][w].size();
      caller = (frames >= 2) ? logical_frames[p][w][frames - 2] : 0;
      generation = reset_generation;
      call_blocking(p, w, 1, caller, error);
      if (error && generation == reset_generation) fail($sformatf("bench: return to caller size %0d for partition %0d warp %0d failed", caller, p, w));
    endtask

    static task automatic fill_frame(input int p, input int w);
      int size;
      size = current_size(p, w);
      for (int r = 0; r < size; r++) begin
        writeback_item_t item;
        item.warp = 3'(w);
        item.register_index = 4'(r);
        item.data = random_register();
        writeback_queue[p].push_back(item);
      end
    endtask

    static function automatic void queue_frame_reads(int p, int w);
      int size;
      size = current_size(p, w);
      for (int r = 0; r < size; r += 2) begin
        dispatch_item_t item;
        item = '0;
        item.warp = 3'(w);
        item.tag = 6'(next_tag[p]);
        next_tag[p] = (next_tag[p] + 1) % 64;
        item.read0_enable = 1;
        item.read0_register = 4'(r);
        if (r + 1 < size) begin
          item.read1_enable = 1;
          item.read1_register = 4'(r + 1);
        end
        dispatch_queue[p].push_back(item);
      end
    endfunction

    // Every register of the current frame is read, and the scoreboard compares each with its last write.
    static task automatic check_frame(input int p, input int w);
      int size;
      size = current_size(p, w);
      for (int r = 0; r < size; r++) begin
        if (!row_known[p][w][row_of(p, w, r)]) begin
          fail($sformatf("bench: partition %0d warp %0d r%0d has no known value to check", p, w, r));
        end
      end
      queue_frame_reads(p, w);
      wait_partition_idle(p);
    endtask

    static task automatic check_all_frames();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int w = 0; w < WARPS; w++) begin
          if (current_size(p, w) > 0) queue_frame_reads(p, w);
        end
      end
      settle_all();
    endtask

    // RING ACCESS
    static task automatic ring_write(input int hop, input logic [7:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      ring.access(1'b1, hop, address, data, ignored);
    endtask

    static task automatic ring_read(input int hop, input logic [7:0] address, output logic [31:0] data);
      ring.access(1'b0, hop, address, 32'h0, data);
    endtask

    static task automatic ring_check(input int hop, input logic [7:0] address, input logic [31:0] expected,
                              input logic [31:0] mask);
      ring.read_expect(hop, address, expected, mask);
    endtask

    static task automatic ring_wait_sent(input int id);
      while (ring.result_attempts[id] == 0) begin
        @(posedge ring_clk);
        #(0.5);
      end
    endtask

    static task automatic ring_wait_until(input longint ring_cycle);
      while (ring.cycle < ring_cycle) begin
        @(posedge ring_clk);
        #(0.5);
      end
    endtask

    static task automatic wait_ring_idle(input int limit = 20000);
      int waited;
      waited = 0;
      while (!ring.idle() && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit) fail("ring requests did not finish");
    endtask

    static task automatic program_spill_base(input logic [31:0] value);
      ring_write(TOP_HOP, SPILL_BASE_ADDRESS, value);
      model_spill_base = value & 32'hffff_fc00;
      ring_check(TOP_HOP, SPILL_BASE_ADDRESS, model_spill_base, 32'hffff_ffff);
    endtask

    // BASE and START_MAP of every warp, and every depth, against the window model
    static task automatic check_windows_over_ring(input logic [PARTITIONS-1:0] partitions);
      int ids [$];
      for (int w = 0; w < WARPS; w++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          int id;
          if (!partitions[p]) continue;
          ring.post_read_expect(partition_hop(p), BASE_ADDRESS + 8'(w), 32'(window_base[p][w]), 32'h1f, id);
          ids.push_back(id);
          ring.post_read_expect(partition_hop(p), START_MAP_ADDRESS + 8'(w), window_map[p][w], 32'hffff_ffff, id);
          ids.push_back(id);
          ring.post_read_expect(TOP_HOP, DEPTH_ADDRESS + 8'(p * 8 + w), 32'(spill_depth[p][w]), 32'h1ff, id);
          ids.push_back(id);
        end
      end
      foreach (ids[index]) begin
        logic done;
        logic [31:0] data;
        int attempts;
        ring.wait_result(ids[index], done, data, attempts);
        if (!done) fail("window register read over the ring never done");
      end
    endtask

    // START_MAP of every warp against the window model
    static task automatic check_maps_over_ring();
      int ids [$];
      for (int w = 0; w < WARPS; w++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          int id;
          ring.post_read_expect(partition_hop(p), START_MAP_ADDRESS + 8'(w), window_map[p][w], 32'hffff_ffff, id);
          ids.push_back(id);
        end
      end
      foreach (ids[index]) begin
        logic done;
        logic [31:0] data;
        int attempts;
        ring.wait_result(ids[index], done, data, attempts);
        if (!done) fail("START_MAP read over the ring never done");
      end
    endtask

    static function automatic int cached_frames();
      int total;
      total = 0;
      foreach (cache_order[index]) begin
        int id;
        id = cache_order[index];
        if (instance_evicted_beats[id] == 0 && !instance_eviction_started[id] && instance_refill_begin[id] == NEVER) total++;
      end
      return total;
    endfunction

    static task automatic check_top_over_ring();
      logic [31:0] slots;
      ring_check(TOP_HOP, SPILL_STATUS_ADDRESS, 32'(model_spill_status), 32'h3);
      ring_read(TOP_HOP, SLOT_VALID_ADDRESS, slots);
      if (count_ones(slots & 32'hffff) != cached_frames()) begin
        fail($sformatf("SLOT_VALID %h holds %0d frames, the cache should hold %0d", slots, count_ones(slots & 32'hffff),
                       cached_frames()));
      end
    endtask

    static task automatic check_call_errors_over_ring(input int p);
      ring_check(partition_hop(p), CALL_ERRORS_ADDRESS, 32'(model_call_errors[p]), 32'hff);
      ring_check(partition_hop(p), CALL_ERRORS_ADDRESS, 32'(model_call_errors[p]), 32'hff);
      ring_write(partition_hop(p), CALL_ERRORS_ADDRESS, 32'h0);
      model_call_errors[p] = 0;
      ring_check(partition_hop(p), CALL_ERRORS_ADDRESS, 32'h0, 32'hff);
    endtask

    // Every ring register after a core reset and the calls that followed it, which made no spill and no error
    static task automatic check_reset_values();
      ring_check(TOP_HOP, SPILL_BASE_ADDRESS, 32'h0, 32'hffff_ffff);
      ring_check(TOP_HOP, SPILL_STATUS_ADDRESS, 32'h0, 32'hffff_ffff);
      ring_check(TOP_HOP, SLOT_VALID_ADDRESS, 32'h0, 32'hffff_ffff);
      for (int p = 0; p < PARTITIONS; p++) begin
        ring_check(partition_hop(p), STATUS_ADDRESS, 32'h0, 32'hffff_ffff);
        ring_check(partition_hop(p), CALL_ERRORS_ADDRESS, 32'h0, 32'hffff_ffff);
        ring_check(partition_hop(p), FORCED_GRANTS_ADDRESS, 32'h0, 32'hffff_ffff);
      end
      check_windows_over_ring(4'hf);
    endtask

    // Writes to the other counter, to read-only and to unmapped addresses leave a counter as it was
    static task automatic write_around_counter(input int p, input logic [7:0] counter);
      logic [7:0] addresses [7];
      addresses = '{CALL_ERRORS_ADDRESS, FORCED_GRANTS_ADDRESS, STATUS_ADDRESS, BASE_ADDRESS + 8'd1,
                    START_MAP_ADDRESS + 8'd1, 8'h03, 8'hff};
      foreach (addresses[index]) begin
        if (addresses[index] != counter) ring_write(partition_hop(p), addresses[index], 32'hffff_ffff);
      end
    endtask

    // No beat waits for a bank while operands leave every bank free
    static task automatic check_no_forced_grants(input string what);
      for (int p = 0; p < PARTITIONS; p++) begin
        logic [31:0] grants;
        ring_read(partition_hop(p), FORCED_GRANTS_ADDRESS, grants);
        if ((grants & 32'hffff) != 0) begin
          fail($sformatf("partition %0d counted %0d forced grants in %s, with no operands against its spill beats", p,
                         grants & 32'hffff, what));
        end
      end
    endtask

    // RESETS
    // A dispatch without reads and, optionally, a call of warp 0 are offered inside the reset and must wait for it to end.
    static task automatic core_reset(input real length_ns, input bit probe_call, input bit assert_now = 1);
      real elapsed;
      longint release_at;
      int generation;
      if (assert_now) core_rst_n = 0;
      elapsed = 0;
      while (core_low_edges < 4) begin
        #(quarter);
        elapsed += quarter;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        dispatch_item_t probe;
        probe = '0;
        probe.tag = 6'd63;
        dispatch_queue[p].push_back(probe);
        if (probe_call) begin
          call_item_t item;
          item.warp = 0;
          item.is_return = 0;
          item.size = 5'd16;
          item.deliberate = 0;
          call_queue[p].push_back(item);
          calls_posted[p]++;
        end
      end
      if (length_ns > elapsed) #(length_ns - elapsed);
      core_rst_n = 1;
      @(posedge core_clk);
      release_at = core_cycle;
      generation = reset_generation;
      for (int p = 0; p < PARTITIONS; p++) begin
        while ((dispatch_busy[p] || dispatch_queue[p].size() > 0) && core_cycle - release_at < 16) tick();
        if (dispatch_busy[p] || dispatch_queue[p].size() > 0) begin
          fail($sformatf("partition %0d dispatch offered in reset not taken within 16 cycles after it", p));
        end
      end
      if (probe_call) begin
        for (int p = 0; p < PARTITIONS; p++) wait_calls(p, 200);
        for (int p = 0; p < PARTITIONS; p++) begin
          writeback_item_t item;
          dispatch_item_t read;
          item.warp = 0;
          item.register_index = 0;
          item.data = random_register();
          writeback_queue[p].push_back(item);
          read = '0;
          read.tag = 6'd62;
          read.read0_enable = 1;
          read.read0_register = 0;
          read.read1_enable = 1;
          read.read1_register = 1;
          dispatch_queue[p].push_back(read);
        end
        settle_all();
      end
    endtask

    // The probe read is sent in the first ring cycle after ring_rst_n rises and must be acted on at once.
    static task automatic ring_reset(input int edges, input bit probe, input int probe_hop = TOP_HOP);
      int id;
      logic done;
      logic [31:0] data;
      int attempts;
      if (probe) begin
        ring.post(1'b0, probe_hop, (probe_hop == TOP_HOP) ? SPILL_BASE_ADDRESS : STATUS_ADDRESS, 32'h0, 1, id);
      end
      ring.pulse_reset(edges);
      if (probe) begin
        ring.wait_result(id, done, data, attempts);
        if (ring.result_in_cycle[id] != ring.release_cycle) begin
          fail($sformatf("bench: ring probe sent in ring cycle %0d, release in %0d", ring.result_in_cycle[id],
                         ring.release_cycle));
        end
        if (!done) fail($sformatf("packet in the first ring cycle after ring_rst_n rose was refused (hop %0d)", probe_hop));
        if (done && probe_hop == TOP_HOP && data !== model_spill_base) begin
          fail($sformatf("SPILL_BASE read %h after a ring reset, expected %h", data, model_spill_base));
        end
      end
    endtask

    static task automatic start_run(input bit probe_call);
      core_rst_n = 0;
      core_reset(60.0, probe_call, 0);
      ring_reset(2, 1);
    endtask

    // FRAMES FOR TRAFFIC
    static task automatic give_frames(input int p, input logic [7:0] warps, input int size);
      for (int w = 0; w < WARPS; w++) begin
        if (warps[w] && current_size(p, w) == 0) call(p, w, size);
      end
      for (int w = 0; w < WARPS; w++) begin
        if (warps[w]) fill_frame(p, w);
      end
      settle_partition(p);
    endtask

    static task automatic give_frames_all(input logic [7:0] warps, input int size);
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          give_frames(partition, warps, size);
        join_none
      end
      wait fork;
    endtask

    static function automatic int register_on_bank(int p, int w, int bank, int which);
      int found;
      found = 0;
      for (int r = 0; r < current_size(p, w); r++) begin
        if (bank_of(p, w, r) == bank) begin
          if (found == which) return r;
          found++;
        end
      end
      return -1;
    endfunction

    static function automatic void push_dispatch(int p, int w, int tag, bit read0, int register0, bit read1, int register1);
      dispatch_item_t item;
      item = '0;
      item.warp = 3'(w);
      item.tag = 6'(tag);
      item.read0_enable = read0;
      item.read0_register = 4'(register0);
      item.read1_enable = read1;
      item.read1_register = 4'(register1);
      dispatch_queue[p].push_back(item);
      dispatch_cycle_of_tag[p][tag] = -1;
      operand_cycle_of_tag[p][0][tag] = -1;
      operand_cycle_of_tag[p][1][tag] = -1;
    endfunction

    static function automatic void push_writeback(int p, int w, int register_index);
      writeback_item_t item;
      item.warp = 3'(w);
      item.register_index = 4'(register_index);
      item.data = random_register();
      writeback_queue[p].push_back(item);
    endfunction

    static function automatic void expect_arrival(int p, int port, int tag, int latency, string what);
      longint sent;
      longint came;
      sent = dispatch_cycle_of_tag[p][tag];
      came = operand_cycle_of_tag[p][port][tag];
      if (sent < 0) begin
        fail($sformatf("%s: partition %0d tag %0d was never dispatched", what, p, tag));
      end else if (came < 0) begin
        fail($sformatf("%s: partition %0d operand%0d tag %0d never came", what, p, port, tag));
      end else if (came - sent != latency) begin
        fail($sformatf("%s: partition %0d operand%0d tag %0d came in cycle %0d, expected %0d", what, p, port, tag,
                       came - sent, latency));
      end
    endfunction

    static function automatic longint arrival(int p, int port, int tag);
      if (dispatch_cycle_of_tag[p][tag] < 0 || operand_cycle_of_tag[p][port][tag] < 0) return -1;
      return operand_cycle_of_tag[p][port][tag] - dispatch_cycle_of_tag[p][tag];
    endfunction

    // DIRECTED STEPS
    static function automatic bit operands_owed(int p, int w);
      for (int port = 0; port < 2; port++) begin
        foreach (operand_queue[p][port][index]) begin
          if (operand_queue[p][port][index].warp == w) return 1;
        end
      end
      return 0;
    endfunction

    static task automatic wait_warp_idle(input int p, input int w, input int limit = 4000);
      int waited;
      int generation;
      waited = 0;
      generation = reset_generation;
      while ((warp_has_traffic(p, w) || operands_owed(p, w)) && waited < limit && generation == reset_generation) begin
        tick();
        waited++;
      end
      if (waited >= limit) fail($sformatf("partition %0d warp %0d traffic did not drain", p, w));
    endtask

    static task automatic fill_and_wait(input int p, input int w);
      fill_frame(p, w);
      wait_warp_idle(p, w);
    endtask

    static task automatic check_frame_if_known(input int p, input int w);
      int size;
      size = current_size(p, w);
      for (int r = 0; r < size; r++) begin
        if (!row_known[p][w][row_of(p, w, r)]) return;
      end
      queue_frame_reads(p, w);
      wait_warp_idle(p, w);
    endtask

    static task automatic check_warp_frame(input int p, input int w);
      queue_frame_reads(p, w);
      wait_warp_idle(p, w);
    endtask

    static task automatic nested_chain(input int p, input int w, input int sizes [$]);
      foreach (sizes[index]) begin
        call(p, w, sizes[index]);
        fill_and_wait(p, w);
      end
      foreach (sizes[index]) begin
        return_to_caller(p, w);
        if (current_size(p, w) > 0) check_frame(p, w);
      end
    endtask

    static task automatic unwind_warp(input int p, input int w);
      while (logical_frames[p][w].size() > 0) begin
        return_to_caller(p, w);
        if (current_size(p, w) > 0) check_frame_if_known(p, w);
      end
    endtask

    // The frame of the given size is drained: a call of 16 and one that fills the region sit on it, and a call of 1 overruns.
    static task automatic park_frame(input int p, input int w, input int size);
      call(p, w, size);
      fill_and_wait(p, w);
      call(p, w, 16);
      if (size < 16) call(p, w, 16 - size);
      call(p, w, 1);
    endtask

    static task automatic recover_frame(input int p, input int w);
      unwind_warp(p, w);
    endtask

    static function automatic int frame_instance(int p, int w, int depth);
      int frame;
      frame = frame_index(p, w, depth);
      return latest_instance.exists(frame) ? latest_instance[frame] : -1;
    endfunction

    static function automatic bit instance_evicted(int id);
      return id >= 0 && instance_evicted_beats[id] >= 2 * instance_size[id];
    endfunction

    // With no refill running, every free cache slot takes one drain and no frame is evicted
    static task automatic fill_free_slots();
      logic [31:0] slots;
      int free;
      int owners [$];
      longint evictions_before;
      longint drains_before;
      ring_read(TOP_HOP, SLOT_VALID_ADDRESS, slots);
      free = CACHE_SLOTS - count_ones(slots & 32'hffff);
      for (int w = 0; w < WARPS && owners.size() < free; w++) begin
        for (int p = 0; p < PARTITIONS && owners.size() < free; p++) begin
          if (window_map[p][w] == '0) owners.push_back(p * WARPS + w);
        end
      end
      if (owners.size() < free) fail($sformatf("bench: %0d empty warps for %0d free cache slots", owners.size(), free));
      evictions_before = evictions_seen;
      drains_before = drains_predicted;
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          foreach (owners[index]) begin
            if (owners[index] / WARPS == partition) park_frame(partition, owners[index] % WARPS, 1);
          end
        join_none
      end
      wait fork;
      settle_all();
      if (drains_predicted - drains_before != owners.size()) begin
        fail($sformatf("bench: %0d drains for %0d free cache slots", drains_predicted - drains_before, owners.size()));
      end
      if (evictions_seen != evictions_before) begin
        fail($sformatf("%0d frames evicted while %0d drains went into %0d free cache slots",
                       evictions_seen - evictions_before, owners.size(), free));
      end
      check_top_over_ring();
    endtask

    // With every slot holding a frame, each drain of one more frame evicts exactly the oldest one
    static task automatic turn_over_cache();
      int owners [$];
      for (int w = 0; w < WARPS; w++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (window_map[p][w] == '0 && owners.size() < CACHE_SLOTS) owners.push_back(p * WARPS + w);
        end
      end
      if (owners.size() < CACHE_SLOTS) fail($sformatf("bench: %0d empty warps for a turnover of the cache", owners.size()));
      foreach (owners[index]) begin
        longint evictions_before;
        evictions_before = evictions_seen;
        park_frame(owners[index] / WARPS, owners[index] % WARPS, 1);
        settle_partition(owners[index] / WARPS);
        if (evictions_seen - evictions_before != 1) begin
          fail($sformatf("drain %0d into a full cache made %0d evictions", index, evictions_seen - evictions_before));
        end
      end
      check_top_over_ring();
    endtask

    // WORKLOAD
    static task automatic test_workload();
      longint taken_before [PARTITIONS];
      longint window;
      longint least;
      start_run(1);
      program_spill_base(32'h4000_0000);
      give_frames_all(8'hff, 16);

      // Conflict-free, spill-free window at full rate
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 1;
        traffic_dispatch_percent[p] = 100;
        traffic_writeback_percent[p] = 100;
        traffic_warps[p] = 8'hff;
      end
      tick(16);
      for (int p = 0; p < PARTITIONS; p++) taken_before[p] = dispatch_count[p];
      window = 2000 * length_scale;
      tick(int'(window));
      least = NEVER;
      for (int p = 0; p < PARTITIONS; p++) begin
        longint taken;
        taken = dispatch_count[p] - taken_before[p];
        $display("BENCH partition %0d took %0d dispatches in %0d cycles", p, taken, window);
        if (taken < least) least = taken;
      end
      $display("FIGURE warp_instructions_per_kcycle %0d", least * 1000 / window);
      if (least != window) fail($sformatf("a partition took %0d dispatches in %0d offered cycles", least, window));

      // Random traffic with conflicts, calls and spills
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 2;
        traffic_dispatch_percent[p] = 85;
        traffic_writeback_percent[p] = 70;
        call_percent[p] = 3;
      end
      call_depth_limit = 10;
      tick(12000 * length_scale);
      quiesce();
      check_all_frames();
      check_windows_over_ring(4'hf);
      check_top_over_ring();
    endtask

    // CONFLICTS
    static function automatic void expect_same_cycle(int p, int tag, string what);
      if (dispatch_cycle_of_tag[p][tag] != writeback_last_cycle[p]) begin
        fail($sformatf("bench: %s not formed, dispatch in cycle %0d and write-back in %0d", what,
                       dispatch_cycle_of_tag[p][tag], writeback_last_cycle[p]));
      end
    endfunction

    static task automatic conflict_cases(input int p);
      int first;
      int second;
      int single;
      int target;
      int other;
      int bank0_first;
      int bank0_second;
      int bank1;
      int bank2;
      int split_first;
      int split_second;
      int waited;
      register_t old_value;
      register_t new_value;
      longint latency0;
      longint latency1;

      // Two reads on one bank
      first = register_on_bank(p, 0, 3, 0);
      second = register_on_bank(p, 0, 3, 1);
      push_dispatch(p, 0, 1, 1, first, 1, second);
      settle_partition(p);
      expect_arrival(p, 0, 1, 4, "two reads on one bank, operand 0");
      expect_arrival(p, 1, 1, 5, "two reads on one bank, operand 1");

      // Two reads of one register
      single = register_on_bank(p, 0, 1, 0);
      push_dispatch(p, 0, 2, 1, single, 1, single);
      settle_partition(p);
      expect_arrival(p, 0, 2, 4, "two reads of one register, operand 0");
      expect_arrival(p, 1, 2, 4, "two reads of one register, operand 1");
      if (operand_data_of_tag[p][0][2] !== operand_data_of_tag[p][1][2]) begin
        fail($sformatf("partition %0d two reads of one register gave different data", p));
      end

      // Read and write-back of one register in one cycle, on either read port
      target = register_on_bank(p, 0, 2, 0);
      push_writeback(p, 0, target);
      push_dispatch(p, 0, 3, 1, target, 0, 0);
      settle_partition(p);
      expect_same_cycle(p, 3, "read 0 and write-back of one register");
      expect_arrival(p, 0, 3, 5, "read 0 and write-back of one register");
      push_writeback(p, 0, target);
      push_dispatch(p, 0, 4, 0, 0, 1, target);
      settle_partition(p);
      expect_same_cycle(p, 4, "read 1 and write-back of one register");
      expect_arrival(p, 1, 4, 5, "read 1 and write-back of one register");

      // Write-back of another warp on the bank of a read
      target = register_on_bank(p, 0, 0, 0);
      other = register_on_bank(p, 1, bank_of(p, 0, target), 1);
      push_writeback(p, 1, other);
      push_dispatch(p, 0, 5, 1, target, 0, 0);
      settle_partition(p);
      expect_same_cycle(p, 5, "write-back on the bank of a read");
      expect_arrival(p, 0, 5, 5, "write-back on the bank of a read");

      // Held read against a later write-back of its register
      push_dispatch(p, 0, 6, 1, first, 1, second);
      tick();
      push_writeback(p, 0, second);
      settle_partition(p);
      if (writeback_last_cycle[p] != dispatch_cycle_of_tag[p][6] + 1) begin
        fail($sformatf("bench: held-read case not formed, dispatch in %0d, write-back in %0d",
                       dispatch_cycle_of_tag[p][6], writeback_last_cycle[p]));
      end
      expect_arrival(p, 0, 6, 4, "held read case, operand 0");
      expect_arrival(p, 1, 6, 5, "held read against a later write-back, operand 1");
      push_dispatch(p, 0, 7, 1, second, 0, 0);
      settle_partition(p);

      // A splits on bank 0, B on banks 1 and 2 follows in the next cycle
      bank0_first = register_on_bank(p, 0, 0, 0);
      bank0_second = register_on_bank(p, 0, 0, 1);
      bank1 = register_on_bank(p, 0, 1, 0);
      bank2 = register_on_bank(p, 0, 2, 0);
      push_dispatch(p, 0, 8, 1, bank0_first, 1, bank0_second);
      push_dispatch(p, 0, 9, 1, bank1, 1, bank2);
      settle_partition(p);
      if (dispatch_cycle_of_tag[p][9] != dispatch_cycle_of_tag[p][8] + 1) begin
        $display("BENCH note: partition %0d instruction B taken %0d cycles after A", p,
                 dispatch_cycle_of_tag[p][9] - dispatch_cycle_of_tag[p][8]);
      end
      expect_arrival(p, 0, 8, 4, "instruction A, operand 0");
      expect_arrival(p, 1, 8, 5, "instruction A, operand 1");
      latency0 = arrival(p, 0, 9);
      latency1 = arrival(p, 1, 9);
      if (latency0 < 4 || latency0 > 6 || latency1 < 4 || latency1 > 6) begin
        fail($sformatf("partition %0d instruction B operands after %0d and %0d cycles", p, latency0, latency1));
      end
      if (operand_cycle_of_tag[p][1][9] <= operand_cycle_of_tag[p][1][8]) begin
        fail($sformatf("partition %0d operand1 gave B before A", p));
      end

      // Lone write-back behind a read held in I by a split
      split_first = register_on_bank(p, 1, 3, 0);
      split_second = register_on_bank(p, 1, 3, 1);
      target = register_on_bank(p, 0, 1, 0);
      if (!row_known[p][0][row_of(p, 0, target)]) begin
        fail($sformatf("bench: partition %0d warp 0 r%0d has no known value for the skid case", p, target));
      end
      old_value = row_value[p][0][row_of(p, 0, target)];
      push_dispatch(p, 1, 11, 1, split_first, 1, split_second);
      push_dispatch(p, 0, 12, 1, target, 0, 0);
      waited = 0;
      while (dispatch_cycle_of_tag[p][12] < 0 && waited < 100) begin
        tick();
        waited++;
      end
      push_writeback(p, 0, target);
      new_value = writeback_queue[p][$].data;
      settle_partition(p);
      if (dispatch_cycle_of_tag[p][12] != dispatch_cycle_of_tag[p][11] + 1 ||
          writeback_last_cycle[p] < dispatch_cycle_of_tag[p][12] + 1 ||
          writeback_last_cycle[p] > dispatch_cycle_of_tag[p][12] + 2) begin
        fail($sformatf("bench: skid case not formed, split in %0d, read in %0d, write-back in %0d",
                       dispatch_cycle_of_tag[p][11], dispatch_cycle_of_tag[p][12], writeback_last_cycle[p]));
      end
      expect_arrival(p, 0, 11, 4, "split ahead of the skid case, operand 0");
      expect_arrival(p, 1, 11, 5, "split ahead of the skid case, operand 1");
      expect_arrival(p, 0, 12, 5, "read behind the split, ahead of a lone write-back");
      if (operand_cycle_of_tag[p][0][12] >= 0 && operand_data_of_tag[p][0][12] === new_value) begin
        fail($sformatf("partition %0d read of warp 0 r%0d returned the value of the write-back transferred after it", p,
                       target));
      end else if (operand_cycle_of_tag[p][0][12] >= 0 && operand_data_of_tag[p][0][12] !== old_value) begin
        fail($sformatf("partition %0d read of warp 0 r%0d did not return its value from before the write-back", p,
                       target));
      end

      // Dispatch with neither read
      push_dispatch(p, 0, 10, 0, 0, 0, 0);
      settle_partition(p);
      tick(8);
      if (dispatch_cycle_of_tag[p][10] < 0) fail($sformatf("partition %0d dispatch without reads not taken", p));
      if (operand_cycle_of_tag[p][0][10] >= 0 || operand_cycle_of_tag[p][1][10] >= 0) begin
        fail($sformatf("partition %0d dispatch without reads gave an operand", p));
      end
    endtask

    static task automatic test_conflicts();
      start_run(1);
      give_frames_all(8'h03, 16);
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          conflict_cases(partition);
        join_none
      end
      wait fork;
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 2;
        traffic_dispatch_percent[p] = 90;
        traffic_writeback_percent[p] = 75;
        traffic_warps[p] = 8'h03;
        traffic_register_limit[p] = 8;
      end
      tick(8000 * length_scale);
      quiesce();
      check_all_frames();
    endtask

    // CALLS
    static task automatic call_then_traffic(input int p, input int w, input int size);
      longint ready_cycle;
      call(p, w, size);
      ready_cycle = core_cycle;
      fill_frame(p, w);
      queue_frame_reads(p, w);
      wait_warp_idle(p, w);
      if (writeback_last_cycle[p] >= 0 && last_traffic_cycle[p][w] < ready_cycle + 1) begin
        fail("bench: traffic after the call was not transferred");
      end
      check_frame(p, w);
    endtask

    static task automatic return_then_reads(input int p, input int w);
      int tag;
      longint ready_cycle;
      bit port_taken;
      int ahead;
      longint expected;
      return_to_caller(p, w);
      ready_cycle = core_cycle;
      tag = next_tag[p];

      // A dispatch of another warp still waiting for dispatch_ready keeps the port until it is taken
      port_taken = dispatch_busy[p];
      ahead = dispatch_current[p].tag;
      queue_frame_reads(p, w);
      wait_warp_idle(p, w);
      expected = port_taken ? dispatch_cycle_of_tag[p][ahead] + 1 : ready_cycle + 1;
      if (dispatch_presented_of_tag[p][tag] != expected) begin
        fail($sformatf("bench: reads after the return were presented in cycle %0d, expected %0d (call_ready in %0d)",
                       dispatch_presented_of_tag[p][tag], expected, ready_cycle));
      end
    endtask

    static task automatic call_cases(input int p);
      int chain [$];
      bit error;
      longint presented;

      // Nested calls of mixed sizes, every caller register checked after each return
      chain = '{16, 4, 16};
      nested_chain(p, 1, chain);
      chain = '{4, 16, 4};
      nested_chain(p, 2, chain);
      chain = '{16, 4, 16, 4, 16, 1, 8, 16};
      nested_chain(p, 3, chain);

      // Calls that overrun and returns to drained frames, each followed at once by traffic
      call_then_traffic(p, 4, 16);
      call_then_traffic(p, 4, 16);
      call_then_traffic(p, 4, 16);
      call_then_traffic(p, 4, 12);
      return_then_reads(p, 4);
      return_then_reads(p, 4);
      return_then_reads(p, 4);

      // Write-backs and reads of the caller transferred just before the call
      call(p, 5, 16);
      fill_and_wait(p, 5);
      queue_frame_reads(p, 5);
      fill_frame(p, 5);
      call_blocking(p, 5, 0, 8, error);
      presented = call_presented[p];
      if (presented != last_traffic_cycle[p][5] + 1) begin
        fail($sformatf("bench: call presented in cycle %0d, last write-back in %0d", presented,
                       last_traffic_cycle[p][5]));
      end
      fill_and_wait(p, 5);
      return_to_caller(p, 5);
      check_frame(p, 5);

      // Outermost return, then calls and returns that complete with call_error
      call(p, 6, 8);
      fill_and_wait(p, 6);
      return_to_caller(p, 6);
      call_blocking(p, 6, 1, 0, error, 12000, 1);
      call_blocking(p, 6, 1, 4, error, 12000, 1);
      call_blocking(p, 6, 0, 0, error, 12000, 1);
      call_blocking(p, 6, 0, 17, error, 12000, 1);
      call_blocking(p, 6, 0, 31, error, 12000, 1);
      if (p == 0) begin
        for (int count = 0; count < 256; count++) call_blocking(p, 6, 0, 0, error, 12000, 1);
      end
      call(p, 6, 5);
      fill_and_wait(p, 6);
      check_frame(p, 6);

      // Return with spill depth 0, and a caller size over 16
      call(p, 7, 10);
      fill_and_wait(p, 7);
      call_blocking(p, 7, 1, 7, error, 12000, 1);
      call_blocking(p, 7, 1, 20, error, 12000, 1);
      check_frame(p, 7);
    endtask

    // Frames of one register, stacked from an empty map, put a start bit on every row of the region. The
    // call after them finds no row free and must drain the oldest frame.
    static task automatic stack_single_rows(input int p);
      for (int w = 0; w < WARPS; w++) begin
        if (window_map[p][w] != '0) fail($sformatf("bench: partition %0d warp %0d has frames before the row sweep", p, w));
      end
      for (int level = 0; level <= ROWS; level++) begin
        for (int w = 0; w < WARPS; w++) begin
          call(p, w, 1);
          push_writeback(p, w, 0);
        end
      end
    endtask

    // A lost start bit moves the base of a later return, so the read after it finds another row's data.
    static task automatic unstack_single_rows(input int p);
      for (int level = 0; level <= ROWS; level++) begin
        for (int w = 0; w < WARPS; w++) begin
          return_to_caller(p, w);
          if (current_size(p, w) > 0) queue_frame_reads(p, w);
        end
      end
    endtask

    static task automatic test_calls();
      start_run(1);
      for (int p = 0; p < PARTITIONS; p++) fill_frame(p, 0);
      settle_all();
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 2;
        traffic_dispatch_percent[p] = 60;
        traffic_writeback_percent[p] = 40;
        traffic_warps[p] = 8'h01;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          call_cases(partition);
        join_none
      end
      wait fork;
      quiesce();
      check_all_frames();
      check_windows_over_ring(4'hf);
      check_top_over_ring();
      for (int p = 0; p < PARTITIONS; p++) check_call_errors_over_ring(p);

      // Random calls and returns of every warp under traffic, then every frame unwound and checked
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 2;
        traffic_dispatch_percent[p] = 70;
        traffic_writeback_percent[p] = 70;
        traffic_warps[p] = 8'hff;
        call_percent[p] = 8;
        call_warps[p] = 8'hff;
      end
      call_depth_limit = 12;
      tick(5000 * length_scale);
      quiesce();
      check_all_frames();
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          for (int w = 0; w < WARPS; w++) unwind_warp(partition, w);
        join_none
      end
      wait fork;
      quiesce();

      // Every row of every region as a frame start, seen over the ring with the regions full
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          stack_single_rows(partition);
        join_none
      end
      wait fork;
      settle_all();
      check_maps_over_ring();
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          unstack_single_rows(partition);
        join_none
      end
      wait fork;
      quiesce();
      check_windows_over_ring(4'hf);
    endtask

    // SPILL
    static task automatic deep_chains(input int p, input int frames);
      for (int level = 0; level < frames; level++) begin
        for (int w = 1; w <= 3; w++) begin
          call(p, w, random_frame_size());
          fill_and_wait(p, w);
        end
      end
      for (int level = 0; level < frames; level++) begin
        for (int w = 1; w <= 3; w++) begin
          return_to_caller(p, w);
          if (current_size(p, w) > 0) check_frame(p, w);
        end
      end
    endtask

    static task automatic depth_limit(input int p);
      int neighbour;
      bit error;

      // Depth-0 frame of the neighbouring warp
      call(p, 1, 16);
      fill_and_wait(p, 1);
      call(p, 1, 16);
      fill_and_wait(p, 1);
      call(p, 1, 16);
      neighbour = frame_instance(p, 1, 0);

      // Warp 0 goes to depth 256 with frames of one register
      for (int level = 0; level < ROWS + DEPTH_LIMIT; level++) begin
        call(p, 0, 1);
        fill_frame(p, 0);
      end
      wait_warp_idle(p, 0);
      if (spill_depth[p][0] != DEPTH_LIMIT) fail($sformatf("bench: depth %0d, not the limit", spill_depth[p][0]));
      ring_check(TOP_HOP, DEPTH_ADDRESS + 8'(p * 8), 32'(DEPTH_LIMIT), 32'h1ff);
      call_blocking(p, 0, 0, 1, error);
      if (!error) fail("call at spill depth 256 completed without call_error");
      ring_check(TOP_HOP, SPILL_STATUS_ADDRESS, 32'h1, 32'h1);
      check_windows_over_ring(4'(1 << p));
      check_frame(p, 0);

      // The neighbour's frame went to the L1 and comes back intact
      if (!instance_evicted(neighbour)) fail("bench: the neighbouring warp's depth-0 frame was not evicted");
      return_to_caller(p, 1);
      check_frame(p, 1);
      return_to_caller(p, 1);
      check_frame(p, 1);

      // Frames near the limit come back from the L1
      for (int level = 0; level < 48; level++) begin
        return_to_caller(p, 0);
        check_frame(p, 0);
      end
    endtask

    static task automatic test_spill();
      start_run(0);
      program_spill_base(32'h0010_0000);

      // Calls that overrun and returns to drained frames, each followed at once by traffic of that warp
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          begin
            call_then_traffic(partition, 5, 16);
            call_then_traffic(partition, 5, 9);
            call_then_traffic(partition, 5, 16);
            call_then_traffic(partition, 5, 16);
            for (int level = 0; level < 3; level++) return_then_reads(partition, 5);
          end
        join_none
      end
      wait fork;
      fork
        deep_chains(0, 14 * length_scale);
        deep_chains(2, 14 * length_scale);
        deep_chains(3, 14 * length_scale);
        depth_limit(1);
      join
      check_no_forced_grants("drains and refills without traffic");
      quiesce();
      check_all_frames();
      check_windows_over_ring(4'hf);
      check_top_over_ring();
    endtask

    // CACHE
    static task automatic test_cache();
      int oldest;
      int waited;
      int returns_before;
      start_run(0);
      program_spill_base(32'h8000_0000);

      // The oldest frame in the cache is partition 0 warp 1, with its caller's callee still resident
      call(0, 1, 16);
      fill_and_wait(0, 1);
      call(0, 1, 16);
      fill_and_wait(0, 1);
      call(0, 1, 16);
      return_to_caller(0, 1);
      oldest = frame_instance(0, 1, 0);

      // Fifteen more frames fill the cache
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          for (int w = 2; w <= ((partition == 0) ? 4 : 5); w++) park_frame(partition, w, 4);
        join_none
      end
      wait fork;
      settle_all();
      check_top_over_ring();

      // One more drain needs an eviction, and the L1 holds its requests after a few beats
      call(1, 6, 16);
      fill_and_wait(1, 6);
      call(1, 6, 16);
      fork
        call(1, 6, 1);
      join_none
      waited = 0;
      while (instance_evicted_beats[oldest] < 3 && waited < 4000) begin
        tick();
        waited++;
      end
      l1_hold_requests = 1;
      if (!instance_eviction_started[oldest]) fail("the drain with a full cache did not evict the oldest frame");
      ring_check(partition_hop(1), STATUS_ADDRESS, 32'h1, 32'h7);

      // The refill hits the slot under eviction. Its return must wait for the eviction write held at the
      // port, so the L1 lets that write go after the refill has had time to send its beats.
      returns_before = calls_done[0];
      fork
        begin
          bit refill_error;
          call_blocking(0, 1, 1, 16, refill_error, 3000);
        end
      join_none
      tick(300);
      l1_hold_requests = 0;
      waited = 0;
      while (calls_done[0] == returns_before && waited < 3000) begin
        tick();
        waited++;
      end
      if (instance_evicted_beats[oldest] >= 2 * instance_size[oldest]) begin
        fail("bench: the eviction finished before the refill, the case was not formed");
      end
      check_frame(0, 1);
      if (l1_reads_of_instance[oldest] != 0) fail("the refill of a frame in the cache read the L1");
      wait_calls(1);
      wait fork;
      settle_all();
      check_top_over_ring();
      check_no_forced_grants("drains, evictions and refills without traffic");

      // Churn with a full cache and a slow L1
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 2;
        traffic_dispatch_percent[p] = 60;
        traffic_writeback_percent[p] = 60;
        call_percent[p] = 4;
        call_warps[p] = 8'hf0;
      end
      call_depth_limit = 8;
      tick(8000 * length_scale);
      quiesce();
      check_all_frames();
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          for (int w = 0; w < WARPS; w++) unwind_warp(partition, w);
        join_none
      end
      wait fork;
      quiesce();
      check_windows_over_ring(4'hf);
      check_top_over_ring();
      fill_free_slots();
      turn_over_cache();
    endtask

    // BACKPRESSURE
    static task automatic test_backpressure();
      start_run(1);
      program_spill_base(32'h2000_0000);
      give_frames_all(8'hff, 16);
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 2;
        traffic_dispatch_percent[p] = 80;
        traffic_writeback_percent[p] = 70;
        call_percent[p] = 6;
      end
      call_depth_limit = 14;
      tick(12000 * length_scale);
      quiesce();
      check_all_frames();
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          for (int w = 0; w < WARPS; w++) unwind_warp(partition, w);
        join_none
      end
      wait fork;
      quiesce();
      check_windows_over_ring(4'hf);
      check_top_over_ring();
      fill_free_slots();
      turn_over_cache();
    endtask

    // DRAINS
    static task automatic drains_setup(input int p);
      give_frames(p, 8'hfa, 16);
      call(p, 0, 16);
      fill_and_wait(p, 0);
      call(p, 0, 16);
      fill_and_wait(p, 0);
      for (int level = 0; level < 8; level++) begin
        call(p, 2, 4);
        fill_and_wait(p, 2);
      end
    endtask

    static task automatic test_drains();
      start_run(0);
      program_spill_base(32'h0100_0000);
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          drains_setup(partition);
        join_none
      end
      wait fork;
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 1;
        traffic_dispatch_percent[p] = 100;
        traffic_writeback_percent[p] = 100;
        traffic_warps[p] = 8'hfa;
      end
      tick(20);

      // One drain in every partition, presented in one cycle
      for (int p = 0; p < PARTITIONS; p++) begin
        call_item_t item;
        item.warp = 0;
        item.is_return = 0;
        item.size = 16;
        item.deliberate = 0;
        call_queue[p].push_back(item);
        calls_posted[p]++;
      end
      for (int p = 0; p < PARTITIONS; p++) wait_calls(p);

      // Four drains in every call, all partitions at once
      for (int p = 0; p < PARTITIONS; p++) begin
        call_item_t item;
        item.warp = 2;
        item.is_return = 0;
        item.size = 16;
        item.deliberate = 0;
        call_queue[p].push_back(item);
        calls_posted[p]++;
      end
      for (int p = 0; p < PARTITIONS; p++) wait_calls(p);
      for (int p = 0; p < PARTITIONS; p++) begin
        fill_frame(p, 0);
        fill_frame(p, 2);
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        wait_warp_idle(p, 0);
        wait_warp_idle(p, 2);
      end

      // Refills in every partition at once, under the same traffic
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          begin
            unwind_warp(partition, 0);
            unwind_warp(partition, 2);
          end
        join_none
      end
      wait fork;

      // Calls and returns of two warps in every partition while the others keep every bank busy
      for (int p = 0; p < PARTITIONS; p++) begin
        call_percent[p] = 10;
        call_warps[p] = 8'h05;
      end
      call_depth_limit = 12;
      tick(5000 * length_scale);
      quiesce();
      check_all_frames();
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          begin
            unwind_warp(partition, 0);
            unwind_warp(partition, 2);
          end
        join_none
      end
      wait fork;
      quiesce();
      check_windows_over_ring(4'hf);
      check_top_over_ring();
    endtask

    // FORCED GRANTS
    static task automatic forced_setup(input int p);
      give_frames(p, 8'hfe, 16);
      call(p, 0, 16);
      fill_and_wait(p, 0);
      call(p, 0, 16);
      fill_and_wait(p, 0);
    endtask

    static task automatic test_forced();
      logic [31:0] grants;
      start_run(0);
      program_spill_base(32'h0200_0000);
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          forced_setup(partition);
        join_none
      end
      wait fork;

      // Banks 0 and 1 busy with reads and bank 2 with write-backs in every cycle
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 1;
        traffic_dispatch_percent[p] = 100;
        traffic_writeback_percent[p] = 100;
        traffic_warps[p] = 8'hfe;
        traffic_read_banks[p] = 4'b0011;
        traffic_writeback_banks[p] = 4'b0100;
      end
      tick(30);
      for (int p = 0; p < PARTITIONS; p++) ring_write(partition_hop(p), FORCED_GRANTS_ADDRESS, 32'h0);

      // Warp 0 of partition 0 drains a frame that has beats on every bank
      call(0, 0, 16);
      fill_and_wait(0, 0);
      tick(30);
      ring_read(partition_hop(0), FORCED_GRANTS_ADDRESS, grants);
      $display("BENCH partition 0 forced grants for one drain: %0d", grants & 32'hffff);
      if ((grants & 32'hffff) == 0) fail("no forced grant while banks 0 to 2 were busy in every cycle");
      write_around_counter(0, FORCED_GRANTS_ADDRESS);
      ring_check(partition_hop(0), FORCED_GRANTS_ADDRESS, grants, 32'hffff);
      ring_write(partition_hop(0), FORCED_GRANTS_ADDRESS, 32'h0);
      ring_check(partition_hop(0), FORCED_GRANTS_ADDRESS, 32'h0, 32'hffff);

      // Every partition drains at once, then refills
      for (int p = 0; p < PARTITIONS; p++) begin
        call_item_t item;
        item.warp = 0;
        item.is_return = 0;
        item.size = 16;
        item.deliberate = 0;
        call_queue[p].push_back(item);
        calls_posted[p]++;
      end
      for (int p = 0; p < PARTITIONS; p++) wait_calls(p);
      for (int p = 0; p < PARTITIONS; p++) fill_frame(p, 0);
      for (int p = 0; p < PARTITIONS; p++) wait_warp_idle(p, 0);
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          unwind_warp(partition, 0);
        join_none
      end
      wait fork;
      for (int p = 0; p < PARTITIONS; p++) begin
        ring_read(partition_hop(p), FORCED_GRANTS_ADDRESS, grants);
        $display("BENCH partition %0d forced grants: %0d", p, grants & 32'hffff);
        if ((grants & 32'hffff) == 0) fail($sformatf("partition %0d: no forced grant in its drains and refills", p));
      end
      quiesce();
      check_all_frames();
      check_windows_over_ring(4'hf);
    endtask

    // RING
    static task automatic ring_register_kinds();
      int ids [$];
      int id;
      logic done;
      logic [31:0] data;
      int attempts;

      // Top node
      ring_check(TOP_HOP, SPILL_BASE_ADDRESS, 32'h0, 32'hffff_ffff);
      program_spill_base(32'h1234_57ff);
      ring_check(TOP_HOP, SPILL_STATUS_ADDRESS, 32'h0, 32'hffff_ffff);
      ring_check(TOP_HOP, SLOT_VALID_ADDRESS, 32'h0, 32'hffff_ffff);
      ring_write(TOP_HOP, SLOT_VALID_ADDRESS, 32'hffff_ffff);
      ring_check(TOP_HOP, SLOT_VALID_ADDRESS, 32'h0, 32'hffff_ffff);
      ring_write(TOP_HOP, DEPTH_ADDRESS, 32'h1ff);
      for (int index = 0; index < PARTITIONS * WARPS; index++) begin
        ring.post_read_expect(TOP_HOP, DEPTH_ADDRESS + 8'(index), 32'h0, 32'hffff_ffff, id);
        ids.push_back(id);
      end
      foreach (ids[index]) ring.wait_result(ids[index], done, data, attempts);
      ids.delete();
      for (int index = 0; index < 6; index++) begin
        logic [7:0] address;
        address = (index == 0) ? 8'h03 : (index == 1) ? 8'h10 : (index == 2) ? 8'h1f : (index == 3) ? 8'h40 :
                  (index == 4) ? 8'h80 : 8'hff;
        ring_write(TOP_HOP, address, 32'hffff_ffff);
        ring_check(TOP_HOP, address, 32'h0, 32'hffff_ffff);
      end

      // Partition nodes
      for (int p = 0; p < PARTITIONS; p++) begin
        int hop;
        hop = partition_hop(p);
        ring_check(hop, STATUS_ADDRESS, 32'h0, 32'h7);
        ring_check(hop, CALL_ERRORS_ADDRESS, 32'h0, 32'hff);
        ring_check(hop, FORCED_GRANTS_ADDRESS, 32'h0, 32'hffff);
        ring_write(hop, STATUS_ADDRESS, 32'h7);
        ring_write(hop, BASE_ADDRESS, 32'h5);
        ring_write(hop, START_MAP_ADDRESS + 8'd1, 32'hffff_ffff);
        ring_check(hop, STATUS_ADDRESS, 32'h0, 32'h7);
        for (int index = 0; index < 5; index++) begin
          logic [7:0] address;
          address = (index == 0) ? 8'h03 : (index == 1) ? 8'h0f : (index == 2) ? 8'h20 : (index == 3) ? 8'h40 : 8'hff;
          ring_write(hop, address, 32'hffff_ffff);
          ring_check(hop, address, 32'h0, 32'hffff_ffff);
        end
      end
      check_windows_over_ring(4'hf);

      // Counted errors clear with a write, and SPILL_STATUS clears bit by bit
      for (int p = 0; p < PARTITIONS; p++) begin
        bit error;
        call_blocking(p, 1, 0, 0, error, 12000, 1);
        call_blocking(p, 1, 0, 20, error, 12000, 1);
        call_blocking(p, 1, 1, 3, error, 12000, 1);
        write_around_counter(p, CALL_ERRORS_ADDRESS);
        check_call_errors_over_ring(p);
      end
      ring_check(TOP_HOP, SPILL_STATUS_ADDRESS, 32'h2, 32'h3);
      ring_write(TOP_HOP, SPILL_STATUS_ADDRESS, 32'h1);
      ring_check(TOP_HOP, SPILL_STATUS_ADDRESS, 32'h2, 32'h3);
      ring_write(TOP_HOP, SPILL_STATUS_ADDRESS, 32'h2);
      model_spill_status = 0;
      ring_check(TOP_HOP, SPILL_STATUS_ADDRESS, 32'h0, 32'h3);
    endtask

    static task automatic back_to_back();
      for (int node = 0; node < RING_NODES; node++) begin
        int first;
        int second;
        logic done;
        logic [31:0] data;
        int attempts;
        logic [7:0] address;
        logic [31:0] expected;
        logic [31:0] mask;
        wait_ring_idle();
        ring_ticks(10);
        if (node == TOP_HOP) begin
          address = SPILL_BASE_ADDRESS;
          expected = model_spill_base;
          mask = 32'hffff_ffff;
        end else begin
          int p;
          p = (node < TOP_HOP) ? node : node - 1;
          address = BASE_ADDRESS + 8'd1;
          expected = 32'(window_base[p][1]);
          mask = 32'h1f;
        end
        ring.post_read_expect(node, address, expected, mask, first);
        ring.post_read_expect(node, address, expected, mask, second);
        ring.wait_result(first, done, data, attempts);
        if (!done || attempts != 1) fail($sformatf("first of two back-to-back packets to node %0d took %0d attempts", node, attempts));
        ring.wait_result(second, done, data, attempts);
        if (ring.result_in_cycle[second] != ring.result_in_cycle[first] + 1) fail("bench: packets were not back to back");
        if (attempts < 2) fail($sformatf("second back-to-back packet to node %0d was not refused", node));
        if (!done) fail($sformatf("second back-to-back packet to node %0d never done", node));
      end

      // Two reads of different registers, 1 to 8 ring cycles apart, so a second packet taken by a busy crossing shows
      for (int node = 0; node < RING_NODES; node++) begin
        logic [7:0] first_address;
        logic [31:0] first_expected;
        logic [7:0] second_address;
        logic [31:0] second_expected;
        if (node == TOP_HOP) begin
          first_address = SPILL_BASE_ADDRESS;
          first_expected = model_spill_base;
          second_address = DEPTH_ADDRESS + 8'd1;
          second_expected = 32'(spill_depth[0][1]);
        end else begin
          int p;
          p = (node < TOP_HOP) ? node : node - 1;
          first_address = BASE_ADDRESS + 8'd1;
          first_expected = 32'(window_base[p][1]);
          second_address = START_MAP_ADDRESS + 8'd1;
          second_expected = window_map[p][1];
        end
        if (first_expected == second_expected) fail($sformatf("bench: node %0d test registers hold equal values", node));
        for (int gap = 1; gap <= NODE_BUSY + 1; gap++) begin
          int first;
          int second;
          logic done;
          logic [31:0] data;
          int attempts;
          wait_ring_idle();
          ring_ticks(10);
          ring.post_read_expect(node, first_address, first_expected, 32'hffff_ffff, first);
          ring_wait_sent(first);
          ring_wait_until(ring.result_in_cycle[first] + gap);
          ring.post_read_expect(node, second_address, second_expected, 32'hffff_ffff, second);
          ring.wait_result(first, done, data, attempts);
          if (!done || attempts != 1) begin
            fail($sformatf("first of two packets %0d ring cycles apart to node %0d took %0d attempts", gap, node,
                           attempts));
          end
          ring.wait_result(second, done, data, attempts);
          if (ring.result_in_cycle[second] != ring.result_in_cycle[first] + gap) begin
            fail($sformatf("bench: packets sent %0d ring cycles apart, wanted %0d",
                           ring.result_in_cycle[second] - ring.result_in_cycle[first], gap));
          end
          if (gap == 1 && ring.result_first_done[second]) begin
            fail($sformatf("packet in the ring cycle after another to node %0d was acted on", node));
          end
          if (gap > NODE_BUSY && !ring.result_first_done[second]) begin
            fail($sformatf("packet %0d ring cycles after the one node %0d acted on was refused", gap, node));
          end
          if (!done) fail($sformatf("packet %0d ring cycles after another to node %0d never done", gap, node));
        end
      end

      // Two writes back to back leave the second value after its resend
      begin
        int first;
        int second;
        logic done;
        logic [31:0] data;
        int attempts;
        wait_ring_idle();
        ring_ticks(10);
        ring.post(1'b1, TOP_HOP, SPILL_BASE_ADDRESS, 32'h0bad_0000, 64, first);
        ring.post(1'b1, TOP_HOP, SPILL_BASE_ADDRESS, 32'h7654_3000, 64, second);
        ring.wait_result(first, done, data, attempts);
        ring.wait_result(second, done, data, attempts);
        if (attempts < 2) fail("second back-to-back write to the top was not refused");
        model_spill_base = 32'h7654_3000 & 32'hffff_fc00;
        ring_check(TOP_HOP, SPILL_BASE_ADDRESS, model_spill_base, 32'hffff_ffff);
      end
    endtask

    static task automatic packets_in_core_reset();
      int ids [$];
      quiesce();
      wait_ring_idle();
      fork
        core_reset(400.0, 1);
      join_none
      #(100.0);
      for (int node = 0; node < RING_NODES; node++) begin
        int id;
        ring.post(1'b0, node, 8'h00, 32'hcafe_0000 + node, 1, id);
        ids.push_back(id);
        ring.post(1'b1, node, 8'h01, 32'h0, 1, id);
        ids.push_back(id);
      end
      foreach (ids[index]) begin
        logic done;
        logic [31:0] data;
        int attempts;
        ring.wait_result(ids[index], done, data, attempts);
        if (done) fail($sformatf("packet %0d acted on while the core side was in reset", ids[index]));
      end
      wait fork;
      check_reset_values();
    endtask

    static task automatic test_ring();
      start_run(1);
      give_frames_all(8'h0e, 8);
      for (int p = 0; p < PARTITIONS; p++) fill_frame(p, 0);
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 2;
        traffic_dispatch_percent[p] = 50;
        traffic_writeback_percent[p] = 40;
        traffic_warps[p] = 8'h0d;
      end
      ring_register_kinds();
      back_to_back();

      // Packets in the first ring cycle after ring_rst_n rises, one for each node
      for (int node = 0; node < RING_NODES; node++) begin
        wait_ring_idle();
        ring_reset(2, 1, node);
      end
      begin
        int id;
        logic done;
        logic [31:0] data;
        int attempts;
        wait_ring_idle();
        ring.post(1'b1, TOP_HOP, SPILL_BASE_ADDRESS, 32'h0aaa_5400, 1, id);
        ring.pulse_reset(2);
        ring.wait_result(id, done, data, attempts);
        if (!done) fail("write in the first ring cycle after ring_rst_n rose was refused");
        model_spill_base = 32'h0aaa_5400;
        ring_check(TOP_HOP, SPILL_BASE_ADDRESS, model_spill_base, 32'hffff_ffff);
      end

      packets_in_core_reset();

      // Window registers after random calls
      give_frames_all(8'hfe, 16);
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 2;
        traffic_dispatch_percent[p] = 50;
        traffic_writeback_percent[p] = 50;
        traffic_warps[p] = 8'hff;
        call_percent[p] = 5;
      end
      call_depth_limit = 6;
      tick(2000 * length_scale);
      quiesce();
      check_windows_over_ring(4'hf);
      check_top_over_ring();
      check_all_frames();
    endtask

    // CORE RESET
    static task automatic random_phase();
      #(core_period * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    endtask

    static task automatic busy_traffic(input int cycles, input int depth);
      give_frames_all(8'hff, 16);
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 2;
        traffic_dispatch_percent[p] = 80;
        traffic_writeback_percent[p] = 70;
        traffic_warps[p] = 8'hff;
        call_percent[p] = 5;
        call_warps[p] = 8'hff;
      end
      call_depth_limit = depth;
      tick(cycles);
    endtask

    static task automatic fill_cache_behind(input int p, input int w, input int size);
      park_frame(p, w, size);
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        fork
          automatic int q = partition;
          for (int warp = 2; warp <= 5; warp++) begin
            if (q != 0 || warp != 5) park_frame(q, warp, 1);
          end
        join_none
      end
      wait fork;
    endtask

    static task automatic refill_from_l1_checked();
      int id;
      fill_cache_behind(0, 1, 16);
      park_frame(1, 6, 1);
      id = frame_instance(0, 1, 0);
      if (!instance_evicted(id)) fail("bench: frame was not evicted to the L1");
      unwind_warp(0, 1);
      if (l1_reads_of_instance[id] != 32) fail($sformatf("refill read %0d beats from the L1, expected 32",
                                                         l1_reads_of_instance[id]));
    endtask

    static task automatic test_reset_core();
      int id;
      int dropped;
      start_run(1);

      // In mid-traffic, at a random phase
      for (int trial = 0; trial < 4; trial++) begin
        busy_traffic(300 + random_below(900), 6);
        random_phase();
        stop_generators();
        core_reset(40.0, 1);
        check_reset_values();
      end

      // In mid-refill, with L1 responses outstanding
      program_spill_base(32'h0400_0000);
      fill_cache_behind(0, 1, 16);
      park_frame(1, 6, 1);
      id = frame_instance(0, 1, 0);
      if (!instance_evicted(id)) fail("bench: frame was not evicted to the L1");
      l1_latency_minimum = 40;
      l1_latency_maximum = 80;
      return_to_caller(0, 1);
      fork
        begin
          bit error;
          call_blocking(0, 1, 1, 16, error);
        end
      join_none
      dropped = l1.responses_dropped;
      while (l1.pending.size() < 8 && l1_reads_of_instance[id] < 32) tick();
      random_phase();
      core_reset(40.0, 1);
      wait fork;
      if (l1.responses_dropped == dropped) fail("bench: no L1 response was outstanding at the reset");
      l1_latency_minimum = 2;
      l1_latency_maximum = 10;
      check_windows_over_ring(4'hf);
      check_top_over_ring();
      program_spill_base(32'h0400_0000);
      refill_from_l1_checked();

      // In mid-eviction
      core_reset(40.0, 1);
      program_spill_base(32'h0800_0000);
      park_frame(0, 1, 16);
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        fork
          automatic int q = partition;
          for (int warp = 2; warp <= 5; warp++) begin
            if (q != 0 || warp != 5) park_frame(q, warp, 1);
          end
        join_none
      end
      wait fork;
      fork
        park_frame(1, 6, 1);
      join_none
      id = frame_instance(0, 1, 0);
      while (instance_evicted_beats[id] < 5 && core_cycle < watchdog_cycles) tick();
      l1_hold_requests = 1;
      tick(20);
      l1_hold_requests = 0;
      random_phase();
      core_reset(40.0, 1);
      wait fork;
      check_windows_over_ring(4'hf);
      check_top_over_ring();
      program_spill_base(32'h0800_0000);
      refill_from_l1_checked();

      // Started in each ring cycle of a ring-to-core write
      quiesce();
      for (int offset = 2; offset <= 22; offset++) begin
        logic done;
        logic [31:0] data;
        int attempts;
        wait_ring_idle();
        ring_ticks(12);
        ring.post(1'b1, TOP_HOP, SPILL_BASE_ADDRESS, 32'h1000_0000 + (offset << 12), 1, id);
        ring_wait_sent(id);
        ring_wait_until(ring.result_in_cycle[id] + offset);
        #(2.0);
        core_reset(40.0, 0);
        ring.wait_result(id, done, data, attempts);
        ring_read(TOP_HOP, SPILL_BASE_ADDRESS, data);

        // The packet meets the top node in ring cycles 9 to 12 after it was sent, and the reset ends 5 cycles
        // after the offset. A write acted on before the reset ended must not survive it.
        if (!done || offset >= 8) begin
          if (data !== 32'h0) begin
            fail($sformatf("SPILL_BASE %h after a core reset at offset %0d of a write (done %0d), expected its reset value",
                           data, offset, done));
          end
        end else if (offset <= 4) begin
          if (data !== 32'h1000_0000 + (offset << 12)) begin
            fail($sformatf("SPILL_BASE %h after a write acted on once the core reset had ended", data));
          end
        end else if (data !== 32'h0 && data !== 32'h1000_0000 + (offset << 12)) begin
          fail($sformatf("SPILL_BASE %h after a core reset at offset %0d", data, offset));
        end
        model_spill_base = data;
        $display("BENCH core reset at write offset %0d: done %0d, SPILL_BASE %h", offset, done, data);
      end
    endtask

    // RING RESET
    static task automatic test_reset_ring();
      start_run(1);
      give_frames_all(8'hff, 16);
      for (int p = 0; p < PARTITIONS; p++) begin
        traffic_mode[p] = 2;
        traffic_dispatch_percent[p] = 75;
        traffic_writeback_percent[p] = 60;
        traffic_warps[p] = 8'hff;
        call_percent[p] = 3;
      end
      call_depth_limit = 2;

      // Started in each ring cycle of a ring-to-core write, with the core busy
      for (int offset = 0; offset <= 22; offset++) begin
        int id;
        int probe;
        logic done;
        logic [31:0] data;
        int attempts;
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = model_spill_base;
        new_value = 32'h2000_0000 + (offset << 12);
        wait_ring_idle();
        ring_ticks(12);
        ring.post(1'b1, TOP_HOP, SPILL_BASE_ADDRESS, new_value, 1, id);
        ring_wait_sent(id);
        ring_wait_until(ring.result_in_cycle[id] + offset);
        #(1.5);
        ring.post(1'b0, TOP_HOP, SPILL_BASE_ADDRESS, 32'h0, 1, probe);
        ring.pulse_reset(2);
        ring.wait_result(probe, done, data, attempts);
        ring.wait_result(id, done, data, attempts);
        ring.wait_result(probe, done, data, attempts);
        if (!done) fail($sformatf("read in the first ring cycle after a ring reset at offset %0d was refused", offset));
        if (done && data !== old_value && data !== new_value) begin
          fail($sformatf("SPILL_BASE %h after a ring reset, neither the old %h nor the new %h", data, old_value,
                         new_value));
        end
        ring_write(TOP_HOP, SPILL_BASE_ADDRESS, new_value);
        model_spill_base = new_value;
        ring_check(TOP_HOP, SPILL_BASE_ADDRESS, new_value, 32'hffff_ffff);
      end
      quiesce();
      check_all_frames();
      check_windows_over_ring(4'hf);
    endtask

    // BOTH RESETS
    static task automatic test_reset_both();
      start_run(1);
      for (int order = 0; order < 4; order++) begin
        program_spill_base(32'h0300_0000);
        busy_traffic(400 + random_below(600), 8);
        stop_generators();
        @(negedge ring_clk);
        case (order)
          0: begin
            fork
              core_reset(40.0, 1);
              begin
                #(12.0);
                ring.pulse_reset(2);
              end
            join
          end
          1: begin
            fork
              ring.pulse_reset(3);
              begin
                #(14.0);
                core_reset(40.0, 1);
              end
            join
          end
          2: begin
            fork
              ring.pulse_reset(2);
              begin
                #(10.0);
                core_reset(40.0, 1);
              end
            join
          end
          default: begin
            fork
              ring.pulse_reset(6);
              begin
                #(6.0);
                core_reset(40.0, 1);
              end
            join
          end
        endcase
        wait_ring_idle();
        ring_reset(2, 1);
        check_windows_over_ring(4'hf);
        check_top_over_ring();
        for (int p = 0; p < PARTITIONS; p++) check_call_errors_over_ring(p);
      end
      quiesce();
      check_all_frames();
    endtask

    // READY IN CORE RESET
    // The driver lowers every valid up to the fourth reset edge, so the offer follows its falling edge.
    static task automatic offer_dispatch_in_reset();
      while (core_low_edges < 2) begin
        @(posedge core_clk);
        #(quarter);
      end
      #(2.0 * quarter);
      dispatch_warp[0] = 0;
      dispatch_tag[0] = 6'd7;
      dispatch_read0_enable[0] = 1;
      dispatch_read0_register[0] = 0;
      dispatch_read1_enable[0] = 0;
      dispatch_read1_register[0] = 0;
      dispatch_valid[0] = 1;
    endtask

    static task automatic test_reset_ready();
      int phases;
      start_run(0);
      reset_ready_watch = 1;
      phases = 6;
      for (int trial = 0; trial < phases; trial++) begin
        longint edges_before;

        // A frame written back and read until every operand has come
        call(0, 0, 4);
        fill_and_wait(0, 0);
        check_frame(0, 0);

        // core_rst_n falls at a later point of the core_clk period in each trial
        @(posedge core_clk);
        #(core_period * (real'(trial) + 0.5) / real'(phases));
        reset_dispatch_offered = 0;
        edges_before = reset_ready_edges;
        fork
          offer_dispatch_in_reset();
        join_none
        core_reset(40.0, 0);
        wait fork;
        if (!reset_dispatch_offered) fail("bench: no dispatch was offered at edge 3 of the core reset");
        if (reset_ready_edges - edges_before < 24) begin
          fail($sformatf("bench: ready outputs judged at %0d edges of a core reset", reset_ready_edges - edges_before));
        end
      end

      // A call of partition 1 completes at edge 2, then at edge 3, of a core reset. Its latency is taken from
      // a call of another warp just before, in the same state after a reset.
      for (int ready_edge = 2; ready_edge <= 3; ready_edge++) begin
        longint latency;
        longint fall_cycle;
        call(1, 1, 4);
        latency = core_cycle - call_presented[1];
        fork
          call(1, 2, 4);
        join_none
        tick();
        fall_cycle = call_presented[1] + latency - ready_edge;
        while (core_cycle < fall_cycle) tick();
        if (core_cycle != fall_cycle || latency > 8) begin
          fail($sformatf("bench: call latency %0d, core_rst_n falls after edge %0d instead of %0d", latency,
                         core_cycle, fall_cycle));
        end
        core_reset(40.0, 0);
        wait fork;
      end
      reset_ready_watch = 0;

      // Every partition calls, writes and reads after the last reset
      for (int p = 0; p < PARTITIONS; p++) begin
        fork
          automatic int partition = p;
          begin
            call(partition, 0, 4);
            fill_and_wait(partition, 0);
            check_frame(partition, 0);
          end
        join_none
      end
      wait fork;
      quiesce();
    endtask

    // EVICTION AND A MOVED SPILL AREA
    static function automatic bit write_waiting(logic [31:0] address);
      return mem_request_valid === 1'b1 && mem_request_write === 1'b1 && mem_request_address === address;
    endfunction

    static task automatic three_calls(input int p, input int w);
      for (int level = 0; level < 3; level++) begin
        call(p, w, 16);
        fill_and_wait(p, w);
      end
    endtask

    // Every STATUS and SLOT_VALID first, then every DEPTH once those read 0
    static task automatic spill_registers_clear(output bit clear);
      int ids [$];
      clear = 1;
      for (int p = 0; p < PARTITIONS; p++) begin
        int id;
        ring.post(1'b0, partition_hop(p), STATUS_ADDRESS, 32'h0, 64, id);
        ids.push_back(id);
      end
      begin
        int id;
        ring.post(1'b0, TOP_HOP, SLOT_VALID_ADDRESS, 32'h0, 64, id);
        ids.push_back(id);
      end
      for (int round = 0; round < 2 && clear; round++) begin
        foreach (ids[index]) begin
          logic done;
          logic [31:0] data;
          int attempts;
          ring.wait_result(ids[index], done, data, attempts);
          if (!done) fail("spill register read over the ring never done");
          if (!done || data != 0) clear = 0;
        end
        ids.delete();
        if (clear && round == 0) begin
          for (int index = 0; index < PARTITIONS * WARPS; index++) begin
            int id;
            ring.post(1'b0, TOP_HOP, DEPTH_ADDRESS + 8'(index), 32'h0, 64, id);
            ids.push_back(id);
          end
        end
      end
    endtask

    static task automatic test_evict_rebase();
      localparam int RELEASE_BOUND = 3000;   // cycles for every return that does not need the L1
      logic [31:0] first_base;
      logic [31:0] next_base;
      logic [31:0] first_write;
      logic [31:0] slots;
      logic [31:0] depth;
      int waited;
      int writes_before;
      longint started;
      bit clear;
      start_run(0);
      first_base = 32'h1000_0000;
      next_base = first_base ^ 32'h8000_0000;
      program_spill_base(first_base);

      // The victim, partition 1 warp 0 depth 0, is the oldest frame in the cache
      three_calls(1, 0);

      // Fifteen more frames fill the cache
      fork
        for (int w = 0; w < 8; w++) three_calls(2, w);
        for (int w = 0; w < 7; w++) three_calls(3, w);
      join
      ring_read(TOP_HOP, SLOT_VALID_ADDRESS, slots);
      if (slots[15:0] != 16'hffff) fail($sformatf("bench: SLOT_VALID %h, the cache is not full", slots));

      // With the L1 holding, a drain of partition 0 evicts the victim, whose first write waits at the port
      l1_hold_requests = 1;
      writes_before = l1.writes_taken;
      fork
        begin
          three_calls(0, 0);
          unwind_warp(0, 0);
        end
      join_none
      first_write = spill_address(first_base, 1, 0, 0, 0);
      waited = 0;
      while (!write_waiting(first_write) && waited < 2000) begin
        tick();
        waited++;
      end
      if (!write_waiting(first_write)) begin
        fail("the drain into a full cache did not put the first write of the oldest frame at the L1 port");
      end

      // The victim's refill takes its slot while the eviction's first write still waits
      fork
        unwind_warp(1, 0);
      join_none
      waited = 0;
      do begin
        ring_read(TOP_HOP, SLOT_VALID_ADDRESS, slots);
        waited++;
      end while (slots[15:0] == 16'hffff && waited < 20);
      ring_read(TOP_HOP, DEPTH_ADDRESS + 8'(1 * WARPS + 0), depth);
      if (count_ones(slots & 32'hffff) != 15 || depth != 0 || !write_waiting(first_write) ||
          l1.writes_taken != writes_before) begin
        fail($sformatf("the refill did not take the frame under eviction (SLOT_VALID %h, depth %0d, write waiting %0d)",
                       slots, depth, write_waiting(first_write)));
      end

      // Partition 2 warp 0 frees a slot for the waiting drain first, then every warp unwinds
      fork
        for (int w = 0; w < 8; w++) unwind_warp(2, w);
        for (int w = 0; w < 7; w++) unwind_warp(3, w);
      join_none

      // The ring master waits for every spill register to read 0. The L1 holds until then, or until every
      // return that does not need it has had time to complete.
      started = core_cycle;
      clear = 0;
      while (!clear && core_cycle - started < 4 * RELEASE_BOUND) begin
        spill_registers_clear(clear);
        if (!clear && l1_hold_requests && core_cycle - started >= RELEASE_BOUND) begin
          $display("BENCH L1 requests released %0d cycles after the returns, before the spill registers read 0",
                   core_cycle - started);
          l1_hold_requests = 0;
        end
      end
      if (!clear) fail("the spill registers never read 0 after every warp unwound");
      if (mem_request_valid !== 1'b0) begin
        fail($sformatf("the spill registers read 0 with an L1 %s request to %h waiting",
                       mem_request_write ? "write" : "read", mem_request_address));
      end

      // SPILL_BASE moves, and only then does the L1 take requests again
      old_area_base = first_base;
      old_area_watch = 1;
      ring_write(TOP_HOP, SPILL_BASE_ADDRESS, next_base);
      model_spill_base = next_base;
      l1_hold_requests = 0;
      wait fork;
      tick(200);
      ring_check(TOP_HOP, SPILL_BASE_ADDRESS, next_base, 32'hffff_ffff);
      quiesce();
    endtask

    static task automatic run_test();
      case (test_name)
        "workload":     test_workload();
        "conflicts":    test_conflicts();
        "calls":        test_calls();
        "spill":        test_spill();
        "cache":        test_cache();
        "backpressure": test_backpressure();
        "drains":       test_drains();
        "forced":       test_forced();
        "ring":         test_ring();
        "reset_core":   test_reset_core();
        "reset_ring":   test_reset_ring();
        "reset_both":   test_reset_both();
        "reset_ready":  test_reset_ready();
        "evict_rebase": test_evict_rebase();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    // RUN
    // Each test starts from the bench's own settings and random seed, as if it ran alone. Its first step
    // resets both clock domains, which also clears the window model and the queues of the driver.
    static function automatic void begin_test(string name);
      test_name = name;
      test_started = core_cycle;
      test_error_base = errors_so_far();
      test_message_base = error_count;
      test_open = 1;
      random_state = seed * 64'h2545_f491_4f6c_dd1d + 64'h0123_4567_89ab_cdef;
      if (random_state == 0) random_state = 1;
      default_generators();
      l1_request_ready_percent = l1_ready_setting;
      l1_response_valid_percent = l1_response_setting;
      l1_latency_minimum = l1_latency_minimum_setting;
      l1_latency_maximum = l1_latency_maximum_setting;
      l1_hold_requests = 0;
      l1_hold_responses = 0;
      reset_ready_watch = 0;
      reset_dispatch_offered = 0;
      old_area_watch = 0;
      old_area_base = 0;
      old_area_last = 32'hffff_ffff;
      for (int p = 0; p < PARTITIONS; p++) call_error_reported[p] = 0;
      $display("BENCH test %s seed %0d core period %0.3f ns ring phase %0.3f ns", test_name, seed, core_period,
               ring_phase);
    endfunction

    static function automatic void end_test();
      int errors;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int port = 0; port < 2; port++) begin
          if (operand_queue[p][port].size() > 0) begin
            fail($sformatf("partition %0d operand%0d: %0d operands still owed at the end of test %s", p, port,
                           operand_queue[p][port].size(), test_name));
          end
        end
      end
      errors = errors_so_far() - test_error_base;
      if (errors == 0) begin
        $display("BENCH test %s passed in %0d cycles", test_name, core_cycle - test_started);
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        failed_tests.push_back(test_name);
      end
      test_open = 0;
      tests_done++;
    endfunction

    static task automatic run_tests();
      foreach (test_names[index]) begin
        begin_test(test_names[index]);
        run_test();

        // Ring packets still in flight would meet the next test's ring reset
        if (index + 1 < test_names.size()) wait_ring_idle();
        end_test();
      end
    endtask

    static task automatic watchdog();
      forever begin
        @(posedge core_clk);
        if (test_open && core_cycle - test_started >= watchdog_cycles) begin
          fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
          finish_bench();
        end
      end
    endtask

    static task automatic finish_bench();
      int total;
      string names;
      if (test_open) end_test();
      for (int index = tests_done; index < test_names.size(); index++) begin
        $display("BENCH test %s not run", test_names[index]);
      end
      total = errors_so_far();
      $display("STATS cycles %0d dispatches %0d/%0d/%0d/%0d writebacks %0d/%0d/%0d/%0d", core_cycle, dispatch_count[0],
               dispatch_count[1], dispatch_count[2], dispatch_count[3], writeback_count[0], writeback_count[1],
               writeback_count[2], writeback_count[3]);
      $display("STATS operands checked %0d unknown %0d conflicts %0d", operands_checked, operands_unknown, conflicts_seen);
      $display("STATS latency exact %0d (max %0d) bounded %0d (max %0d) loose %0d (max %0d)", latency_count[0],
               latency_maximum[0], latency_count[1], latency_maximum[1], latency_count[2], latency_maximum[2]);
      $display("STATS calls %0d errors %0d drains %0d refills %0d evictions %0d l1 refills %0d l1 reads %0d writes %0d dropped %0d",
               calls_completed_total, calls_with_error, drains_predicted, refills_predicted, evictions_seen,
               l1_refills_seen, l1.reads_taken, l1.writes_taken, l1.responses_dropped);
      $display("STATS ring packets %0d refusals %0d", ring.packets_sent, ring.refusals);
      $display("FIGURE cycles %0d", core_cycle);
      foreach (failed_tests[index]) names = (index == 0) ? failed_tests[index] : {names, ", ", failed_tests[index]};
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in %0d of %0d tests (%s)", total, failed_tests.size(), test_names.size(), names);
      end
      $finish;
    endtask

  endclass

  initial begin
    string test_list;
    int name_start;
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase)) ring_phase = 0.3;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) watchdog_cycles = 120000;
    if (!$value$plusargs("scale=%d", length_scale)) length_scale = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("l1_ready_percent=%d", l1_ready_setting)) l1_ready_setting = 90;
    if (!$value$plusargs("l1_response_percent=%d", l1_response_setting)) l1_response_setting = 90;
    if (!$value$plusargs("l1_latency_min=%d", l1_latency_minimum_setting)) l1_latency_minimum_setting = 2;
    if (!$value$plusargs("l1_latency_max=%d", l1_latency_maximum_setting)) l1_latency_maximum_setting = 10;
    quarter = core_period / 4.0;

    // Test list, separated by commas
    name_start = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        test_names.push_back(test_list.substr(name_start, index - 1));
        name_start = index + 1;
      end
    end

    error_count = 0;
    test_error_base = 0;
    test_message_base = 0;
    test_started = 0;
    test_open = 0;
    tests_done = 0;
    core_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_release_cycle = 0;
    reset_generation = 0;
    instance_total = 0;
    operands_checked = 0;
    operands_unknown = 0;
    conflicts_seen = 0;
    calls_completed_total = 0;
    calls_with_error = 0;
    drains_predicted = 0;
    refills_predicted = 0;
    evictions_seen = 0;
    l1_refills_seen = 0;
    latency_maximum = '{0, 0, 0};
    latency_count = '{0, 0, 0};
    l1_hold_requests = 0;
    l1_hold_responses = 0;
    reset_ready_watch = 0;
    reset_ready_edges = 0;
    old_area_watch = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      dispatch_count[p] = 0;
      writeback_count[p] = 0;
      writeback_last_cycle[p] = -1;
      dispatch_valid[p] = 0;
      writeback_valid[p] = 0;
      call_valid[p] = 0;
      dispatch_warp[p] = 0;
      dispatch_tag[p] = 0;
      dispatch_read0_enable[p] = 0;
      dispatch_read0_register[p] = 0;
      dispatch_read1_enable[p] = 0;
      dispatch_read1_register[p] = 0;
      writeback_warp[p] = 0;
      writeback_register[p] = 0;
      writeback_data[p] = 0;
      call_warp[p] = 0;
      call_return[p] = 0;
      call_size[p] = 0;
    end
    scan_en = 0;
    scan_in = 0;
    core_clk = 0;
    ring_clk = 0;
    core_rst_n = 0;
    reset_model();
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #5.0 ring_clk = ~ring_clk;
      end
      test_steps::watchdog();
    join_none
    if (trace) begin
      $display("TRACE 0 RESET core 1");
      $display("TRACE 0 RESET ring 1");
    end

    // The test runs in a process of its own, so that its wait fork does not wait for the clocks.
    fork
      begin
        test_steps::run_tests();
        test_steps::finish_bench();
      end
    join
  end

endmodule
