// Window state of the eight warps and the machine that serves calls and returns one at a time.
module window_state #(
  parameter  int BANKS    = 4,
  localparam int ROWS     = 8 * BANKS,
  localparam int ROW_BITS = $clog2(ROWS)
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      test_enable,

  // CALL PORT
  input  logic                      call_valid,
  output logic                      call_ready,
  output logic                      call_error,
  input  logic [2:0]                call_warp,
  input  logic                      call_return,
  input  logic [4:0]                call_size,

  input  logic [7:0]                warp_busy,

  // WINDOW STATE
  output logic [7:0][ROW_BITS-1:0]  base,
  output logic [7:0][ROWS-1:0]      start_map,

  // SPILL REQUEST
  output logic                      request_start,
  output logic                      request_refill,
  output logic [2:0]                request_warp,
  output logic [4:0]                request_size,
  input  logic                      request_taken,
  input  logic                      request_refused,

  // SEQUENCER
  output logic                      drain_open,
  output logic [ROW_BITS-1:0]       drain_top,
  output logic                      refill_open,
  output logic [ROW_BITS-1:0]       refill_top,
  input  logic                      drain_done,
  input  logic                      refill_done,

  // STATUS
  output logic                      in_service,
  output logic                      drain_active,
  output logic                      refill_active,
  output logic                      error_event
);

  localparam int MAX_FRAME = 16;

  typedef enum logic [3:0] {
    IDLE,
    EVALUATE,
    DECIDE,
    DRAIN_REQUEST,
    DRAIN_OPEN,
    DRAIN_CLOSE,
    REFILL_REQUEST,
    REFILL_OPEN,
    FINISH,
    COMPLETE
  } call_state_t;

  call_state_t          state;
  logic                 call_valid_q;
  logic                 call_done;
  logic                 call_refused;
  logic [2:0]           warp;
  logic                 is_return;
  logic [4:0]           size;
  logic                 size_invalid;
  logic                 start;

  logic [ROW_BITS-1:0]  warp_base;
  logic [ROWS-1:0]      warp_map;
  logic [ROWS-1:0]      rotated_map;
  logic [ROWS-1:0]      relative_map;
  logic [ROWS-1:0]      second_map;
  logic [ROW_BITS-1:0]  lowest_next;
  logic [ROW_BITS-1:0]  second_next;
  logic [ROW_BITS-1:0]  highest_next;

  logic                 map_empty;
  logic                 map_single;
  logic [ROW_BITS-1:0]  oldest_offset;   // relative to base: the free rows and the oldest frame's start
  logic [ROW_BITS-1:0]  second_offset;   // relative to base: the start of the frame above the oldest
  logic [ROW_BITS-1:0]  current_offset;  // relative to base: the current frame's start
  logic [ROW_BITS-1:0]  current_start;
  logic [ROW_BITS-1:0]  oldest_start;
  logic [ROW_BITS:0]    oldest_size;
  logic                 fits;

  logic                 finish_error;
  logic                 finish_refill;
  logic                 window_write;
  logic [ROW_BITS-1:0]  write_base;
  logic [ROWS-1:0]      write_map;
  logic [7:0]           warp_write;
  logic [7:0]           warp_clock;

  // CALL CAPTURE
  // The capture is cleared after call_done, because the pins still hold the completed call in that cycle.
  always_ff @(posedge clock) begin
    if (reset) begin
      call_valid_q <= 1'b0;
      warp <= 3'd0;
      is_return <= 1'b0;
      size <= 5'd0;
    end else begin
      call_valid_q <= call_valid & ~call_done;
      warp <= call_warp;
      is_return <= call_return;
      size <= call_size;
    end
  end

  assign size_invalid = (size == 5'd0) | (size > 5'(MAX_FRAME));
  assign start = (state == IDLE) & call_valid_q & ~warp_busy[warp];

  // SELECTED WARP
  assign warp_base = base[warp];
  assign warp_map = start_map[warp];

  // The map is turned so that bit i stands for row base + i.
  assign rotated_map = ROWS'({warp_map, warp_map} >> warp_base);

  // SEARCHES IN THE TURNED MAP
  assign second_map = relative_map & (relative_map - 1'b1);

  always_comb begin
    lowest_next = '0;
    second_next = '0;
    highest_next = '0;
    for (int i = ROWS - 1; i >= 0; i--) begin
      if (relative_map[i]) begin
        lowest_next = ROW_BITS'(i);
      end
      if (second_map[i]) begin
        second_next = ROW_BITS'(i);
      end
    end
    for (int i = 0; i < ROWS; i++) begin
      if (relative_map[i]) begin
        highest_next = ROW_BITS'(i);
      end
    end
  end

  assign current_start = warp_base + current_offset;
  assign oldest_start = warp_base + oldest_offset;
  assign oldest_size = {1'b0, second_offset} - {1'b0, oldest_offset};
  assign fits = map_empty | ({1'b0, oldest_offset} >= (ROW_BITS + 1)'(size));

  // CALL MACHINE
  // A call that completes in the first cycle of a reset is not reported, since the reset undoes it.
  assign call_ready = call_done & ~reset;
  assign call_error = call_refused & ~reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      call_done <= 1'b0;
      call_refused <= 1'b0;
      finish_error <= 1'b0;
      finish_refill <= 1'b0;
    end else begin
      call_done <= 1'b0;
      call_refused <= 1'b0;
      case (state)
        IDLE: begin
          finish_error <= 1'b0;
          finish_refill <= 1'b0;
          if (start) begin
            state <= EVALUATE;
          end
        end
        EVALUATE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (!is_return) begin
            if (size_invalid) begin
              finish_error <= 1'b1;
              state <= FINISH;
            end else if (fits) begin
              state <= FINISH;
            end else begin
              state <= DRAIN_REQUEST;
            end
          end else begin
            if (map_empty) begin
              finish_error <= 1'b1;
              state <= FINISH;
            end else if (!map_single || size == 5'd0) begin
              state <= FINISH;
            end else if (size > 5'(MAX_FRAME)) begin
              finish_error <= 1'b1;
              state <= FINISH;
            end else begin
              finish_refill <= 1'b1;
              state <= REFILL_REQUEST;
            end
          end
        end
        DRAIN_REQUEST: begin
          if (request_taken) begin
            if (request_refused) begin
              finish_error <= 1'b1;
              state <= FINISH;
            end else begin
              state <= DRAIN_OPEN;
            end
          end
        end
        DRAIN_OPEN: begin
          if (drain_done) begin
            state <= DRAIN_CLOSE;
          end
        end
        DRAIN_CLOSE: begin
          state <= EVALUATE;
        end
        REFILL_REQUEST: begin
          if (request_taken) begin
            if (request_refused) begin
              finish_error <= 1'b1;
              state <= FINISH;
            end else begin
              state <= REFILL_OPEN;
            end
          end
        end
        REFILL_OPEN: begin
          if (refill_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          call_done <= 1'b1;
          call_refused <= finish_error;
          state <= COMPLETE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MAP SEARCH REGISTERS
  always_ff @(posedge clock) begin
    if (start) begin
      relative_map <= rotated_map;
    end else if (state == DRAIN_CLOSE) begin
      relative_map <= relative_map & ~(ROWS'(1) << oldest_offset);
    end
  end

  always_ff @(posedge clock) begin
    if (state == EVALUATE) begin
      map_empty <= (relative_map == '0);
      map_single <= (second_map == '0);
      oldest_offset <= lowest_next;
      second_offset <= second_next;
      current_offset <= highest_next;
    end
  end

  // SPILL REQUESTS
  assign request_start = (state == DECIDE) & (is_return ? (~map_empty & map_single & (size != 5'd0) & (size <= 5'(MAX_FRAME)))
                                                        : (~size_invalid & ~fits));
  assign request_refill = is_return;
  assign request_warp = warp;
  assign request_size = is_return ? size : oldest_size[4:0];

  assign drain_open = (state == DRAIN_REQUEST) & request_taken & ~request_refused;
  assign refill_open = (state == REFILL_REQUEST) & request_taken & ~request_refused;

  always_ff @(posedge clock) begin
    if (state == DECIDE) begin
      drain_top <= warp_base + second_offset;
      refill_top <= current_start;
    end
  end

  // WINDOW UPDATE
  // A drained frame loses its start bit when its last beat has left, and a call or return changes the window as it completes.
  assign window_write = (state == DRAIN_CLOSE) | ((state == FINISH) & ~finish_error);

  always_comb begin
    write_base = warp_base;
    write_map = warp_map;
    if (state == DRAIN_CLOSE) begin
      write_map = warp_map & ~(ROWS'(1) << oldest_start);
    end else if (!is_return) begin
      write_base = warp_base + ROW_BITS'(size);
      write_map = warp_map | (ROWS'(1) << warp_base);
    end else begin
      write_base = current_start;
      write_map = warp_map & ~(ROWS'(1) << current_start);
      if (finish_refill) begin
        write_map = write_map | (ROWS'(1) << ROW_BITS'(current_start - ROW_BITS'(size)));
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_warp
    assign warp_write[w] = window_write & (warp == 3'(w));

    clock_gate u_window_gate (
      .clock       (clock),
      .enable      (warp_write[w]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (warp_clock[w])
    );

    logic [ROW_BITS-1:0] base_w;
    logic [ROWS-1:0]     map_w;

    always_ff @(posedge warp_clock[w]) begin
      if (reset) begin
        base_w <= '0;
        map_w <= '0;
      end else begin
        base_w <= write_base;
        map_w <= write_map;
      end
    end

    assign base[w] = base_w;
    assign start_map[w] = map_w;
  end

  // STATUS
  assign in_service = (state != IDLE);
  assign drain_active = (state == DRAIN_OPEN);
  assign refill_active = (state == REFILL_OPEN);
  assign error_event = (state == FINISH) & finish_error;

endmodule
