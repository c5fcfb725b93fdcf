`timescale 1ns/1ps

package cedaredge_rf_bench_pkg;

  // SIZES
  localparam int PARTITIONS   = 4;
  localparam int WARPS        = 8;
  localparam int BANKS        = 4;
  localparam int ROWS         = 8 * BANKS;
  localparam int MAX_FRAME    = 16;
  localparam int CACHE_SLOTS  = 16;
  localparam int DEPTH_LIMIT  = 256;
  localparam int RING_NODES   = 5;
  localparam int NODE_BUSY    = 7;      // ring cycles a node may stay busy after a packet it acted on

  typedef logic [511:0] register_t;
  typedef logic [255:0] beat_t;

  // RING NODES AND REGISTERS
  localparam int TOP_HOP = 2;

  localparam logic [7:0] SPILL_BASE_ADDRESS    = 8'h00;
  localparam logic [7:0] SPILL_STATUS_ADDRESS  = 8'h01;
  localparam logic [7:0] SLOT_VALID_ADDRESS    = 8'h02;
  localparam logic [7:0] DEPTH_ADDRESS         = 8'h20;
  localparam logic [7:0] STATUS_ADDRESS        = 8'h00;
  localparam logic [7:0] CALL_ERRORS_ADDRESS   = 8'h01;
  localparam logic [7:0] FORCED_GRANTS_ADDRESS = 8'h02;
  localparam logic [7:0] BASE_ADDRESS          = 8'h10;
  localparam logic [7:0] START_MAP_ADDRESS     = 8'h18;

  function automatic int partition_hop(int partition);
    return (partition < 2) ? partition : partition + 1;
  endfunction

  // STIMULUS RECORDS
  typedef struct packed {
    logic [2:0] warp;
    logic [5:0] tag;
    logic       read0_enable;
    logic [3:0] read0_register;
    logic       read1_enable;
    logic [3:0] read1_register;
  } dispatch_item_t;

  typedef struct packed {
    logic [2:0] warp;
    logic [3:0] register_index;
    register_t  data;
  } writeback_item_t;

  typedef struct packed {
    logic [2:0] warp;
    logic       is_return;
    logic [4:0] size;
    logic       deliberate;   // an error case that breaks a dispatcher rule on purpose
  } call_item_t;

  // Latency classes of an operand, decided when its request is transferred
  typedef enum logic [1:0] {
    LATENCY_EXACT = 2'd0,     // conflict-free from an idle pipeline, no spill
    LATENCY_BOUNDED = 2'd1,   // conflict-free, spills allowed
    LATENCY_LOOSE = 2'd2      // behind a conflict
  } latency_class_t;

  typedef struct packed {
    logic [5:0]     tag;
    register_t      data;
    logic           known;
    logic [2:0]     warp;
    logic [3:0]     register_index;
    longint         cycle;
    latency_class_t latency_class;
  } expected_operand_t;

  localparam int EXACT_LATENCY   = 4;
  localparam int BOUNDED_LATENCY = 6;
  localparam int LOOSE_LATENCY   = 96;

  // WINDOW ARITHMETIC
  function automatic int wrap(int row);
    return ((row % ROWS) + ROWS) % ROWS;
  endfunction

  // First set bit at or below from, going down with wrap-around; -1 for an empty map
  function automatic int first_set_down(logic [ROWS-1:0] map, int from);
    for (int step = 0; step < ROWS; step++) begin
      if (map[wrap(from - step)]) return wrap(from - step);
    end
    return -1;
  endfunction

  function automatic int first_set_up(logic [ROWS-1:0] map, int from);
    for (int step = 0; step < ROWS; step++) begin
      if (map[wrap(from + step)]) return wrap(from + step);
    end
    return -1;
  endfunction

  function automatic int frame_start(int base, logic [ROWS-1:0] map);
    return first_set_down(map, base - 1);
  endfunction

  function automatic int frame_size(int base, logic [ROWS-1:0] map);
    if (map == '0) return 0;
    return wrap(base - frame_start(base, map));
  endfunction

  function automatic int oldest_start(int base, logic [ROWS-1:0] map);
    return first_set_up(map, base);
  endfunction

  function automatic int free_rows(int base, logic [ROWS-1:0] map);
    if (map == '0) return ROWS;
    return wrap(oldest_start(base, map) - base);
  endfunction

  // With a single resident frame there is no next start bit, so the frame ends at base.
  function automatic int oldest_size(int base, logic [ROWS-1:0] map);
    int start;
    int next;
    start = oldest_start(base, map);
    next = first_set_up(map, start + 1);
    if (next == start) return wrap(base - start);
    return wrap(next - start);
  endfunction

  function automatic int register_row(int base, int register_index);
    return wrap(base - 1 - register_index);
  endfunction

  function automatic int bank_of_row(int row);
    return row % BANKS;
  endfunction

  function automatic int count_ones(logic [31:0] value);
    int total = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) total += int'(value[bit_index]);
    return total;
  endfunction

  // SPILL AREA
  function automatic int frame_index(int partition, int warp, int depth);
    return (partition * WARPS + warp) * DEPTH_LIMIT + depth;
  endfunction

  function automatic logic [31:0] spill_address(logic [31:0] spill_base, int partition, int warp,
                                                int depth, int beat);
    return spill_base + 32'((frame_index(partition, warp, depth) * 1024) + 32 * beat);
  endfunction

  function automatic beat_t beat_of(register_t value, int beat);
    return beat[0] ? value[511:256] : value[255:0];
  endfunction

  // TRACE TEXT
  function automatic string hex512(register_t value);
    return $sformatf("%h", value);
  endfunction

  function automatic string hex256(beat_t value);
    return $sformatf("%h", value);
  endfunction

endpackage
