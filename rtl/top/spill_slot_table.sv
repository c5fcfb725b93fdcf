// Tags, valid bits, busy counts and allocation order of the 16 spill cache slots.
module spill_slot_table (
  input  logic        clock,
  input  logic        reset,

  // DRAIN ALLOCATION AND CLOSE
  output logic        any_free_now,
  output logic        any_free,           // registered, for allocation
  output logic [3:0]  free_slot,          // registered lowest slot that is neither valid, filling nor busy
  input  logic        allocate,
  input  logic [1:0]  allocate_partition,
  input  logic [2:0]  allocate_warp,
  input  logic [7:0]  allocate_depth,
  input  logic [4:0]  allocate_size,
  input  logic        close,
  input  logic [3:0]  close_slot,

  // REFILL LOOKUP
  input  logic [1:0]  lookup_partition,
  input  logic [2:0]  lookup_warp,
  input  logic [7:0]  lookup_depth,
  input  logic        lookup_take,        // a hit leaves the lookup and becomes busy
  output logic        lookup_hit,
  output logic [3:0]  lookup_slot,
  input  logic        refill_release,
  input  logic [3:0]  refill_slot,

  // EVICTION
  output logic        any_valid,
  output logic [3:0]  oldest_slot,
  input  logic        evict_start,
  input  logic [3:0]  evict_start_slot,
  input  logic        evict_end,
  input  logic [3:0]  evict_slot,
  output logic [1:0]  evict_partition,
  output logic [2:0]  evict_warp,
  output logic [7:0]  evict_depth,
  output logic [4:0]  evict_size,

  output logic [15:0] slot_valid
);

  logic [15:0]       valid;
  logic [15:0]       filling;
  logic [1:0]        busy [16];
  logic [1:0]        tag_partition [16];
  logic [2:0]        tag_warp [16];
  logic [7:0]        tag_depth [16];
  logic [4:0]        tag_size [16];
  logic [15:0]       older [16];          // older[i][j], i < j: slot i was allocated before slot j

  logic [15:0] free;
  logic [15:0] match;
  logic [15:0] oldest;
  logic [15:0] lookup_taken;

  // SLOT STATE
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (reset) begin
        valid[slot] <= 1'b0;
        filling[slot] <= 1'b0;
        busy[slot] <= 2'd0;
      end else begin
        if (allocate && free_slot == 4'(slot)) begin
          filling[slot] <= 1'b1;
        end else if (close && close_slot == 4'(slot)) begin
          filling[slot] <= 1'b0;
        end

        if (lookup_taken[slot] || (evict_end && evict_slot == 4'(slot))) begin
          valid[slot] <= 1'b0;
        end else if (close && close_slot == 4'(slot)) begin
          valid[slot] <= 1'b1;
        end

        busy[slot] <= busy[slot]
                      + 2'(lookup_taken[slot])
                      + 2'(evict_start && evict_start_slot == 4'(slot))
                      - 2'(evict_end && evict_slot == 4'(slot))
                      - 2'(refill_release && refill_slot == 4'(slot));
      end
    end
  end

  // TAGS AND ORDER
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (allocate && free_slot == 4'(slot)) begin
        tag_partition[slot] <= allocate_partition;
        tag_warp[slot] <= allocate_warp;
        tag_depth[slot] <= allocate_depth;
        tag_size[slot] <= allocate_size;
      end
    end
  end

  for (genvar first = 0; first < 16; first++) begin : g_order_row
    for (genvar second = first + 1; second < 16; second++) begin : g_order_column
      always_ff @(posedge clock) begin
        if (allocate && free_slot == 4'(second)) begin
          older[first][second] <= 1'b1;
        end else if (allocate && free_slot == 4'(first)) begin
          older[first][second] <= 1'b0;
        end
      end
    end
  end

  // FREE SLOT
  // The allocation view is one cycle old. Only an allocation makes a free slot unfree, and the
  // drain never allocates in two cycles in a row, so a slot is never handed out twice.
  logic [3:0] lowest_free;

  always_comb begin
    any_free_now = 1'b0;
    lowest_free = 4'd0;
    for (int slot = 15; slot >= 0; slot--) begin
      free[slot] = ~valid[slot] & ~filling[slot] & (busy[slot] == 2'd0);
      if (free[slot]) begin
        any_free_now = 1'b1;
        lowest_free = 4'(slot);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      any_free <= 1'b0;
    end else begin
      any_free <= any_free_now & ~allocate;
    end
  end

  always_ff @(posedge clock) begin
    free_slot <= lowest_free;
  end

  // LOOKUP
  // Valid tags are unique, so the hit vector is one-hot and its encoding is an OR.
  always_comb begin
    lookup_slot = 4'd0;
    for (int slot = 0; slot < 16; slot++) begin
      match[slot] = valid[slot]
                    & (tag_partition[slot] == lookup_partition)
                    & (tag_warp[slot] == lookup_warp)
                    & (tag_depth[slot] == lookup_depth);
      if (match[slot]) begin
        lookup_slot = lookup_slot | 4'(slot);
      end
    end
  end

  assign lookup_hit = |match;
  assign lookup_taken = match & {16{lookup_take}};

  // OLDEST FRAME
  for (genvar slot = 0; slot < 16; slot++) begin : g_oldest
    logic [15:0] beaten;              // another valid slot is older

    for (genvar other = 0; other < 16; other++) begin : g_other
      if (other < slot) begin : g_lower
        assign beaten[other] = valid[other] & older[other][slot];
      end else if (other > slot) begin : g_higher
        assign beaten[other] = valid[other] & ~older[slot][other];
      end else begin : g_self
        assign beaten[other] = 1'b0;
      end
    end

    assign oldest[slot] = valid[slot] & ~|beaten;
  end

  always_comb begin
    oldest_slot = 4'd0;
    for (int slot = 0; slot < 16; slot++) begin
      if (oldest[slot]) begin
        oldest_slot = oldest_slot | 4'(slot);
      end
    end
  end

  assign any_valid = |valid;

  // EVICTED TAG
  assign evict_partition = tag_partition[evict_slot];
  assign evict_warp = tag_warp[evict_slot];
  assign evict_depth = tag_depth[evict_slot];
  assign evict_size = tag_size[evict_slot];

  assign slot_valid = valid;

endmodule
