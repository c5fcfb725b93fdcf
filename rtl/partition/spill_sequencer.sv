// Drain and refill sequencer, which offers each bank its next spill beat and holds the refill buffer.
module spill_sequencer #(
  parameter  int BANKS     = 4,
  localparam int ROWS      = 8 * BANKS,
  localparam int ROW_BITS  = $clog2(ROWS),
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    test_enable,

  // WINDOW MACHINE
  input  logic                    drain_open,
  input  logic [ROW_BITS-1:0]     drain_top,    // one row above the drained frame
  input  logic                    refill_open,
  input  logic [ROW_BITS-1:0]     refill_top,   // one row above the refilled frame
  input  logic [2:0]              request_warp,
  input  logic [4:0]              request_size,
  output logic                    drain_done,
  output logic                    refill_done,

  // PIPELINE STATE
  input  logic                    drain_in_flight,
  input  logic                    fill_write_in_flight,

  // REFILL PORT
  input  logic                    spill_fill_valid,
  output logic                    spill_fill_ready,
  input  logic [4:0]              spill_fill_index,
  input  logic [255:0]            spill_fill_data,

  // BEATS OFFERED TO THE ARBITER
  output logic [BANKS-1:0]        beat_candidate,
  output logic [BANKS-1:0][5:0]   beat_address,
  output logic [BANKS-1:0]        beat_half,
  output logic [BANKS-1:0][4:0]   beat_index,
  output logic                    beat_write,
  input  logic [BANKS-1:0]        beat_grant,
  output logic [255:0]            beat_write_data
);

  localparam int DEPTH = 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // DRAIN STATE
  logic                             drain_active;
  logic [31:0]                      pending;
  logic [ROW_BITS-1:0]              top;
  logic [31:0]                      size_mask;
  logic [31:0]                      pending_clear;
  logic [31:0]                      bank_pending [BANKS];
  logic [BANKS-1:0]                 drain_candidate;
  logic [4:0]                       drain_index [BANKS];
  logic [ROW_BITS-1:0]              drain_row [BANKS];
  logic [5:0]                       drain_address [BANKS];
  logic [BANK_BITS-1:0]             top_bank;

  // REFILL STATE
  logic                             refill_active;
  logic [ROW_BITS-1:0]              fill_top;
  logic [5:0]                       expected;
  logic [5:0]                       granted;
  logic [5:0]                       accepted;
  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0]                 write_slot;
  logic [DEPTH-1:0]                 entry_fill;
  logic [DEPTH-1:0]                 entry_pop;
  logic [DEPTH-1:0]                 entry_clock;
  logic [DEPTH-1:0][4:0]            entry_index;
  logic [DEPTH-1:0][255:0]          entry_data;
  logic [ROW_BITS-1:0]              entry_row [DEPTH];
  logic [BANK_BITS-1:0]             entry_bank [DEPTH];
  logic [5:0]                       entry_address [DEPTH];
  logic [BANKS-1:0]                 refill_candidate;
  logic [DEPTH-1:0]                 refill_entry [BANKS];
  logic [5:0]                       refill_address [BANKS];
  logic [BANKS-1:0]                 refill_half;
  logic [COUNT_BITS-1:0]            entry_count;
  logic                             fill_taken;
  logic                             ready_if_taken;
  logic                             ready_if_idle;
  logic                             fill_ready_next;
  logic                             fill_ready;

  // DRAIN BEATS
  // Beat i carries half i[0] of frame register i[4:1], which sits in row top - 1 - i[4:1].
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      size_mask[i] = (5'(i >> 1) < request_size);
    end
  end

  assign top_bank = top[BANK_BITS-1:0] - 1'b1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 32; i++) begin
        bank_pending[b][i] = pending[i] & (BANK_BITS'(top_bank - BANK_BITS'(i >> 1)) == BANK_BITS'(b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_candidate[b] = |bank_pending[b];
      drain_index[b] = 5'd0;
      for (int i = 31; i >= 0; i--) begin
        if (bank_pending[b][i]) begin
          drain_index[b] = 5'(i);
        end
      end
      drain_row[b] = top - 1'b1 - ROW_BITS'(drain_index[b] >> 1);
      drain_address[b] = {request_warp, 3'(drain_row[b] >> BANK_BITS)};
    end
  end

  always_comb begin
    pending_clear = 32'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (beat_grant[b] && drain_candidate[b]) begin
        pending_clear[drain_index[b]] = 1'b1;
      end
    end
  end

  assign drain_done = drain_active & (pending == 32'd0) & ~drain_in_flight;

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_active <= 1'b0;
      pending <= 32'd0;
      top <= '0;
    end else if (drain_open) begin
      drain_active <= 1'b1;
      pending <= size_mask;
      top <= drain_top;
    end else begin
      if (drain_done) begin
        drain_active <= 1'b0;
      end
      pending <= pending & ~pending_clear;
    end
  end

  // REFILL BUFFER
  // Beats are captured straight into the lowest free entry, whose data registers load whenever ready is high.
  always_comb begin
    write_slot = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        write_slot = '0;
        write_slot[e] = 1'b1;
      end
    end
  end

  assign entry_fill = {DEPTH{fill_taken}} & write_slot;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [4:0]   index_e;
    logic [255:0] data_e;

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (fill_ready & write_slot[e]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      index_e <= spill_fill_index;
      data_e <= spill_fill_data;
    end

    assign entry_index[e] = index_e;
    assign entry_data[e] = data_e;
  end

  // Register index >> 1 of the refilled frame sits in row fill_top - 1 - (index >> 1).
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_row[e] = fill_top - 1'b1 - ROW_BITS'(entry_index[e] >> 1);
      entry_bank[e] = BANK_BITS'(entry_row[e]);
      entry_address[e] = {request_warp, 3'(entry_row[e] >> BANK_BITS)};
    end
  end

  // REFILL BEATS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refill_entry[b] = '0;
      for (int e = DEPTH - 1; e >= 0; e--) begin
        if (entry_valid[e] && entry_bank[e] == BANK_BITS'(b)) begin
          refill_entry[b] = '0;
          refill_entry[b][e] = 1'b1;
        end
      end
      refill_candidate[b] = |refill_entry[b];
      refill_address[b] = 6'd0;
      refill_half[b] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (refill_entry[b][e]) begin
          refill_address[b] = entry_address[e];
          refill_half[b] = (entry_index[e] & 5'd1) != 5'd0;
        end
      end
    end
  end

  always_comb begin
    entry_pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (beat_grant[b]) begin
        entry_pop = entry_pop | refill_entry[b];
      end
    end
  end

  always_comb begin
    beat_write_data = 256'd0;
    for (int e = 0; e < DEPTH; e++) begin
      beat_write_data = beat_write_data | ({256{entry_pop[e]}} & entry_data[e]);
    end
  end

  // REFILL FLOW CONTROL
  // Ready is a flop, so it stays high only where a beat taken at the next edge still finds a free entry and is still
  // expected. Both outcomes of the current edge are prepared from flops, and the beat taken now only selects one.
  always_comb begin
    entry_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      entry_count = entry_count + COUNT_BITS'(entry_valid[e]);
    end
  end

  assign accepted = granted + 6'(entry_count);
  assign refill_done = refill_active & (granted == expected) & ~fill_write_in_flight;
  assign spill_fill_ready = fill_ready & ~reset;  // no beat is taken in the first cycle of a reset
  assign fill_taken = spill_fill_valid & spill_fill_ready;
  assign ready_if_taken = ((entry_count + 1'b1) < COUNT_BITS'(DEPTH)) & ((accepted + 1'b1) < expected);
  assign ready_if_idle = (entry_count < COUNT_BITS'(DEPTH)) & (accepted < expected);
  assign fill_ready_next = refill_active & ~refill_done & (fill_taken ? ready_if_taken : ready_if_idle);

  always_ff @(posedge clock) begin
    if (reset) begin
      refill_active <= 1'b0;
      fill_ready <= 1'b0;
      entry_valid <= '0;
      granted <= 6'd0;
      expected <= 6'd0;
      fill_top <= '0;
    end else begin
      fill_ready <= fill_ready_next;
      entry_valid <= (entry_valid & ~entry_pop) | entry_fill;
      if (refill_open) begin
        refill_active <= 1'b1;
        granted <= 6'd0;
        expected <= {request_size, 1'b0};
        fill_top <= refill_top;
      end else begin
        if (refill_done) begin
          refill_active <= 1'b0;
        end
        granted <= granted + 6'(|entry_pop);
      end
    end
  end

  // OFFER
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      beat_candidate[b] = drain_candidate[b] | refill_candidate[b];
      beat_address[b] = drain_candidate[b] ? drain_address[b] : refill_address[b];
      beat_half[b] = drain_candidate[b] ? (drain_index[b] & 5'd1) != 5'd0 : refill_half[b];
      beat_index[b] = drain_index[b];
    end
  end

  assign beat_write = refill_active;

endmodule
