// Crossbar record FIFO

module xbar_in
  import sae_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [RANGE_W-1:0]   in_range,
  input  logic [ENTRY_W-1:0]   in_entry,
  input  logic [SCRATCH_ENTRIES-1:0] in_entry_hot,
  input  logic [VALUE_W-1:0]   in_value,
  input  logic [RANGE_W-1:0]   current_range,
  input  logic [RANGE_W-1:0]   current_range_next,
  input  logic [2:0]           hold_valid,
  input  logic [3*ENTRY_W-1:0] hold_entry,
  input  logic [SCRATCH_ENTRIES-1:0] drain_hold,
  input  logic [SCRATCH_ENTRIES-1:0] drain_hold_next,
  input  logic                 drain_start,
  input  logic                 drain_clear,
  input  logic [ENTRY_W-1:0]   drain_entry,
  output logic                 pick_valid,
  output logic [ENTRY_W-1:0]   pick_entry,
  output logic [VALUE_W-1:0]   pick_value
);

  localparam int DEPTH = XBAR_FIFO_DEPTH;

  // Hold the slots and their ages; older_q[i][j] is set when slot i is older than slot j
  logic [DEPTH-1:0]              valid_q;
  logic [DEPTH-1:0][RANGE_W-1:0] range_q;
  logic [DEPTH-1:0][ENTRY_W-1:0] entry_q;
  logic [DEPTH-1:0][VALUE_W-1:0] value_q;
  logic [DEPTH-1:0][DEPTH-1:0]   older_q;

  // Check the slots a cycle ahead, so the pick starts from flops.
  // range_ok_q[i] compares slot i's range with the current range,
  // busy_q[i] its entry with the last two adder stages, and held_q[i] is
  // the drain_hold bit of its entry, set by a drain's start and cleared
  // when the drain reads the entry. The arriving record's drain bit comes
  // from its one-hot entry, so the pick reads no entry-indexed mux.
  logic [DEPTH-1:0] range_ok_q;
  logic [DEPTH-1:0] busy_q;
  logic [DEPTH-1:0] held_q;
  logic             in_held;
  logic             in_range_ok_next;
  logic             in_busy_next;
  logic             in_held_next;

  assign in_held = (in_entry_hot & drain_hold) != '0;
  assign in_range_ok_next = in_range == current_range_next;
  assign in_busy_next = (hold_valid[0] && (hold_entry[0 +: ENTRY_W] == in_entry)) || (hold_valid[1] && (hold_entry[ENTRY_W +: ENTRY_W] == in_entry));
  assign in_held_next = (in_entry_hot & drain_hold_next) != '0;

  // Check each slot and the arriving record against the entries in the
  // three adder stages and against the drain
  logic [DEPTH-1:0] may_go;
  logic             in_may_go;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      may_go[i] = valid_q[i] && range_ok_q[i] && !busy_q[i] && !held_q[i];
      if (hold_valid[0] && (hold_entry[0 +: ENTRY_W] == entry_q[i])) begin
        may_go[i] = 1'b0;
      end
    end
  end

  always_comb begin
    in_may_go = in_valid && (in_range == current_range);
    for (int k = 0; k < 3; k++) begin
      if (hold_valid[k] && (hold_entry[k*ENTRY_W +: ENTRY_W] == in_entry)) begin
        in_may_go = 1'b0;
      end
    end
    if (in_held) begin
      in_may_go = 1'b0;
    end
  end

  // Pass the arriving record straight on when no slot may go. A slot that
  // holds its key can't go either, since the checks read only the key, so
  // the records of one key keep their order.
  logic bypass;

  assign bypass = in_may_go && (may_go == '0);

  // Write into the lowest free slot
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] write_select;

  assign free = ~valid_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_select[i] = in_valid && !bypass && free[i] && ((free & ((DEPTH'(1) << i) - 1'b1)) == '0);
    end
  end

  // Pick the oldest slot that may go
  logic [DEPTH-1:0] pick_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pick_select[i] = may_go[i];
      for (int j = 0; j < DEPTH; j++) begin
        if ((j != i) && may_go[j] && older_q[j][i]) begin
          pick_select[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    pick_valid = (may_go != '0) || bypass;
    pick_entry = {ENTRY_W{bypass}} & in_entry;
    pick_value = {VALUE_W{bypass}} & in_value;
    for (int i = 0; i < DEPTH; i++) begin
      pick_entry = pick_entry | ({ENTRY_W{pick_select[i]}} & entry_q[i]);
      pick_value = pick_value | ({VALUE_W{pick_select[i]}} & value_q[i]);
    end
  end

  // Update the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~pick_select) | write_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_select[i]) begin
        range_q[i] <= in_range;
        entry_q[i] <= in_entry;
        value_q[i] <= in_value;
      end
    end
  end

  // Prepare each slot's checks for the next cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_select[i]) begin
        range_ok_q[i] <= in_range_ok_next;
        busy_q[i] <= in_busy_next;
        held_q[i] <= in_held_next;
      end else begin
        range_ok_q[i] <= range_q[i] == current_range_next;
        busy_q[i] <= (hold_valid[0] && (hold_entry[0 +: ENTRY_W] == entry_q[i])) || (hold_valid[1] && (hold_entry[ENTRY_W +: ENTRY_W] == entry_q[i]));
        held_q[i] <= drain_start || (held_q[i] && !(drain_clear && (drain_entry == entry_q[i])));
      end
    end
  end

  // Age a new record behind every other slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (write_select[j]) begin
          older_q[i][j] <= 1'b1;
        end else if (write_select[i]) begin
          older_q[i][j] <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Start the checks at the first reset. The tile's reset is registered at
  // the top, so from a random power-up state the lanes run some cycles
  // before it arrives.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check each slot's prepared checks against the ones they stand for
  logic [DEPTH-1:0] busy_now;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      busy_now[i] = 1'b0;
      for (int k = 1; k < 3; k++) begin
        if (hold_valid[k] && (hold_entry[k*ENTRY_W +: ENTRY_W] == entry_q[i])) begin
          busy_now[i] = 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !valid_q[i] || (held_q[i] == drain_hold[entry_q[i]]));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !valid_q[i] || (range_ok_q[i] == (range_q[i] == current_range)));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !valid_q[i] || (busy_q[i] == busy_now[i]));
  end

  // Check a slot is free for every arrival, as the credits promise
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !in_valid || (valid_q != '1));
`endif

endmodule
