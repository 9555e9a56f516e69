// Scatter-add engine testbench

module sae_tb;

  import sae_pkg::*;

  // case file layout, as model/sae_model.py writes it
  localparam int CASE_WORDS = 'h4500;
  localparam int COUNT_BASE = 'h0000;
  localparam int ENTRIES_WORD = 'h0010;
  localparam int UPDATE_BASE = 'h0100;
  localparam int EXPECT_BASE = 'h1100;
  localparam int EXPECT_WORDS = 'h2400;
  localparam int BOUND_BASE = 'h3500;
  localparam int SLOTS = 4;
  localparam int DRAINS = RANGES * SCRATCH_ENTRIES;

  // check kinds
  localparam logic [3:0] KIND_EXACT = 4'd0;
  localparam logic [3:0] KIND_BOUND = 4'd1;
  localparam logic [3:0] KIND_UNCHECKED = 4'd2;

  // register addresses
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_MBIST_FAIL = 6'h02;
  localparam logic [5:0] ADDR_LANE_COUNT = 6'h10;
  localparam logic [5:0] ADDR_MBIST_ADDR = 6'h20;

  // STATUS bits
  localparam logic [31:0] STATUS_BUSY = 32'h0001;
  localparam logic [31:0] STATUS_MBIST_BUSY = 32'h0002;
  localparam logic [31:0] STATUS_MBIST_DONE = 32'h0004;
  localparam logic [31:0] STATUS_MBIST_PASS = 32'h0008;
  localparam logic [31:0] STATUS_BATCH_DONE = 32'h0010;
  localparam logic [31:0] STATUS_COUNT_REFUSED = 32'h0100;
  localparam logic [31:0] STATUS_START_REFUSED = 32'h0200;
  localparam logic [31:0] STATUS_MBIST_REFUSED = 32'h0400;
  localparam logic [31:0] STATUS_FLAGS = 32'h0710;
  localparam logic [31:0] STATUS_DEFINED = 32'h071F;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h15AE_0001;
  localparam int SNAPSHOT_BITS = 160;

  localparam int ERROR_LIMIT = 20;

  // design ports
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic [LANES-1:0] upd_valid = '0;
  logic [LANES-1:0] upd_ready;
  logic [LANES*KEY_W-1:0] upd_key = '0;
  logic [LANES*VALUE_W-1:0] upd_value = '0;
  logic [LANES-1:0] drn_valid;
  logic [LANES-1:0] drn_ready = '0;
  logic [LANES*VALUE_W-1:0] drn_data;
  logic reg_req;
  logic reg_write;
  logic [REG_ADDR_W-1:0] reg_addr;
  logic [REG_DATA_W-1:0] reg_wdata;
  logic reg_ack;
  logic [REG_DATA_W-1:0] reg_rdata;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  sae_engine dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .cfg_clk  (cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_key  (upd_key),
    .upd_value(upd_value),
    .drn_valid(drn_valid),
    .drn_ready(drn_ready),
    .drn_data (drn_data),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .tck      (tck),
    .trst_n   (trst_n),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // run state
  string test_name;
  int seed;
  real period_ns;
  real watchdog_ns;
  int error_count;
  longint clk_cycles;
  logic [31:0] random_state;

  // clocks with unrelated phases; tck stops while tck_run is low
  bit tck_run;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    #0.37;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #2.93;
    forever begin
      #5.0;
      cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    tck = 1'b0;
    #7.41;
    forever begin
      wait (tck_run);
      #10.0;
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  // reporting
  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void say(string message);
    $display("%s: %s", now_ns(), message);
  endfunction

  function automatic void fail_now(string message);
    $display("ERROR at %s: %s", now_ns(), message);
    $display("BENCH FAIL: %s", test_name);
    $fatal(1, "%s", message);
  endfunction

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR at %s: %s", now_ns(), message);
    if (error_count >= ERROR_LIMIT) begin
      fail_now($sformatf("%0d errors, stopping", error_count));
    end
  endfunction

  // bench random numbers, independent of the simulator's seed
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // watchdog
  initial begin
    #0.001;
    #(watchdog_ns);
    fail_now($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  // Test cases

  logic [63:0] case_mem [SLOTS*CASE_WORDS];
  logic [63:0] load_buffer [CASE_WORDS];
  string slot_name [SLOTS];

  task automatic load_case(int slot, string name);
    for (int i = 0; i < CASE_WORDS; i++) begin
      load_buffer[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, load_buffer);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_mem[slot*CASE_WORDS+i] = load_buffer[i];
    end
    slot_name[slot] = name;
    if (load_buffer[ENTRIES_WORD] != 64'(SCRATCH_ENTRIES)) begin
      fail_now($sformatf("case %s was generated for %0d scratchpad entries, the package sets %0d; run make model",
                         name, load_buffer[ENTRIES_WORD], SCRATCH_ENTRIES));
    end
    say($sformatf("case %s loaded into slot %0d", name, slot));
  endtask

  // build a case of three updates of 1.0 a lane, all to key 3312 + lane (entry 7 of range 5 at 40 entries)
  task automatic make_one_key_case(int slot, string name);
    int key;
    int high;
    int index;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_mem[slot*CASE_WORDS+i] = '0;
    end
    case_mem[slot*CASE_WORDS+ENTRIES_WORD] = 64'(SCRATCH_ENTRIES);
    for (int lane = 0; lane < LANES; lane++) begin
      key = 3312 + lane;
      high = key / LANES;
      index = ((high / SCRATCH_ENTRIES) * LANES + lane) * SCRATCH_ENTRIES + high % SCRATCH_ENTRIES;
      case_mem[slot*CASE_WORDS+COUNT_BASE+lane] = 64'd3;
      for (int item = 0; item < 3; item++) begin
        case_mem[slot*CASE_WORDS+UPDATE_BASE+lane*MAX_COUNT+item] = {19'd0, 13'(key), 32'h3F80_0000};
      end
      case_mem[slot*CASE_WORDS+EXPECT_BASE+index] = {28'd0, KIND_EXACT, 32'h4040_0000};
    end
    slot_name[slot] = name;
    say($sformatf("case %s built in slot %0d", name, slot));
  endtask

  function automatic int lane_count(int slot, int lane);
    return int'(case_mem[slot*CASE_WORDS+COUNT_BASE+lane][8:0]);
  endfunction

  // Update fabric: streams every batch twice, in order

  int batch_slots [$];
  int send_batch [LANES];
  int send_pass [LANES];
  int send_item [LANES];
  int upd_stall_percent;
  bit upd_junk;
  bit upd_gap;
  bit upd_steady;
  bit links_on;
  bit fabric_restart;
  longint scatter_transfers;
  realtime last_scatter_time;

  // move a lane past passes and batches that it has finished
  function automatic void settle(int lane);
    while (send_batch[lane] < batch_slots.size()
           && send_item[lane] >= lane_count(batch_slots[send_batch[lane]], lane)) begin
      send_item[lane] = 0;
      if (send_pass[lane] == 0) begin
        send_pass[lane] = 1;
      end else begin
        send_pass[lane] = 0;
        send_batch[lane]++;
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [63:0] word;
    bit first_taken;
    for (int lane = 0; lane < LANES && (links_on || upd_valid != '0); lane++) begin
      first_taken = 1'b0;
      if (upd_valid[lane] && upd_ready[lane]) begin
        if (send_pass[lane] == 1) begin
          scatter_transfers++;
          last_scatter_time = $realtime;
        end
        send_item[lane]++;
        first_taken = send_item[lane] == 1;
      end

      // Hold a waiting update, else offer the next one. A steady sender keeps upd_valid high through
      // rst_n and between batches, with junk while it has no update, and offers afresh every cycle,
      // since the key and value are sampled only at a transfer.
      if (upd_steady && links_on) begin
        settle(lane);
        upd_valid[lane] <= 1'b1;
        if (send_batch[lane] < batch_slots.size()) begin
          word = case_mem[batch_slots[send_batch[lane]]*CASE_WORDS+UPDATE_BASE+lane*MAX_COUNT+send_item[lane]];
          upd_key[KEY_W*lane+:KEY_W] <= word[44:32];
          upd_value[VALUE_W*lane+:VALUE_W] <= word[31:0];
        end else begin
          upd_key[KEY_W*lane+:KEY_W] <= KEY_W'(next_random());
          upd_value[VALUE_W*lane+:VALUE_W] <= next_random();
        end
      end else if (!rst_n || !links_on || fabric_restart) begin
        upd_valid[lane] <= 1'b0;
      end else if (!upd_valid[lane] || upd_ready[lane]) begin
        settle(lane);
        if (send_batch[lane] < batch_slots.size() && !(upd_gap && first_taken) && !chance(upd_stall_percent)) begin
          word = case_mem[batch_slots[send_batch[lane]]*CASE_WORDS+UPDATE_BASE+lane*MAX_COUNT+send_item[lane]];
          upd_valid[lane] <= 1'b1;
          upd_key[KEY_W*lane+:KEY_W] <= word[44:32];
          upd_value[VALUE_W*lane+:VALUE_W] <= word[31:0];
        end else begin
          upd_valid[lane] <= 1'b0;
          if (upd_junk) begin
            upd_key[KEY_W*lane+:KEY_W] <= KEY_W'(next_random());
            upd_value[VALUE_W*lane+:VALUE_W] <= next_random();
          end
        end
      end
    end
    fabric_restart = 1'b0;
  end

  // Update ready check: once upd_ready is high in a pass, it stays high until the lane has taken its count

  int ready_batch [LANES];
  int ready_pass [LANES];
  int ready_taken [LANES];
  bit [LANES-1:0] ready_open;
  bit [LANES-1:0] ready_stalled;
  bit ready_armed;
  longint ready_stall_cycles;

  // move a lane's check past passes and batches that it has finished
  function automatic void ready_settle(int lane);
    while (ready_batch[lane] < batch_slots.size()
           && ready_taken[lane] >= lane_count(batch_slots[ready_batch[lane]], lane)) begin
      ready_taken[lane] = 0;
      ready_open[lane] = 1'b0;
      ready_stalled[lane] = 1'b0;
      if (ready_pass[lane] == 0) begin
        ready_pass[lane] = 1;
      end else begin
        ready_pass[lane] = 0;
        ready_batch[lane]++;
      end
    end
  endfunction

  // start the check over at the first batch and arm it
  function automatic void ready_restart();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_batch[lane] = 0;
      ready_pass[lane] = 0;
      ready_taken[lane] = 0;
    end
    ready_open = '0;
    ready_stalled = '0;
    ready_armed = 1'b1;
  endfunction

  // Disarm at the first edge with rst_n low: the tiles drop upd_ready up to three cycles later, and the
  // check stays off until the bench forgets its batches after the reset.
  always @(posedge clk) begin
    int count;
    string pass;
    if (!rst_n) begin
      ready_armed = 1'b0;
      ready_open = '0;
      ready_stalled = '0;
    end
    for (int lane = 0; lane < LANES && ready_armed && (upd_ready != '0 || ready_open != '0); lane++) begin
      ready_settle(lane);
      if (ready_batch[lane] >= batch_slots.size()) begin
        continue;
      end
      count = lane_count(batch_slots[ready_batch[lane]], lane);

      // open the pass at its first ready cycle, then every cycle until the count is taken is a ready cycle
      if (upd_ready[lane] === 1'b1) begin
        ready_open[lane] = 1'b1;
        ready_stalled[lane] = 1'b0;
      end else if (ready_open[lane]) begin
        ready_stall_cycles++;
        if (!ready_stalled[lane]) begin
          pass = ready_pass[lane] == 0 ? "count" : "scatter";
          report_error($sformatf("lane %0d %s pass of case %s: upd_ready fell with %0d of %0d updates still to take",
                                 lane, pass, slot_name[batch_slots[ready_batch[lane]]], count - ready_taken[lane], count));
        end
        ready_stalled[lane] = 1'b1;
      end

      if (upd_valid[lane] === 1'b1 && upd_ready[lane] === 1'b1) begin
        ready_taken[lane]++;
        ready_settle(lane);
      end
    end
  end

  // Drain checker: every sum against the model, lane by lane in order

  int expect_slots [$];
  int check_batch [LANES];
  int check_index [LANES];
  bit [LANES-1:0] drain_held;
  logic [31:0] drain_held_data [LANES];
  int reset_quiet;
  int drn_stall_percent;
  bit drain_hold;
  bit [LANES-1:0] drain_lane_hold;
  bit idle_check;
  longint sums_exact;
  longint sums_bound;
  longint sums_unchecked;
  longint last_drain_cycle;
  realtime last_drain_time;

  function automatic int batches_drained();
    int least;
    least = check_batch[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (check_batch[lane] < least) begin
        least = check_batch[lane];
      end
    end
    return least;
  endfunction

  // FP32 bits of a finite normal number or zero as a real
  function automatic real fp32_real(logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:23] == 8'd0) begin
      return 0.0;
    end
    wide = {bits[31], 11'(int'(bits[30:23]) - 127 + 1023), bits[22:0], 29'd0};
    return $bitstoreal(wide);
  endfunction

  function automatic void check_sum(int lane, logic [31:0] sum);
    int slot;
    int range_number;
    int entry;
    int index;
    int key;
    int pair;
    logic [63:0] word;
    real exact;
    real bound;
    real got;
    string place;

    if (check_batch[lane] >= expect_slots.size()) begin
      report_error($sformatf("lane %0d drained %08x while no batch was expected", lane, sum));
      return;
    end
    slot = expect_slots[check_batch[lane]];
    range_number = check_index[lane] / SCRATCH_ENTRIES;
    entry = check_index[lane] % SCRATCH_ENTRIES;
    index = (range_number * LANES + lane) * SCRATCH_ENTRIES + entry;
    key = LANES * (range_number * SCRATCH_ENTRIES + entry) + lane;
    word = case_mem[slot*CASE_WORDS+EXPECT_BASE+index];
    place = $sformatf("case %s lane %0d range %0d entry %0d key 0x%04x", slot_name[slot], lane, range_number, entry, key);

    case (word[35:32])
      KIND_EXACT: begin
        sums_exact++;
        if (sum !== word[31:0]) begin
          report_error($sformatf("%s: expected %08x, got %08x", place, word[31:0], sum));
        end
      end
      KIND_BOUND: begin
        sums_bound++;
        pair = int'(word[31:0]);
        exact = $bitstoreal(case_mem[slot*CASE_WORDS+BOUND_BASE+2*pair]);
        bound = $bitstoreal(case_mem[slot*CASE_WORDS+BOUND_BASE+2*pair+1]);
        got = fp32_real(sum);
        if (sum[30:23] == 8'hFF || (sum[30:23] == 8'h00 && sum[22:0] != 23'd0)) begin
          report_error($sformatf("%s: expected %0.9g within %0.3g, got %08x", place, exact, bound, sum));
        end else if (got - exact > bound || exact - got > bound) begin
          report_error($sformatf("%s: expected %0.9g within %0.3g, got %08x (%0.9g)", place, exact, bound, sum, got));
        end
      end
      KIND_UNCHECKED: begin
        sums_unchecked++;
      end
      default: begin
        report_error($sformatf("%s: unknown check kind %0d in the case file", place, word[35:32]));
      end
    endcase

    check_index[lane]++;
    if (check_index[lane] == DRAINS) begin
      check_index[lane] = 0;
      check_batch[lane]++;
      if (batches_drained() == check_batch[lane] && check_batch[lane] <= expect_slots.size()) begin
        say($sformatf("batch %0d (%s) drained on every lane; %0d exact, %0d bound, %0d unchecked sums so far",
                      check_batch[lane], slot_name[slot], sums_exact, sums_bound, sums_unchecked));
      end
    end
  endfunction

  // the lane loop stops once the links are off and every ready is low
  always @(posedge clk) begin
    logic [31:0] sum;
    for (int lane = 0; lane < LANES && (links_on || drn_ready != '0); lane++) begin
      sum = drn_data[VALUE_W*lane+:VALUE_W];
      if (links_on && drn_valid[lane] && drn_ready[lane]) begin
        check_sum(lane, sum);
        last_drain_cycle = clk_cycles + 1;
        last_drain_time = $realtime;
      end

      // a sum that was not taken stays, unchanged
      if (links_on && rst_n && reset_quiet == 0 && drain_held[lane]
          && (drn_valid[lane] !== 1'b1 || sum !== drain_held_data[lane])) begin
        report_error($sformatf("lane %0d dropped or changed sum %08x before it was taken", lane, drain_held_data[lane]));
      end
      drain_held[lane] = links_on && drn_valid[lane] && !drn_ready[lane];
      drain_held_data[lane] = sum;
      drn_ready[lane] <= links_on && !drain_hold && !chance(drn_stall_percent) && !drain_lane_hold[lane];
    end

    if (idle_check && (upd_ready !== '0 || drn_valid !== '0)) begin
      report_error($sformatf("links not idle after rst_n: upd_ready %04x drn_valid %04x", upd_ready, drn_valid));
    end
    reset_quiet <= !rst_n ? 8 : (reset_quiet > 0 ? reset_quiet - 1 : 0);
  end

  // Links under rst_n: a transfer may complete at the second clk edge after rst_n falls, and none from the
  // edge that clears the lanes, where the tiles' reset register has been low a cycle, until a new START

  // The bench does not look inside the engine, so it follows the tiles' reset register itself: the
  // engine's synchronizer, asserted at once, then the spine's stage and the tile's own register.
  logic reset_meta_q;
  logic reset_sync_q;
  logic reset_spine_q;
  logic reset_tile_q;
  bit links_closed = 1'b0;
  int reset_edge = 0;
  int reset_edge_updates;
  int reset_edge_sums;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_meta_q <= 1'b0;
      reset_sync_q <= 1'b0;
    end else begin
      reset_meta_q <= 1'b1;
      reset_sync_q <= reset_meta_q;
    end
  end

  always @(posedge clk) begin
    reset_spine_q <= reset_sync_q;
    reset_tile_q <= reset_spine_q;
  end

  always @(negedge rst_n) begin
    reset_edge = 0;
    reset_edge_updates = 0;
    reset_edge_sums = 0;
  end

  // Reopen the links at the first edge that sees a START request on the register port. The engine
  // takes it a few cycles later, so the check may end early but never late.
  always @(posedge clk) begin
    logic [LANES-1:0] updates;
    logic [LANES-1:0] sums;
    reset_edge++;
    if (reset_tile_q === 1'b0) begin
      links_closed = 1'b1;
    end else if (reg_req === 1'b1 && reg_write === 1'b1 && reg_addr === ADDR_CTRL && reg_wdata[0] === 1'b1) begin
      links_closed = 1'b0;
    end

    // transfers this edge takes, from the values just before it
    for (int lane = 0; lane < LANES; lane++) begin
      updates[lane] = upd_valid[lane] === 1'b1 && upd_ready[lane] === 1'b1;
      sums[lane] = drn_valid[lane] === 1'b1 && drn_ready[lane] === 1'b1;
    end
    if (reset_edge <= 2) begin
      reset_edge_updates += $countones(updates);
      reset_edge_sums += $countones(sums);
    end
    if (links_closed && updates != '0) begin
      report_error($sformatf("update link transfer on lanes %04x at clk edge %0d after rst_n fell, before a new START",
                             updates, reset_edge));
    end
    if (links_closed && sums != '0) begin
      report_error($sformatf("drain link transfer on lanes %04x at clk edge %0d after rst_n fell, before a new START",
                             sums, reset_edge));
    end
  end

  // hand a batch to the fabric and the checker
  task automatic hand_batch(int slot);
    batch_slots.push_back(slot);
    expect_slots.push_back(slot);
  endtask

  // forget every batch, and withdraw an update still on offer; only after rst_n
  task automatic links_flush();
    fabric_restart = 1'b1;
    batch_slots.delete();
    expect_slots.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      send_batch[lane] = 0;
      send_pass[lane] = 0;
      send_item[lane] = 0;
      check_batch[lane] = 0;
      check_index[lane] = 0;
    end
    ready_restart();
  endtask

  // take back the last batch handed over, which never started
  task automatic withdraw_batch();
    void'(batch_slots.pop_back());
    void'(expect_slots.pop_back());
    for (int lane = 0; lane < LANES; lane++) begin
      if (send_batch[lane] > batch_slots.size()) begin
        send_batch[lane] = batch_slots.size();
        send_pass[lane] = 0;
        send_item[lane] = 0;
      end
      if (ready_batch[lane] > batch_slots.size()) begin
        ready_batch[lane] = batch_slots.size();
        ready_pass[lane] = 0;
        ready_taken[lane] = 0;
        ready_open[lane] = 1'b0;
        ready_stalled[lane] = 1'b0;
      end
    end
  endtask

  function automatic int sums_pending();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += check_index[lane];
    end
    return total;
  endfunction

  task automatic wait_drained(int batches, int limit_cycles);
    int waited;
    waited = 0;
    while (batches_drained() < batches) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail_now($sformatf("batch %0d not drained after %0d cycles; lanes at %0d sums", batches, limit_cycles,
                           check_index[0] + DRAINS * check_batch[0]));
      end
    end
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Register port master on cfg_clk

  logic [31:0] reg_data;
  bit reg_cut;
  int reg_start_wait;
  longint request_cycle;

  task automatic reg_access(bit write, logic [5:0] address, logic [31:0] data);
    int cycles;
    reg_cut = 1'b0;
    reg_start_wait = 0;
    reg_data = 'x;

    // start only once the previous acknowledge has fallen
    @(posedge cfg_clk);
    while (reg_ack || !cfg_rst_n) begin
      if (!cfg_rst_n) begin
        reg_cut = 1'b1;
        return;
      end
      reg_start_wait++;
      if (reg_start_wait > 200) begin
        report_error("reg_ack stayed high before a transfer");
        return;
      end
      @(posedge cfg_clk);
    end

    // drive just after the edge, as a flop would
    request_cycle = clk_cycles;
    #0.5;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    // wait for the acknowledge, then drop the request
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (!cfg_rst_n) begin
        reg_req = 1'b0;
        reg_cut = 1'b1;
        return;
      end
      if (cycles > 200) begin
        reg_req = 1'b0;
        report_error($sformatf("no reg_ack for %s of address 0x%02x", write ? "a write" : "a read", address));
        return;
      end
    end while (!reg_ack);
    reg_data = reg_rdata;
    #0.5;
    reg_req = 1'b0;

    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (!cfg_rst_n) begin
        reg_cut = 1'b1;
        return;
      end
      if (cycles > 200) begin
        report_error($sformatf("reg_ack stayed high after the request of address 0x%02x fell", address));
        return;
      end
    end while (reg_ack);
  endtask

  task automatic reg_write_word(logic [5:0] address, logic [31:0] data);
    reg_access(1'b1, address, data);
  endtask

  task automatic reg_read_word(logic [5:0] address);
    reg_access(1'b0, address, '0);
  endtask

  task automatic reg_expect(logic [5:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    reg_read_word(address);
    if ((reg_data & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: address 0x%02x read %08x, expected %08x under mask %08x",
                             what, address, reg_data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read_word(ADDR_STATUS);
    status = reg_data;
  endtask

  task automatic clear_status();
    reg_write_word(ADDR_STATUS, STATUS_FLAGS);
  endtask

  task automatic write_counts(int slot);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write_word(ADDR_LANE_COUNT + 6'(lane), 32'(lane_count(slot, lane)));
    end
  endtask

  task automatic write_start();
    reg_write_word(ADDR_CTRL, 32'h1);
  endtask

  // wait for BUSY to fall after the last drain transfer, then check BATCH_DONE
  task automatic finish_batch(string what);
    logic [31:0] status;
    clk_wait(16);
    read_status(status);
    if (status[0] !== 1'b0 || status[4] !== 1'b1) begin
      report_error($sformatf("%s: STATUS %08x after the last drain, expected BUSY 0 and BATCH_DONE 1", what, status));
    end
  endtask

  // one batch from the counts to BATCH_DONE
  task automatic run_batch(int slot, int limit_cycles);
    int handed;
    handed = expect_slots.size();
    write_counts(slot);
    hand_batch(slot);
    say($sformatf("START of case %s", slot_name[slot]));
    write_start();
    wait_drained(handed + 1, limit_cycles);
    finish_batch(slot_name[slot]);
    clear_status();
  endtask

  // Resets

  task automatic pulse_rst();
    rst_n = 1'b0;
    #(4.0 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_rst();
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    #40.0;
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_trst();
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
  endtask

  // assert rst_n a little after a clk edge, check the links go idle, and forget the batch
  task automatic reset_clk_domain(real delay = 0.3);
    @(posedge clk);
    #(delay);
    fork
      pulse_rst();
      begin
        repeat (3) @(posedge clk);
        #0.1;
        idle_check = 1'b1;
      end
    join
    links_flush();
  endtask

  // TAP master: TMS and TDI change after the falling edge, TDO is taken at the rising edge

  task automatic tap_step(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(int cycles);
    bit unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-IR; checks that Capture-IR loads 0001
  task automatic tap_ir(logic [3:0] code);
    bit unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      report_error($sformatf("Capture-IR loaded %b, expected 0001", captured));
    end
  endtask

  // Run-Test/Idle to Exit1-DR, shifting bits from bit 0
  task automatic tap_dr_shift(int length, logic [SNAPSHOT_BITS-1:0] data_in, output logic [SNAPSHOT_BITS-1:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
  endtask

  // Exit1-DR to Pause-DR, where the TAP waits with tck running
  task automatic tap_dr_pause();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Pause-DR through Exit2-DR and Update-DR to Run-Test/Idle
  task automatic tap_dr_resume_update();
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Exit1-DR through Update-DR to Run-Test/Idle
  task automatic tap_dr_update();
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(int length, logic [SNAPSHOT_BITS-1:0] data_in, output logic [SNAPSHOT_BITS-1:0] data_out);
    tap_dr_shift(length, data_in, data_out);
    tap_dr_update();
  endtask

  task automatic tap_expect_idcode(string what);
    logic [SNAPSHOT_BITS-1:0] captured;
    tap_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE) begin
      report_error($sformatf("%s: IDCODE read %08x, expected %08x", what, captured[31:0], IDCODE));
    end
  endtask

  // IR scan with two bits, a stay in Pause-IR, then two more bits through Exit2-IR
  task automatic tap_ir_paused(logic [3:0] code);
    bit unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[0], captured[0]);
    tap_step(1'b1, code[1], captured[1]);
    repeat (3) tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[2], captured[2]);
    tap_step(1'b1, code[3], captured[3]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      report_error($sformatf("Capture-IR loaded %b through Pause-IR, expected 0001", captured));
    end
  endtask

  // 32-bit DR scan with a stay in Pause-DR after bit 9
  task automatic tap_dr_paused(output logic [SNAPSHOT_BITS-1:0] data_out);
    logic [SNAPSHOT_BITS-1:0] unused;
    data_out = '0;
    tap_dr_shift(10, '0, data_out);
    repeat (4) tap_dr_pause();
    tap_step(1'b1, 1'b0, unused[0]);
    tap_step(1'b0, 1'b0, unused[0]);
    for (int i = 10; i < 32; i++) begin
      tap_step(i == 31, 1'b0, data_out[i]);
    end
    tap_dr_update();
  endtask

  // Capture-IR and Capture-DR straight to Exit1, then Update
  task automatic tap_empty_scans();
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // a fresh snapshot through the STATUS instruction
  task automatic tap_snapshot(output logic [SNAPSHOT_BITS-1:0] snapshot);
    tap_ir(IR_STATUS);
    tap_idle(8);
    tap_dr(SNAPSHOT_BITS, '0, snapshot);
    tap_idle(8);
  endtask

  // the snapshot against STATUS, MBIST_FAIL and MBIST_ADDR read through the register port
  task automatic check_snapshot(logic [SNAPSHOT_BITS-1:0] snapshot, string what);
    reg_expect(ADDR_STATUS, 32'hFFFF, {16'd0, snapshot[15:0]}, {what, ": STATUS in the snapshot"});
    reg_expect(ADDR_MBIST_FAIL, 32'hFFFF, {16'd0, snapshot[31:16]}, {what, ": MBIST_FAIL in the snapshot"});
    for (int bank = 0; bank < LANES; bank++) begin
      reg_expect(ADDR_MBIST_ADDR + 6'(bank), 32'hFF, {24'd0, snapshot[32+8*bank+:8]},
                 $sformatf("%s: MBIST_ADDR%0d in the snapshot", what, bank));
    end
  endtask

  task automatic tap_mbist_start();
    logic [SNAPSHOT_BITS-1:0] captured;
    tap_ir(IR_MBIST);
    tap_idle(8);
    tap_dr(1, 1, captured);
    tap_idle(8);
  endtask

  // Start and end of a run

  task automatic initial_reset();
    // Fall from 1, so that the reset synchronizers see an edge even where
    // a gate-level run starts every flop at random.
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    #30.9;
    trst_n = 1'b1;
    #21.3;
    cfg_rst_n = 1'b1;
    #8.8;
    rst_n = 1'b1;
    clk_wait(8);
    links_on = 1'b1;
    idle_check = 1'b0;
    ready_restart();
    tap_idle(1);
  endtask

  task automatic finish_test();
    if (batches_drained() < expect_slots.size()) begin
      report_error($sformatf("%0d batches handed over, %0d drained", expect_slots.size(), batches_drained()));
    end
    say($sformatf("checked %0d exact, %0d bound and %0d unchecked sums, %0d errors",
                  sums_exact, sums_bound, sums_unchecked, error_count));
    if (ready_stall_cycles != 0) begin
      say($sformatf("upd_ready was low inside a pass in %0d lane-cycles", ready_stall_cycles));
    end
    if (error_count != 0) begin
      $display("BENCH FAIL: %s", test_name);
      $error("%0d errors", error_count);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Tests

  // uniform batch at full speed, with the cycle figure
  task automatic test_workload();
    longint cycles;
    int max_cycles;
    load_case(0, "workload");
    write_counts(0);
    hand_batch(0);
    say("START of the uniform batch");
    write_start();

    // Count from the cfg_clk edge that raises the request, so the figure includes the register
    // crossing and is conservative against the budget, which starts at the acceptance.
    cycles = request_cycle;
    wait_drained(1, 20000);
    cycles = last_drain_cycle - cycles;
    finish_batch("workload");
    $display("FIGURE batch_cycles %0d", cycles);
    $display("FIGURE accumulate_start_ns %0.3f", last_scatter_time);
    $display("FIGURE accumulate_end_ns %0.3f", last_drain_time);
    if (cycles > 1800) begin
      report_error($sformatf("the uniform batch took %0d cycles, over the budget of 1800", cycles));
    end

    // A slower read counter or crossbar still meets the budget, so the batch
    // is also held to the figure measured on the design as it stands (1376
    // cycles at 40 entries), which +max_cycles can move.
    max_cycles = 1380;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (cycles > max_cycles) begin
      report_error($sformatf("the uniform batch took %0d cycles, over the %0d measured before", cycles, max_cycles));
    end
  endtask

  // random batches back to back, with stalls on both links
  task automatic test_random();
    int plan [4];
    logic [31:0] status;
    load_case(0, "random_a");
    load_case(1, "random_b");
    load_case(2, "light_b");
    plan = '{0, 1, 2, 0};
    upd_stall_percent = 35;
    drn_stall_percent = 35;
    upd_junk = 1'b1;

    write_counts(plan[0]);
    hand_batch(plan[0]);
    say($sformatf("START of case %s", slot_name[plan[0]]));
    write_start();
    for (int batch = 1; batch < 4; batch++) begin
      // write the next counts while this batch runs, holding the drain so that it cannot end first
      clk_wait(pick(0, 100));
      drain_hold = 1'b1;
      write_counts(plan[batch]);
      read_status(status);
      drain_hold = 1'b0;
      if (status[0] !== 1'b1) begin
        report_error($sformatf("STATUS %08x: the counts of batch %0d were meant to be written during a batch", status, batch + 1));
      end
      wait_drained(batch, 60000);
      finish_batch(slot_name[plan[batch-1]]);
      clear_status();
      hand_batch(plan[batch]);
      say($sformatf("START of case %s", slot_name[plan[batch]]));
      write_start();
    end
    wait_drained(4, 60000);
    finish_batch(slot_name[plan[3]]);
  endtask

  // every update to one range, then to one key, then three updates a lane to one key with a sender pause
  task automatic test_skew();
    load_case(0, "skew_range");
    load_case(1, "skew_key");
    make_one_key_case(2, "one_key_gap");
    upd_stall_percent = 10;
    drn_stall_percent = 10;
    run_batch(0, 40000);
    run_batch(1, 60000);

    // Leave one idle cycle after the first transfer of each pass, then keep valid high. Two updates are
    // then left, where upd_ready must not fall.
    say("case one_key_gap: three updates a lane to one key, one idle cycle after the first transfer of each pass");
    upd_stall_percent = 0;
    upd_gap = 1'b1;
    run_batch(2, 20000);
    upd_gap = 1'b0;
  endtask

  task automatic test_special();
    load_case(0, "special");
    upd_stall_percent = 20;
    drn_stall_percent = 20;
    run_batch(0, 20000);
  endtask

  // hold one lane's drn_ready low from a drain position of that lane while the other lanes run on
  task automatic hold_lane(int lane, int batch, int position, int cycles);
    while (check_batch[lane] == batch && check_index[lane] < position) begin
      @(posedge clk);
    end
    drain_lane_hold[lane] = 1'b1;
    clk_wait(cycles);
    drain_lane_hold[lane] = 1'b0;
    say($sformatf("drn_ready of lane %0d alone held low for %0d cycles at drain position %0d", lane, cycles, position));
  endtask

  // an empty range between two full ones, with drn_ready dropped mid-drain on every lane, then on one lane
  task automatic test_drain();
    int holds [6];
    load_case(0, "drain_gap");
    drn_stall_percent = 15;
    write_counts(0);
    hand_batch(0);
    say("START of case drain_gap");
    write_start();

    // hold every ready low at these drain positions of lane 0
    holds = '{4 * SCRATCH_ENTRIES + 9, 5 * SCRATCH_ENTRIES - 1, 5 * SCRATCH_ENTRIES + 3,
              6 * SCRATCH_ENTRIES - 1, 6 * SCRATCH_ENTRIES + 17, 7 * SCRATCH_ENTRIES - 2};
    foreach (holds[i]) begin
      while (check_batch[0] == 0 && check_index[0] < holds[i]) begin
        @(posedge clk);
      end
      drain_hold = 1'b1;
      clk_wait(pick(3, 40));
      drain_hold = 1'b0;
      say($sformatf("drn_ready held low at drain position %0d of lane 0", holds[i]));
    end
    wait_drained(1, 40000);
    finish_batch("drain_gap");
    clear_status();

    // Hold lane 0 in range 2, lane 1 in range 4 and lane 10 in range 6, each followed by an empty range,
    // with the other lanes at full speed. The empty range is added long before the held lane ends its
    // drain, so only the held lane's drained report keeps the next DRAIN back, and a drain cut short
    // loses sums, which shifts every later sum of the lane.
    say("START of case drain_gap again, with drn_ready held low on one lane at a time");
    drn_stall_percent = 0;
    hand_batch(0);
    write_start();
    hold_lane(0, 1, 2 * SCRATCH_ENTRIES + 9, pick(150, 200));
    hold_lane(1, 1, 4 * SCRATCH_ENTRIES + 9, pick(150, 200));
    hold_lane(1, 1, 5 * SCRATCH_ENTRIES - 1, pick(150, 200));
    hold_lane(10, 1, 6 * SCRATCH_ENTRIES + 13, pick(150, 200));
    hold_lane(10, 1, 7 * SCRATCH_ENTRIES - 1, pick(150, 200));
    wait_drained(2, 40000);
    finish_batch("drain_gap with one lane held");
  endtask

  // register port behaviour
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] status;
    load_case(0, "workload");
    load_case(1, "light_b");

    // reset values
    say("reset values and undefined addresses");
    reg_expect(ADDR_STATUS, '1, 32'h0, "STATUS after reset");
    reg_expect(ADDR_CTRL, '1, 32'h0, "CTRL reads 0");
    reg_expect(ADDR_MBIST_FAIL, '1, 32'h0, "MBIST_FAIL after reset");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(ADDR_LANE_COUNT + 6'(lane), '1, 32'h0, $sformatf("LANE_COUNT%0d after reset", lane));
      reg_expect(ADDR_MBIST_ADDR + 6'(lane), '1, 32'h0, $sformatf("MBIST_ADDR%0d after reset", lane));
    end

    // writes to read-only and undefined addresses change nothing, not even a STATUS flag
    reg_write_word(ADDR_LANE_COUNT, 32'd300);
    for (int address = 2; address < 64; address++) begin
      if (address >= 'h10 && address < 'h20) begin
        continue;
      end
      reg_write_word(6'(address), 32'hFFFF_FFFF);
      reg_expect(6'(address), '1, 32'h0, $sformatf("address 0x%02x after a write of ones", address));
    end
    reg_expect(ADDR_STATUS, '1, STATUS_COUNT_REFUSED, "STATUS after writes to read-only and undefined addresses");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(ADDR_LANE_COUNT + 6'(lane), '1, 32'h0, $sformatf("LANE_COUNT%0d after writes elsewhere", lane));
    end
    reg_write_word(ADDR_STATUS, STATUS_COUNT_REFUSED);

    // counts read back
    say("LANE_COUNT read back and refusal above 256");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write_word(ADDR_LANE_COUNT + 6'(lane), 32'((lane * 37 + 11) % 257));
    end
    reg_write_word(ADDR_LANE_COUNT + 6'd3, 32'd256);
    for (int lane = 0; lane < LANES; lane++) begin
      value = lane == 3 ? 32'd256 : 32'((lane * 37 + 11) % 257);
      reg_expect(ADDR_LANE_COUNT + 6'(lane), '1, value, $sformatf("LANE_COUNT%0d read back", lane));
    end
    reg_write_word(ADDR_LANE_COUNT + 6'd5, 32'd257);
    reg_expect(ADDR_LANE_COUNT + 6'd5, '1, 32'((5 * 37 + 11) % 257), "LANE_COUNT5 kept after a write of 257");
    reg_expect(ADDR_STATUS, '1, STATUS_COUNT_REFUSED, "COUNT_REFUSED after a write of 257");
    reg_write_word(ADDR_LANE_COUNT + 6'd3, 32'd511);
    reg_expect(ADDR_LANE_COUNT + 6'd3, '1, 32'd256, "LANE_COUNT3 kept after a write of 511");

    // write-one-to-clear
    say("STATUS write-one-to-clear");
    reg_write_word(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, '1, STATUS_COUNT_REFUSED, "STATUS after writing 0");
    reg_write_word(ADDR_STATUS, ~STATUS_COUNT_REFUSED);
    reg_expect(ADDR_STATUS, '1, STATUS_COUNT_REFUSED, "STATUS after writing 1 to every other bit");
    reg_write_word(ADDR_STATUS, STATUS_COUNT_REFUSED);
    reg_expect(ADDR_STATUS, '1, 32'h0, "STATUS after clearing COUNT_REFUSED");

    // CTRL written with START clear starts nothing
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFE);
    clk_wait(200);
    reg_expect(ADDR_STATUS, '1, 32'h0, "STATUS after CTRL written with bit 0 clear");

    // START while busy, and counts written during the batch
    say("START while busy, counts written during a batch");
    drn_stall_percent = 85;
    write_counts(0);
    hand_batch(0);
    write_start();
    reg_expect(ADDR_STATUS, '1, STATUS_BUSY, "STATUS after START");
    write_start();
    reg_expect(ADDR_STATUS, '1, STATUS_BUSY | STATUS_START_REFUSED, "STATUS after START during a batch");
    write_counts(1);
    reg_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS after the counts written during a batch");
    wait_drained(1, 40000);
    drn_stall_percent = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(ADDR_LANE_COUNT + 6'(lane), '1, 32'(lane_count(1, lane)), $sformatf("LANE_COUNT%0d written during a batch", lane));
    end
    reg_expect(ADDR_STATUS, '1, STATUS_BATCH_DONE | STATUS_START_REFUSED, "STATUS after the batch");
    reg_write_word(ADDR_STATUS, STATUS_BATCH_DONE | 32'h000F);
    reg_expect(ADDR_STATUS, '1, STATUS_START_REFUSED, "STATUS after clearing BATCH_DONE alone");
    reg_write_word(ADDR_STATUS, STATUS_START_REFUSED);
    reg_expect(ADDR_STATUS, '1, 32'h0, "STATUS after clearing START_REFUSED");

    // the counts written during the batch take effect at this START
    say("batch with the counts written during the previous one");
    hand_batch(1);
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFF);
    wait_drained(2, 20000);
    finish_batch("light_b");
    clear_status();
    reg_expect(ADDR_STATUS, '1, 32'h0, "STATUS at the end");
  endtask

  // each reset alone, in the middle of traffic
  task automatic test_reset_alone();
    logic [31:0] status;
    logic [31:0] old_count;
    logic [31:0] new_count;
    logic [SNAPSHOT_BITS-1:0] snapshot;
    bit took;
    int started;
    load_case(0, "random_b");
    load_case(1, "light_a");
    load_case(2, "zero");
    load_case(3, "workload");
    upd_stall_percent = 20;
    drn_stall_percent = 20;

    // rst_n during the scatter pass and during the accumulate pass
    for (int round = 0; round < 2; round++) begin
      write_counts(0);
      hand_batch(0);
      say($sformatf("START of case random_b, cut by rst_n in the %s pass", round == 0 ? "scatter" : "accumulate"));
      write_start();
      if (round == 0) begin
        while (scatter_transfers < 300) begin
          @(posedge clk);
        end
      end else begin
        while (check_index[0] < 3 * SCRATCH_ENTRIES + 5) begin
          @(posedge clk);
        end
      end
      reset_clk_domain();

      // a zero batch started in the first cfg_clk cycle after the release; the counts were reset
      hand_batch(2);
      idle_check = 1'b0;
      write_start();
      if (reg_start_wait != 0) begin
        report_error("the first transfer after rst_n waited for reg_ack");
      end
      reg_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS after START in the first cycle after rst_n");
      wait_drained(1, 20000);
      finish_batch("zero after rst_n");
      clear_status();
      run_batch(1, 20000);
    end

    // cfg_rst_n over every cycle of a count write, during a batch
    say("cfg_rst_n over each cycle of a register transfer, during a batch");
    drn_stall_percent = 50;
    write_counts(3);
    hand_batch(3);
    write_start();
    old_count = 32'(lane_count(3, 3));
    started = 0;
    for (int cut = 0; cut < 8; cut++) begin
      new_count = 32'(20 + cut);
      fork
        reg_write_word(ADDR_LANE_COUNT + 6'd3, new_count);
        begin
          repeat (cut + 1) @(posedge cfg_clk);
          #1.7;
          pulse_cfg_rst();
        end
      join
      reg_read_word(ADDR_LANE_COUNT + 6'd3);
      if (reg_start_wait != 0) begin
        report_error("the first transfer after cfg_rst_n waited for reg_ack");
      end
      if (reg_data !== old_count && reg_data !== new_count) begin
        report_error($sformatf("LANE_COUNT3 read %0d after a write of %0d cut in cycle %0d, expected %0d or %0d",
                               reg_data, new_count, cut, old_count, new_count));
      end
      if (reg_data === new_count) begin
        started++;
      end
      old_count = reg_data;
    end
    say($sformatf("%0d of 8 cut count writes took effect", started));
    reg_read_word(ADDR_STATUS);
    if (reg_data[0] !== 1'b1) begin
      say("note: the batch ended before the cfg_rst_n sweep did");
    end
    wait_drained(expect_slots.size(), 60000);
    finish_batch("workload during cfg_rst_n");
    clear_status();
    drn_stall_percent = 20;

    // cfg_rst_n over every cycle of a START transfer: the batch runs at most once
    say("cfg_rst_n over each cycle of a START transfer");
    write_counts(2);
    started = 0;
    for (int cut = 0; cut < 8; cut++) begin
      hand_batch(2);
      fork
        write_start();
        begin
          repeat (cut + 1) @(posedge cfg_clk);
          #1.7;
          pulse_cfg_rst();
        end
      join
      read_status(status);
      if (reg_start_wait != 0) begin
        report_error("the first transfer after cfg_rst_n waited for reg_ack");
      end
      for (int poll = 0; poll < 100 && status[0] !== 1'b0; poll++) begin
        read_status(status);
      end
      clk_wait(300);
      read_status(status);
      took = status[4];
      if (status[0] !== 1'b0 || status[9] !== 1'b0) begin
        report_error($sformatf("STATUS %08x after a START cut in cycle %0d", status, cut));
      end
      if (took) begin
        started++;
        if (batches_drained() != expect_slots.size()) begin
          report_error($sformatf("START cut in cycle %0d: BATCH_DONE set but the batch did not drain", cut));
        end
      end else begin
        if (sums_pending() != 0 || batches_drained() != expect_slots.size() - 1) begin
          report_error($sformatf("START cut in cycle %0d: sums drained without BATCH_DONE", cut));
        end
        withdraw_batch();
      end
      clear_status();
    end
    say($sformatf("%0d of 8 cut START transfers took effect, each once", started));

    // trst_n during a snapshot request
    say("trst_n during TAP requests");
    for (int cut = 0; cut < 4; cut++) begin
      tap_ir(IR_MBIST);
      tap_idle(8);
      tap_dr_shift(1, '0, snapshot);
      fork
        tap_dr_update();
        begin
          repeat (cut + 1) @(posedge tck);
          #3.1;
          pulse_trst();
        end
      join
      tap_idle(2);
      tap_expect_idcode($sformatf("after trst_n %0d tck cycles into a request", cut));
      reg_expect(ADDR_STATUS, '1, 32'h0, "STATUS after trst_n");
    end
    reg_write_word(ADDR_LANE_COUNT, 32'd300);
    tap_snapshot(snapshot);
    if (snapshot[15:0] !== 16'(STATUS_COUNT_REFUSED)) begin
      report_error($sformatf("snapshot STATUS %04x after trst_n, expected COUNT_REFUSED", snapshot[15:0]));
    end
    check_snapshot(snapshot, "after trst_n");
    clear_status();
  endtask

  // all three resets at random offsets in the middle of a batch, then a full batch
  task automatic test_reset_all();
    real offset [3];
    load_case(0, "random_a");
    load_case(1, "workload");
    upd_stall_percent = 25;
    drn_stall_percent = 25;
    for (int round = 0; round < 2; round++) begin
      write_counts(round);
      hand_batch(round);
      write_start();
      clk_wait(pick(100, 2500));
      for (int i = 0; i < 3; i++) begin
        offset[i] = real'(pick(0, 4000)) / 100.0;
      end
      say($sformatf("resets in mid-batch: rst_n at +%0.2f ns, cfg_rst_n at +%0.2f ns, trst_n at +%0.2f ns",
                    offset[0], offset[1], offset[2]));
      fork
        begin
          #(offset[0]);
          rst_n = 1'b0;
          #(4.0 * period_ns);
          rst_n = 1'b1;
        end
        begin
          #(offset[1]);
          pulse_cfg_rst();
        end
        begin
          #(offset[2]);
          pulse_trst();
        end
      join
      links_flush();

      // an access in the first cycle after the last release
      reg_write_word(ADDR_LANE_COUNT + 6'd7, 32'd77);
      if (reg_start_wait != 0) begin
        report_error("the first transfer after the resets waited for reg_ack");
      end
      reg_expect(ADDR_LANE_COUNT + 6'd7, '1, 32'd77, "LANE_COUNT7 written right after the resets");
      reg_expect(ADDR_STATUS, '1, 32'h0, "STATUS after the resets");
      tap_idle(1);
      tap_expect_idcode("after the resets");
      run_batch(1 - round, 60000);
    end
  endtask

  // rst_n at a random point of the count, scatter and accumulate passes, with upd_valid and drn_ready
  // held high, each time followed by a full batch
  task automatic test_reset_links();
    string passes [3];
    string units [3];
    int cut;
    int target;
    int position;
    real delay;
    load_case(0, "workload");
    upd_stall_percent = 0;
    drn_stall_percent = 0;
    upd_steady = 1'b1;
    passes = '{"count", "scatter", "accumulate"};
    units = '{"update", "update", "sum"};

    for (int round = 0; round < 3; round++) begin
      cut = batch_slots.size();
      write_counts(0);
      hand_batch(0);
      say($sformatf("START of case workload, cut by rst_n in the %s pass", passes[round]));
      write_start();

      // lane 0's progress picks the cycle
      if (round < 2) begin
        target = pick(8, lane_count(0, 0) - 8);
        while (send_batch[0] == cut && (send_pass[0] < round || (send_pass[0] == round && send_item[0] < target))) begin
          @(posedge clk);
        end
        if (send_batch[0] != cut || send_pass[0] != round) begin
          fail_now($sformatf("lane 0 left the %s pass before update %0d", passes[round], target));
        end
        position = send_item[0];
      end else begin
        target = pick(0, RANGES - 1) * SCRATCH_ENTRIES + pick(2, SCRATCH_ENTRIES - 8);
        while (check_batch[0] == cut && check_index[0] < target) begin
          @(posedge clk);
        end
        if (check_batch[0] != cut) begin
          fail_now($sformatf("lane 0 ended its drain before sum %0d", target));
        end
        position = check_index[0];
      end

      delay = period_ns * real'(pick(4, 96)) / 100.0;
      say($sformatf("rst_n %0.3f ns after a clk edge, lane 0 at %s %0d of the %s pass",
                    delay, units[round], position, passes[round]));
      reset_clk_domain(delay);
      idle_check = 1'b0;
      say($sformatf("%0d update and %0d drain transfers at the first two clk edges after rst_n fell",
                    reset_edge_updates, reset_edge_sums));

      // the engine works again after the minimum reset
      run_batch(0, 20000);
    end
    upd_steady = 1'b0;
  endtask

  // TAP instructions and data registers
  task automatic test_tap();
    logic [SNAPSHOT_BITS-1:0] pattern;
    logic [SNAPSHOT_BITS-1:0] captured;
    logic [SNAPSHOT_BITS-1:0] first;
    logic [3:0] others [5];
    load_case(0, "workload");
    load_case(1, "zero");

    say("IDCODE after trst_n");
    tap_expect_idcode("after trst_n");

    say("BYPASS and unused codes");
    others = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b1010, 4'b0111};
    foreach (others[i]) begin
      tap_ir(others[i]);
      pattern = {5{next_random()}};
      tap_dr(24, pattern, captured);
      if (captured[23:0] !== {pattern[22:0], 1'b0}) begin
        report_error($sformatf("instruction %b: DR gave %06x for %06x, expected a one-bit delay after 0",
                               others[i], captured[23:0], pattern[23:0]));
      end
    end

    say("IDCODE after five TMS ones");
    tap_ir(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("after the TMS reset");
    tap_ir(IR_BYPASS);
    tap_ir(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");

    // scans that pass through the pause states keep their bits
    say("scans through Pause-IR and Pause-DR, and scans of no bits");
    tap_ir(IR_BYPASS);
    tap_ir_paused(IR_IDCODE);
    tap_dr_paused(captured);
    if (captured[31:0] !== IDCODE) begin
      report_error($sformatf("IDCODE read %08x through Pause-DR, expected %08x", captured[31:0], IDCODE));
    end

    // an IR scan of no bits updates the captured 0001, which is IDCODE
    tap_ir(IR_BYPASS);
    tap_empty_scans();
    tap_expect_idcode("after an IR scan of no bits");

    say("MBIST data register captures MBIST_DONE");
    tap_ir(IR_MBIST);
    tap_idle(8);
    tap_dr(1, '0, captured);
    tap_idle(8);
    if (captured[0] !== 1'b0) begin
      report_error("MBIST DR captured 1 before any MBIST run");
    end

    say("STATUS snapshot against the register port");
    reg_write_word(ADDR_LANE_COUNT + 6'd2, 32'd400);
    write_counts(1);
    hand_batch(1);
    write_start();
    wait_drained(1, 20000);
    clk_wait(16);
    reg_expect(ADDR_STATUS, '1, STATUS_BATCH_DONE | STATUS_COUNT_REFUSED, "STATUS before the snapshot");
    tap_snapshot(first);
    if (first[15:0] !== 16'(STATUS_BATCH_DONE | STATUS_COUNT_REFUSED) || first[SNAPSHOT_BITS-1:16] !== '0) begin
      report_error($sformatf("snapshot %040x, expected STATUS 0110 and clear MBIST results", first));
    end
    check_snapshot(first, "idle");

    // Update asks for a new snapshot, so the next Capture shows the change
    reg_write_word(ADDR_STATUS, STATUS_BATCH_DONE);
    tap_dr(SNAPSHOT_BITS, '0, captured);
    tap_idle(8);
    if (captured !== first) begin
      report_error($sformatf("Capture-DR gave %04x, expected the last snapshot %04x", captured[15:0], first[15:0]));
    end
    tap_dr(SNAPSHOT_BITS, '0, captured);
    tap_idle(8);
    if (captured[15:0] !== 16'(STATUS_COUNT_REFUSED)) begin
      report_error($sformatf("snapshot STATUS %04x after the update, expected 0100", captured[15:0]));
    end
    clear_status();

    // snapshot during a batch
    say("snapshot during a batch");
    drn_stall_percent = 50;
    write_counts(0);
    hand_batch(0);
    write_start();
    tap_ir(IR_STATUS);
    tap_idle(8);
    tap_dr(SNAPSHOT_BITS, '0, captured);
    tap_idle(8);
    if (captured[0] !== 1'b1) begin
      report_error($sformatf("snapshot STATUS %04x during a batch, expected BUSY", captured[15:0]));
    end
    wait_drained(2, 40000);
    finish_batch("workload");
    clear_status();
    drn_stall_percent = 0;

    // SCAN: a one-bit register, and Capture-IR still loads 0001
    say("SCAN instruction");
    tap_ir(IR_SCAN);
    pattern = {5{next_random()}};
    tap_dr(16, pattern, captured);
    if (captured[15:1] !== pattern[14:0]) begin
      report_error($sformatf("SCAN DR gave %04x for %04x, expected a one-bit delay", captured[15:0], pattern[15:0]));
    end
    tap_ir(IR_IDCODE);
    tap_expect_idcode("after SCAN");

    // test_mode moved the cfg_clk flops to clk, so reset both domains before using the port again
    pulse_cfg_rst();
    reset_clk_domain();
    idle_check = 1'b0;
    reg_write_word(ADDR_LANE_COUNT + 6'd9, 32'd99);
    reg_expect(ADDR_LANE_COUNT + 6'd9, '1, 32'd99, "LANE_COUNT9 after SCAN and resets");
    reg_expect(ADDR_STATUS, '1, 32'h0, "STATUS after SCAN and resets");
  endtask

  // MBIST through the TAP; returns the final snapshot
  task automatic mbist_run(output logic [SNAPSHOT_BITS-1:0] snapshot);
    logic [SNAPSHOT_BITS-1:0] captured;
    logic [31:0] status;
    realtime started;
    int polls;

    say("MBIST start through the TAP");
    tap_mbist_start();
    started = $realtime;

    // the links stay idle while MBIST runs; the bench stops driving them to save time
    links_on = 1'b0;
    idle_check = 1'b1;
    read_status(status);
    if (status[1] !== 1'b1 || status[2] !== 1'b0) begin
      report_error($sformatf("STATUS %08x after the MBIST start, expected MBIST_BUSY and no MBIST_DONE", status));
    end

    // START is refused while MBIST runs
    write_start();
    read_status(status);
    if (status[0] !== 1'b0 || status[9] !== 1'b1 || status[1] !== 1'b1) begin
      report_error($sformatf("STATUS %08x after START during MBIST, expected START_REFUSED", status));
    end

    // poll MBIST_DONE through the MBIST data register, closely from 180 us on
    polls = 0;
    #180000.0;
    do begin
      tap_dr(1, '0, captured);
      tap_idle(8);
      polls++;
      if (polls % 10 == 1 || captured[0] === 1'b1) begin
        say($sformatf("MBIST_DONE %0d after %0.1f us", captured[0], ($realtime - started) / 1000.0));
      end
      if (polls > 200) begin
        fail_now("MBIST did not finish in 250 us");
      end
      #1000.0;
    end while (captured[0] !== 1'b1);
    idle_check = 1'b0;
    links_on = 1'b1;

    read_status(status);
    if (status[1] !== 1'b0 || status[2] !== 1'b1) begin
      report_error($sformatf("STATUS %08x after MBIST, expected MBIST_DONE and no MBIST_BUSY", status));
    end
    tap_snapshot(snapshot);
    check_snapshot(snapshot, "after MBIST");
  endtask

  task automatic test_mbist();
    logic [SNAPSHOT_BITS-1:0] captured;
    logic [31:0] status;
    load_case(0, "workload");
    load_case(1, "light_a");

    // MBIST start during a batch is refused
    say("MBIST start during a batch");
    drn_stall_percent = 50;
    tap_ir(IR_MBIST);
    tap_idle(8);
    tap_dr_shift(1, 1, captured);
    tap_dr_pause();
    write_counts(0);
    hand_batch(0);
    write_start();
    reg_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS after START");
    tap_dr_resume_update();
    tap_idle(8);
    read_status(status);
    if (status[10] !== 1'b1 || status[1] !== 1'b0 || status[0] !== 1'b1) begin
      report_error($sformatf("STATUS %08x after an MBIST start during a batch, expected BUSY and MBIST_REFUSED", status));
    end
    wait_drained(1, 40000);
    finish_batch("workload");
    clear_status();
    drn_stall_percent = 0;

    mbist_run(captured);
    if (captured[3:2] !== 2'b11 || captured[31:16] !== 16'h0) begin
      report_error($sformatf("MBIST result: STATUS %04x MBIST_FAIL %04x, expected MBIST_DONE, MBIST_PASS and no failing bank",
                             captured[15:0], captured[31:16]));
    end else begin
      say("MBIST passed on every bank");
    end
    clear_status();

    // the banks work again after MBIST
    run_batch(1, 20000);
  endtask

  task automatic test_mbist_fault();
    logic [SNAPSHOT_BITS-1:0] captured;
    int fault_address;
    fault_address = 0;
    void'($value$plusargs("mem_fault_addr=%d", fault_address));
    say($sformatf("MBIST with a planted fault at address %0d of every bank", fault_address));
    mbist_run(captured);
    if (captured[3:2] !== 2'b01 || captured[31:16] !== 16'hFFFF) begin
      report_error($sformatf("MBIST result: STATUS %04x MBIST_FAIL %04x, expected MBIST_DONE, no MBIST_PASS and every bank failing",
                             captured[15:0], captured[31:16]));
    end
    for (int bank = 0; bank < LANES; bank++) begin
      if (captured[32+8*bank+:8] !== 8'(fault_address)) begin
        report_error($sformatf("bank %0d: first failing address %0d, expected %0d", bank, captured[32+8*bank+:8], fault_address));
      end
    end
    if (error_count == 0) begin
      say("every bank failed at the planted address");
    end
  endtask

  // a TAP request pending across rst_n with tck stopped, then START against an MBIST start
  task automatic test_pending();
    logic [SNAPSHOT_BITS-1:0] captured;
    logic [31:0] status;
    realtime aligned;
    real offset;
    int batches;
    int mbists;
    bit counts_lost;
    load_case(0, "light_a");

    // stop tck right after Update-DR of an MBIST start, with the handshake open
    say("MBIST start with tck stopped in its handshake, then rst_n");
    tap_ir(IR_MBIST);
    tap_idle(8);
    tap_dr_shift(1, 1, captured);
    tap_dr_update();
    tck_run = 1'b0;
    clk_wait(80);
    reg_expect(ADDR_STATUS, STATUS_MBIST_BUSY, STATUS_MBIST_BUSY, "STATUS after the MBIST start");
    reset_clk_domain();
    idle_check = 1'b0;
    for (int i = 0; i < 6; i++) begin
      reg_expect(ADDR_STATUS, '1, 32'h0, "STATUS after rst_n with the TAP request pending");
      clk_wait(100);
    end
    run_batch(0, 20000);

    // let the handshake finish; MBIST must still not run
    tck_run = 1'b1;
    tap_idle(16);
    reg_expect(ADDR_STATUS, '1, 32'h0, "STATUS once tck runs again");
    tap_dr(1, 1, captured);
    tap_idle(8);
    reg_expect(ADDR_STATUS, STATUS_MBIST_BUSY, STATUS_MBIST_BUSY, "STATUS after a new MBIST start");
    reset_clk_domain();
    idle_check = 1'b0;

    // START and an MBIST start over a sweep of offsets; exactly one of them runs
    say("START against an MBIST start, over a sweep of offsets");
    batches = 0;
    mbists = 0;
    counts_lost = 1'b1;
    for (int step = 0; step < 24; step++) begin
      offset = -2.5 + 1.25 * step;
      if (counts_lost) begin
        write_counts(0);
        counts_lost = 1'b0;
      end
      clear_status();

      // stop tck in Exit1-DR, so that its next rising edge enters Update-DR
      tap_dr_shift(1, 1, captured);
      tck_run = 1'b0;
      @(negedge tck);
      hand_batch(0);
      @(posedge cfg_clk);
      aligned = $realtime;
      fork
        begin
          repeat (7) @(posedge cfg_clk);
          write_start();
        end
        begin
          #(70.0 + offset - 10.0);
          tck_run = 1'b1;
          tap_idle(8);
        end
      join

      read_status(status);
      if ((status[0] || status[4]) && status[1]) begin
        report_error($sformatf("offset %0.2f ns: STATUS %08x, a batch and MBIST both run", offset, status));
      end else if (status[0] || status[4]) begin
        batches++;
        if (status[10] !== 1'b1 || status[9] !== 1'b0) begin
          report_error($sformatf("offset %0.2f ns: STATUS %08x, the batch runs but MBIST_REFUSED is not set alone", offset, status));
        end
        wait_drained(expect_slots.size(), 20000);
        finish_batch("light_a in the sweep");
      end else if (status[1]) begin
        mbists++;
        if (status[9] !== 1'b1 || status[10] !== 1'b0) begin
          report_error($sformatf("offset %0.2f ns: STATUS %08x, MBIST runs but START_REFUSED is not set alone", offset, status));
        end
        reset_clk_domain();
        idle_check = 1'b0;
        counts_lost = 1'b1;
      end else begin
        report_error($sformatf("offset %0.2f ns: STATUS %08x, neither START nor the MBIST start took effect", offset, status));
      end
    end
    say($sformatf("sweep: START won %0d times, the MBIST start %0d times", batches, mbists));
    if (batches == 0 || mbists == 0) begin
      report_error("the sweep did not cross from one outcome to the other");
    end
  endtask

  // Run selection

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    watchdog_ns = (test_name == "mbist" || test_name == "mbist_fault") ? 450000.0 : 250000.0;
    error_count = 0;
    clk_cycles = 0;
    tck_run = 1'b1;

    // quiet inputs
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // quiet bench state
    links_on = 1'b0;
    fabric_restart = 1'b0;
    upd_stall_percent = 0;
    drn_stall_percent = 0;
    upd_junk = 1'b0;
    upd_gap = 1'b0;
    upd_steady = 1'b0;
    ready_stall_cycles = 0;
    drain_hold = 1'b0;
    drain_lane_hold = '0;
    idle_check = 1'b0;
    drain_held = '0;
    reset_quiet = 0;
    scatter_transfers = 0;
    sums_exact = 0;
    sums_bound = 0;
    sums_unchecked = 0;
    last_drain_cycle = 0;
    last_drain_time = 0.0;
    last_scatter_time = 0.0;
    request_cycle = 0;
    reg_cut = 1'b0;
    reg_start_wait = 0;
    links_flush();

    say($sformatf("test %s, seed %0d, clk period %0.3f ns, %0d ranges of %0d entries",
                  test_name, seed, period_ns, RANGES, SCRATCH_ENTRIES));
    if (RANGES * LANES * SCRATCH_ENTRIES > EXPECT_WORDS) begin
      fail_now("the case layout has no room for this many sums");
    end
    initial_reset();

    if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "random") begin
      test_random();
    end else if (test_name == "skew") begin
      test_skew();
    end else if (test_name == "special") begin
      test_special();
    end else if (test_name == "drain") begin
      test_drain();
    end else if (test_name == "regs") begin
      test_regs();
    end else if (test_name == "reset_alone") begin
      test_reset_alone();
    end else if (test_name == "reset_all") begin
      test_reset_all();
    end else if (test_name == "reset_links") begin
      test_reset_links();
    end else if (test_name == "tap") begin
      test_tap();
    end else if (test_name == "mbist") begin
      test_mbist();
    end else if (test_name == "mbist_fault") begin
      test_mbist_fault();
    end else if (test_name == "pending") begin
      test_pending();
    end else begin
      fail_now($sformatf("unknown test %s", test_name));
    end
    finish_test();
  end

endmodule
