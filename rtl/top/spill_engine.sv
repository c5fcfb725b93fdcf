// Spill engine: drain and refill service, cache slots, eviction to the L1 and refill from it.
module spill_engine (
  input  logic              clock,
  input  logic              reset,
  input  logic              test_enable,

  // REQUESTS, AS REGISTERED AT THE SPINE
  input  logic [3:0]        request_valid,
  input  logic [3:0]        request_refill,
  input  logic [3:0][2:0]   request_warp,
  input  logic [3:0][4:0]   request_size,
  output logic [3:0]        respond,
  output logic [3:0]        respond_error,

  // DRAIN BEATS
  output logic [3:0]        drain_capture,
  input  logic [3:0]        drain_valid,
  input  logic [3:0][4:0]   drain_index,
  output logic [1:0]        drain_select,     // partition of the beat being written

  // FILL BEATS
  input  logic [3:0]        fill_ready,
  output logic [3:0]        fill_valid_next,
  output logic [3:0]        fill_load,
  output logic [4:0]        fill_index_next,
  output logic [255:0]      fill_data_next,

  // CACHE
  output logic [1:0]        access_valid,
  output logic [1:0]        access_write,
  output logic [1:0][7:0]   access_address,
  input  logic [1:0][255:0] cache_read_data,

  // L1 PORT
  input  logic              request_can_load,
  output logic              request_load,
  output logic              request_load_write,
  output logic [31:0]       request_load_address,
  output logic [255:0]      request_load_data,
  input  logic              write_transferred,
  input  logic              response_ready,
  output logic              response_ready_next,
  output logic              response_capture,
  input  logic              response_valid,
  input  logic [255:0]      response_data,

  // RING REGISTERS
  input  logic [21:0]       spill_base,          // bits 31:10 of SPILL_BASE
  output logic [15:0]       slot_valid,
  input  logic [4:0]        depth_read_index,
  output logic [8:0]        depth_read_value,
  output logic              overflow_set,
  output logic              underflow_set
);

  localparam logic [1:0] DRAIN_IDLE  = 2'd0;
  localparam logic [1:0] DRAIN_READ  = 2'd1;
  localparam logic [1:0] DRAIN_CHECK = 2'd2;
  localparam logic [1:0] DRAIN_OPEN  = 2'd3;

  localparam logic [2:0] REFILL_IDLE   = 3'd0;
  localparam logic [2:0] REFILL_READ   = 3'd1;
  localparam logic [2:0] REFILL_CHECK  = 3'd2;
  localparam logic [2:0] REFILL_LOOKUP = 3'd3;
  localparam logic [2:0] REFILL_RUN    = 3'd4;

  localparam logic [1:0] EVICT_IDLE  = 2'd0;
  localparam logic [1:0] EVICT_START = 2'd1;
  localparam logic [1:0] EVICT_BASE  = 2'd2;
  localparam logic [1:0] EVICT_RUN   = 2'd3;

  function automatic logic [1:0] round_robin(input logic [3:0] requests, input logic [1:0] last);
    logic [1:0] candidate;
    round_robin = last;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (requests[candidate]) begin
        round_robin = candidate;
      end
    end
  endfunction

  // REQUEST HOLD-OFF
  // The spine sees a partition's valid two cycles late, so an answered request is masked for two cycles.
  logic [3:0] holdoff_first;
  logic [3:0] holdoff_second;
  logic [3:0] request_open;

  always_ff @(posedge clock) begin
    if (reset) begin
      holdoff_first <= 4'd0;
      holdoff_second <= 4'd0;
    end else begin
      holdoff_first <= respond;
      holdoff_second <= holdoff_first;
    end
  end

  assign request_open = request_valid & ~holdoff_first & ~holdoff_second;

  // DEPTH TABLE
  // Depths are read into registers one cycle before they are checked, to keep the 32-way read
  // out of the grant logic.
  logic [8:0] drain_depth_read;
  logic [8:0] refill_depth_read;
  logic [8:0] drain_depth;
  logic [8:0] refill_depth_before;
  logic       drain_grant;
  logic       refill_accept;
  logic [1:0] drain_partition;
  logic [2:0] drain_warp;
  logic [4:0] drain_size;
  logic [1:0] refill_partition;
  logic [2:0] refill_warp;
  logic [4:0] refill_size;

  spill_depth_table u_depth (
    .clock              (clock),
    .reset              (reset),
    .drain_index        ({drain_partition, drain_warp}),
    .drain_depth        (drain_depth_read),
    .refill_index       ({refill_partition, refill_warp}),
    .refill_depth       (refill_depth_read),
    .register_index     (depth_read_index),
    .register_depth     (depth_read_value),
    .drain_write        (drain_grant),
    .drain_write_depth  (drain_depth + 9'd1),
    .refill_write       (refill_accept),
    .refill_write_depth (refill_depth_before - 9'd1)
  );

  // SLOT TABLE
  logic       any_free_now;
  logic       any_free;
  logic [3:0] free_slot;
  logic       drain_close;
  logic [3:0] drain_slot;
  logic [7:0] refill_frame_depth;
  logic       refill_lookup;
  logic       lookup_hit;
  logic [3:0] lookup_slot;
  logic       refill_release;
  logic [3:0] refill_slot;
  logic       any_valid;
  logic [3:0] oldest_slot;
  logic       evict_start;
  logic       evict_end;
  logic [3:0] evict_slot;
  logic [1:0] evict_tag_partition;
  logic [2:0] evict_tag_warp;
  logic [7:0] evict_tag_depth;
  logic [4:0] evict_tag_size;

  spill_slot_table u_slots (
    .clock              (clock),
    .reset              (reset),
    .any_free_now       (any_free_now),
    .any_free           (any_free),
    .free_slot          (free_slot),
    .allocate           (drain_grant),
    .allocate_partition (drain_partition),
    .allocate_warp      (drain_warp),
    .allocate_depth     (drain_depth[7:0]),
    .allocate_size      (drain_size),
    .close              (drain_close),
    .close_slot         (drain_slot),
    .lookup_partition   (refill_partition),
    .lookup_warp        (refill_warp),
    .lookup_depth       (refill_frame_depth),
    .lookup_take        (refill_lookup),
    .lookup_hit         (lookup_hit),
    .lookup_slot        (lookup_slot),
    .refill_release     (refill_release),
    .refill_slot        (refill_slot),
    .any_valid          (any_valid),
    .oldest_slot        (oldest_slot),
    .evict_start        (evict_start),
    .evict_start_slot   (oldest_slot),
    .evict_end          (evict_end),
    .evict_slot         (evict_slot),
    .evict_partition    (evict_tag_partition),
    .evict_warp         (evict_tag_warp),
    .evict_depth        (evict_tag_depth),
    .evict_size         (evict_tag_size),
    .slot_valid         (slot_valid)
  );

  // DRAIN CONTROL
  logic [1:0] drain_state;
  logic [1:0] drain_last;
  logic [5:0] drain_beats;
  logic [3:0] drain_owner;            // one-hot partition of the open drain
  logic [1:0] drain_owner_index;      // the same, for the wide beat mux only
  logic [4:0] drain_beat_index;
  logic [3:0] drain_requests;
  logic       drain_refuse;
  logic       drain_beat;
  logic       evict_wanted;

  assign drain_requests = request_open & ~request_refill;
  assign drain_refuse = (drain_state == DRAIN_CHECK) & drain_depth[8];
  assign drain_grant = (drain_state == DRAIN_CHECK) & ~drain_depth[8] & any_free;
  assign evict_wanted = (drain_state == DRAIN_CHECK) & ~drain_depth[8] & ~any_free_now;
  assign drain_beat = |(drain_owner & drain_valid);
  assign drain_close = (drain_state == DRAIN_OPEN) & (drain_beats == {drain_size, 1'b0});

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_state <= DRAIN_IDLE;
      drain_last <= 2'd3;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (|drain_requests) begin
            drain_state <= DRAIN_READ;
          end
        end
        DRAIN_READ: begin
          drain_state <= DRAIN_CHECK;
        end
        DRAIN_CHECK: begin
          if (drain_refuse) begin
            drain_state <= DRAIN_IDLE;
            drain_last <= drain_partition;
          end else if (drain_grant) begin
            drain_state <= DRAIN_OPEN;
            drain_last <= drain_partition;
          end
        end
        default: begin
          if (drain_close) begin
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (drain_state == DRAIN_IDLE) begin
      drain_partition <= round_robin(drain_requests, drain_last);
    end
  end

  always_ff @(posedge clock) begin
    if (drain_state == DRAIN_READ) begin
      drain_depth <= drain_depth_read;
    end
  end

  always_ff @(posedge clock) begin
    if (drain_state == DRAIN_IDLE) begin
      drain_warp <= request_warp[round_robin(drain_requests, drain_last)];
      drain_size <= request_size[round_robin(drain_requests, drain_last)];
    end
  end

  always_ff @(posedge clock) begin
    if (drain_grant) begin
      drain_slot <= free_slot;
      drain_beats <= 6'd0;
    end else if (drain_beat) begin
      drain_beats <= drain_beats + 6'd1;
    end
  end

  // Owner registers of their own steer the beat path, so the partition number stays off it.
  always_ff @(posedge clock) begin
    if (reset) begin
      drain_owner <= 4'd0;
    end else if (drain_grant) begin
      drain_owner <= 4'd1 << drain_partition;
    end else if (drain_close) begin
      drain_owner <= 4'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (drain_grant) begin
      drain_owner_index <= drain_partition;
    end
  end

  always_comb begin
    drain_beat_index = 5'd0;
    for (int partition = 0; partition < 4; partition++) begin
      drain_beat_index = drain_beat_index | (drain_index[partition] & {5{drain_owner[partition]}});
    end
  end

  assign drain_capture = drain_owner;
  assign drain_select = drain_owner_index;

  // REFILL CONTROL
  logic [2:0]  refill_state;
  logic [1:0]  refill_last;
  logic [3:0]  refill_requests;
  logic        refill_refuse;
  logic        refill_hit;
  logic        refill_released;
  logic [5:0]  refill_reads;
  logic [5:0]  refill_taken;
  logic [5:0]  refill_beats;
  logic [21:0] refill_base;
  logic        refill_done;
  logic        refill_read_issue;
  logic        refill_memory_issue;
  logic        sender_taken;
  logic        sender_waiting;

  assign refill_requests = request_open & request_refill;
  assign refill_refuse = (refill_state == REFILL_CHECK) & (refill_depth_before == 9'd0);
  assign refill_accept = (refill_state == REFILL_CHECK) & (refill_depth_before != 9'd0);
  assign refill_lookup = refill_state == REFILL_LOOKUP;
  assign refill_beats = {refill_size, 1'b0};
  assign refill_release = (refill_state == REFILL_RUN)
                          & refill_hit
                          & ~refill_released
                          & (refill_reads == refill_beats);
  assign refill_done = (refill_state == REFILL_RUN)
                       & (refill_taken == refill_beats)
                       & (~refill_hit | refill_released | refill_release);

  always_ff @(posedge clock) begin
    if (reset) begin
      refill_state <= REFILL_IDLE;
      refill_last <= 2'd3;
    end else begin
      case (refill_state)
        REFILL_IDLE: begin
          if (|refill_requests) begin
            refill_state <= REFILL_READ;
          end
        end
        REFILL_READ: begin
          refill_state <= REFILL_CHECK;
        end
        REFILL_CHECK: begin
          refill_last <= refill_partition;
          if (refill_refuse) begin
            refill_state <= REFILL_IDLE;
          end else begin
            refill_state <= REFILL_LOOKUP;
          end
        end
        REFILL_LOOKUP: begin
          refill_state <= REFILL_RUN;
        end
        REFILL_RUN: begin
          if (refill_done) begin
            refill_state <= REFILL_IDLE;
          end
        end
        default: begin
          refill_state <= REFILL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (refill_state == REFILL_IDLE) begin
      refill_partition <= round_robin(refill_requests, refill_last);
    end
  end

  always_ff @(posedge clock) begin
    if (refill_state == REFILL_IDLE) begin
      refill_warp <= request_warp[round_robin(refill_requests, refill_last)];
      refill_size <= request_size[round_robin(refill_requests, refill_last)];
    end
  end

  always_ff @(posedge clock) begin
    if (refill_state == REFILL_READ) begin
      refill_depth_before <= refill_depth_read;
    end
  end

  always_ff @(posedge clock) begin
    if (refill_accept) begin
      refill_frame_depth <= 8'(refill_depth_before - 9'd1);
    end
  end

  always_ff @(posedge clock) begin
    if (refill_lookup) begin
      refill_hit <= lookup_hit;
      refill_slot <= lookup_slot;
      refill_base <= spill_base + 22'({refill_partition, refill_warp, refill_frame_depth});
    end
  end

  always_ff @(posedge clock) begin
    if (refill_lookup) begin
      refill_released <= 1'b0;
      refill_reads <= 6'd0;
      refill_taken <= 6'd0;
    end else begin
      if (refill_release) begin
        refill_released <= 1'b1;
      end
      if (refill_read_issue | refill_memory_issue) begin
        refill_reads <= refill_reads + 6'd1;
      end
      if (sender_taken) begin
        refill_taken <= refill_taken + 6'd1;
      end
    end
  end

  // EVICTION CONTROL
  logic [1:0]  evict_state;
  logic [4:0]  evict_size;
  logic [12:0] evict_frame;          // {partition, warp, depth}
  logic [21:0] evict_base;
  logic [5:0]  evict_beats;
  logic [5:0]  evict_reads;
  logic [5:0]  evict_loaded;
  logic [5:0]  evict_transfers;
  logic        evict_read_issue;
  logic        evict_memory_issue;
  logic [1:0]  evict_in_flight;
  logic [2:0]  evict_count;
  logic        evict_taken;
  logic        evict_dropped;        // a refill took the frame
  logic        evict_flush;
  logic        evict_finished;

  assign evict_start = (evict_state == EVICT_IDLE) & evict_wanted & any_valid;
  assign evict_beats = {evict_size, 1'b0};

  // A refill that hits the frame under eviction takes it from the cache. From the next cycle the eviction
  // loads no further write, so that nothing reaches the spill area once the frame has left it, and it ends
  // when its reads are discarded and the writes already loaded into the port have been taken.
  assign evict_taken = refill_lookup
                       & lookup_hit
                       & ((evict_state == EVICT_IDLE) ? (evict_start & (lookup_slot == oldest_slot))
                                                      : (lookup_slot == evict_slot));
  assign evict_flush = evict_dropped & (evict_count != 3'd0);
  assign evict_finished = evict_dropped
                          ? ((evict_in_flight == 2'd0) & (evict_count == 3'd0) & (evict_loaded == evict_transfers))
                          : (evict_transfers == evict_beats);
  assign evict_end = (evict_state == EVICT_RUN) & evict_finished;

  always_ff @(posedge clock) begin
    if (reset | evict_end) begin
      evict_dropped <= 1'b0;
    end else if (evict_taken) begin
      evict_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      evict_state <= EVICT_IDLE;
    end else begin
      case (evict_state)
        EVICT_IDLE: begin
          if (evict_start) begin
            evict_state <= EVICT_START;
          end
        end
        EVICT_START: begin
          evict_state <= EVICT_BASE;
        end
        EVICT_BASE: begin
          evict_state <= EVICT_RUN;
        end
        default: begin
          if (evict_end) begin
            evict_state <= EVICT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (evict_start) begin
      evict_slot <= oldest_slot;
    end
  end

  // The tag is registered before the address add, to keep the slot mux and the adder in separate cycles.
  always_ff @(posedge clock) begin
    if (evict_state == EVICT_START) begin
      evict_size <= evict_tag_size;
      evict_frame <= {evict_tag_partition, evict_tag_warp, evict_tag_depth};
    end
  end

  always_ff @(posedge clock) begin
    if (evict_state == EVICT_BASE) begin
      evict_base <= spill_base + 22'(evict_frame);
    end
  end

  always_ff @(posedge clock) begin
    if (evict_state == EVICT_START) begin
      evict_reads <= 6'd0;
      evict_loaded <= 6'd0;
      evict_transfers <= 6'd0;
    end else begin
      if (evict_read_issue) begin
        evict_reads <= evict_reads + 6'd1;
      end
      if (evict_memory_issue) begin
        evict_loaded <= evict_loaded + 6'd1;
      end
      if (write_transferred) begin
        evict_transfers <= evict_transfers + 6'd1;
      end
    end
  end

  // CACHE READ PIPELINE
  // Stage A: the command registers hold the read. Stage B: the SRAM output holds its data.
  logic [1:0]   stage_a_evict;
  logic [1:0]   stage_a_fill;
  logic [1:0]   stage_b_evict;
  logic [1:0]   stage_b_fill;
  logic [1:0]   refill_in_flight;
  logic [2:0]   refill_count;
  logic         evict_read_want;
  logic         refill_read_want;
  logic [1:0]   pair_drain;
  logic [1:0]   pair_evict;
  logic [1:0]   pair_refill;
  logic [1:0]   grant_evict;
  logic [1:0]   grant_refill;
  logic [1:0]   pair_turn;            // 1: the refill goes first on a tie

  // The eviction and the refill each read one slot, so each has at most one read per stage.
  assign evict_in_flight = 2'(|stage_a_evict) + 2'(|stage_b_evict);
  assign refill_in_flight = 2'(|stage_a_fill) + 2'(|stage_b_fill);

  assign evict_read_want = (evict_state == EVICT_RUN)
                           & ~evict_dropped
                           & (evict_reads != evict_beats)
                           & ((evict_count + 3'(evict_in_flight)) < 3'd4);
  assign refill_read_want = (refill_state == REFILL_RUN)
                            & refill_hit
                            & (refill_reads != refill_beats)
                            & ((refill_count + 3'(refill_in_flight)) < 3'd4);

  // Drain writes win their pair, and reads of the eviction and the refill take turns.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign pair_drain[pair] = drain_beat & (drain_slot[0] == 1'(pair));
    assign pair_evict[pair] = evict_read_want & (evict_slot[0] == 1'(pair));
    assign pair_refill[pair] = refill_read_want & (refill_slot[0] == 1'(pair));
    assign grant_evict[pair] = ~pair_drain[pair] & pair_evict[pair] & (~pair_refill[pair] | ~pair_turn[pair]);
    assign grant_refill[pair] = ~pair_drain[pair] & pair_refill[pair] & (~pair_evict[pair] | pair_turn[pair]);
    assign access_valid[pair] = pair_drain[pair] | grant_evict[pair] | grant_refill[pair];
    assign access_write[pair] = pair_drain[pair];

    always_comb begin
      if (pair_drain[pair]) begin
        access_address[pair] = {drain_slot[3:1], drain_beat_index};
      end else if (grant_evict[pair]) begin
        access_address[pair] = {evict_slot[3:1], evict_reads[4:0]};
      end else begin
        access_address[pair] = {refill_slot[3:1], refill_reads[4:0]};
      end
    end
  end

  assign evict_read_issue = |grant_evict;
  assign refill_read_issue = |grant_refill;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_a_evict <= 2'b00;
      stage_a_fill <= 2'b00;
      stage_b_evict <= 2'b00;
      stage_b_fill <= 2'b00;
      pair_turn <= 2'b00;
    end else begin
      stage_a_evict <= grant_evict;
      stage_a_fill <= grant_refill;
      stage_b_evict <= stage_a_evict;
      stage_b_fill <= stage_a_fill;
      pair_turn <= (pair_turn | grant_evict) & ~grant_refill;
    end
  end

  // BEAT QUEUES
  logic         evict_push;
  logic [255:0] evict_push_data;
  logic [255:0] evict_head;
  logic         refill_cache_push;
  logic         refill_push;
  logic [255:0] refill_push_data;

  // Each push source is selected straight from its stage flop, since a refill reads either the
  // cache or the L1 and never both.
  assign evict_push = |stage_b_evict;
  assign evict_push_data = stage_b_evict[1] ? cache_read_data[1] : cache_read_data[0];
  assign refill_cache_push = |stage_b_fill;
  assign refill_push = refill_cache_push | response_valid;
  assign refill_push_data = ({256{stage_b_fill[0]}} & cache_read_data[0])
                            | ({256{stage_b_fill[1]}} & cache_read_data[1])
                            | ({256{response_valid}} & response_data);

  beat_fifo u_evict_queue (
    .clock       (clock),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (evict_push),
    .push_data   (evict_push_data),
    .pop         (evict_memory_issue | evict_flush),
    .peek_next   (1'b0),
    .read_data   (evict_head),
    .count       (evict_count)
  );

  beat_fifo u_refill_queue (
    .clock       (clock),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (refill_push),
    .push_data   (refill_push_data),
    .pop         (sender_taken),
    .peek_next   (sender_waiting),
    .read_data   (fill_data_next),
    .count       (refill_count)
  );

  // L1 REQUESTS
  // Eviction writes and refill reads take turns, and both are issued in index order.
  logic evict_source;
  logic refill_source;
  logic evict_chosen;
  logic memory_turn;                  // 1: the refill goes first on a tie

  assign evict_source = (evict_state == EVICT_RUN) & ~evict_dropped & (evict_count != 3'd0);
  assign refill_source = (refill_state == REFILL_RUN) & ~refill_hit & (refill_reads != refill_beats);
  assign evict_chosen = evict_source & (~refill_source | ~memory_turn);
  assign evict_memory_issue = request_can_load & evict_chosen;
  assign refill_memory_issue = request_can_load & refill_source & ~evict_chosen;
  assign request_load = evict_memory_issue | refill_memory_issue;
  assign request_load_write = evict_chosen;
  assign request_load_data = evict_head;

  always_comb begin
    if (evict_chosen) begin
      request_load_address = {evict_base, evict_loaded[4:0], 5'd0};
    end else begin
      request_load_address = {refill_base, refill_reads[4:0], 5'd0};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      memory_turn <= 1'b0;
    end else if (evict_memory_issue) begin
      memory_turn <= 1'b1;
    end else if (refill_memory_issue) begin
      memory_turn <= 1'b0;
    end
  end

  // L1 RESPONSES
  // Ready for the next cycle leaves room for a response taken now and one taken then.
  assign response_ready_next = (refill_count + 3'(response_valid) + 3'(response_ready)) <= 3'd3;
  assign response_capture = (refill_state == REFILL_RUN) & ~refill_hit;

  // FILL SENDER
  // The spine learns a beat was taken one cycle late, so each beat is offered for one cycle and
  // then withdrawn for one, and offered again if it was not taken. A new beat loaded in the
  // withdrawn cycle is the one behind the head, so the data select does not wait for ready.
  logic       sender_offered;
  logic       sender_retry;
  logic       sender_new;
  logic       sender_more;
  logic [5:0] sender_taken_after;
  logic       sender_has_beat;

  assign sender_taken = sender_waiting & fill_ready[refill_partition];
  assign sender_retry = sender_waiting & ~fill_ready[refill_partition];
  assign sender_taken_after = refill_taken + 6'(sender_taken);
  assign sender_more = sender_taken_after != refill_beats;
  assign sender_has_beat = sender_taken ? (refill_count >= 3'd2) : (refill_count != 3'd0);
  // The last beat of a refill that took a frame under eviction waits until the eviction has ended, so
  // the return completes only after its last write to the spill area.
  assign sender_new = (refill_state == REFILL_RUN)
                      & ~sender_offered
                      & ~sender_retry
                      & sender_more
                      & sender_has_beat
                      & ~(evict_dropped & (sender_taken_after == refill_beats - 6'd1));
  assign fill_index_next = refill_taken[4:0] + 5'(sender_waiting);

  always_ff @(posedge clock) begin
    if (reset) begin
      sender_offered <= 1'b0;
      sender_waiting <= 1'b0;
    end else begin
      sender_offered <= sender_retry | sender_new;
      sender_waiting <= sender_offered;
    end
  end

  for (genvar partition = 0; partition < 4; partition++) begin : g_fill_partition
    assign fill_valid_next[partition] = (sender_retry | sender_new) & (refill_partition == 2'(partition));
    assign fill_load[partition] = sender_new & (refill_partition == 2'(partition));
  end

  // ANSWERS
  for (genvar partition = 0; partition < 4; partition++) begin : g_answer
    assign respond[partition] = ((drain_refuse | drain_grant) & (drain_partition == 2'(partition)))
                                | ((refill_refuse | refill_accept) & (refill_partition == 2'(partition)));
    assign respond_error[partition] = (drain_refuse & (drain_partition == 2'(partition)))
                                      | (refill_refuse & (refill_partition == 2'(partition)));
  end

  assign overflow_set = drain_refuse;
  assign underflow_set = refill_refuse;

endmodule
