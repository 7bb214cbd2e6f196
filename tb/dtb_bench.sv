`timescale 1ns/1ps

// Stimulus, checks and runs of the testbench, driven by dtb_tb once per clock edge
package dtb_bench_pkg;
  import dtb_ref_pkg::*;

  // checks of AHB requests
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_ERROR = 2;
  localparam int CHECK_VALUE = 3;
  localparam int CHECK_REGISTER = 4;
  localparam int CHECK_COUNTER = 5;
  localparam int CHECK_ZERO_WAIT = 6;
  localparam int CHECK_STATUS_DOWN = 7;

  // AHB agent requests and modes
  localparam int REQUEST_TRANSFER = 0;
  localparam int REQUEST_SETTLE = 1;
  localparam int REQUEST_FAB_RESET = 2;
  localparam int AGENT_NORMAL = 0;
  localparam int AGENT_RESET = 1;
  localparam int AGENT_SETTLE_WAIT = 2;
  localparam int AGENT_SETTLE_POLL = 3;
  localparam int AGENT_SETTLE_TAIL = 4;


  typedef struct {
    int        cycle;
    int        thread;
    bit [3:0]  mask;
    bit        first;
    bit        last;
    bit [11:0] tag;
    int        slot;
  } seen_group_t;

  // one flush of a latency pattern: cycle offset, threads named, threads with micro-ops
  typedef struct {
    int       offset;
    bit [7:0] threads;
    bit [7:0] uops;
  } pattern_flush_t;

  // a flush of whichever thread the arbiter grants in cycle 'offset', 'delay' cycles later
  typedef struct {
    int offset;
    int delay;
    bit uops;
  } pattern_cut_t;

  // results of one family of latency patterns
  typedef struct {
    string name;
    int    patterns;
    int    lost_grants;
    int    past_bound;
    int    largest_any;
    string pattern_any;
    int    largest_uop;
    string pattern_uop;
    int    histogram [32];
  } pattern_tally_t;

  // AHB pins and fab_rst_n for one fabric cycle
  typedef struct {
    bit        select;
    bit [11:0] address;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [2:0]  burst;
    bit [31:0] wdata;
    bit        reset_n;
  } ahb_pins_t;

  class dtb_bench;
    event tick;
    dtb_ref_model model;
    dtb_random rng;
    string test_name;
    int unsigned seed;
    real core_period;

    // core side
    int cyc;
    bit checks_on;
    bit traffic_on;
    port_in_t next_in;
    logic [7:0] stall_before;
    int reset_cycle;
    bit [11:0] next_tag [THREADS];
    logic [7:0] stall_ring [64];
    seen_group_t seen_log[$];
    int error_limit;

    // core reset requests, carried out by dtb_tb between clock edges
    real reset_offset;
    real reset_hold;
    bit reset_release;
    real release_offset;

    // traffic mix of the random generator, in percent
    int mix_enqueue;
    int mix_full;
    int mix_retire;
    int mix_empty_retire;
    int mix_flush;
    int mix_replay;
    int mix_multi;
    bit [7:0] mix_threads;

    // AHB agent
    dtb_ahb_request ahb_queue[$];
    dtb_ahb_request ahb_address_phase;
    dtb_ahb_request ahb_data_phase;
    dtb_ahb_request agent_request;
    dtb_ahb_request deferred[$];
    int agent_mode;
    int agent_count;
    int settle_polls;
    int fab_cycle;
    bit fab_checks_on;
    bit error_first;
    ahb_pins_t pins;
    real fab_previous;

    // fabric reset timed against the first core_clk edge of the next core reset
    dtb_ahb_request timed_fab_reset;
    real core_reset_edge;

    // scan shift: tester clocks requested from dtb_tb, scan pins driven with the core inputs
    bit shift_clocks;
    bit tester_clock;
    bit scan_enable;
    bit [33:0] scan_data;
    bit state_lost;

    function new(string name, int unsigned seed_value, real period);
      test_name = name;
      seed = seed_value;
      core_period = period;
      rng = new(seed_value);
      model = new();
      cyc = 100;
      error_limit = 30;
      checks_on = 1'b0;
      traffic_on = 1'b0;
      stall_before = 8'hFF;
      reset_cycle = 100;
      for (int t = 0; t < THREADS; t++) next_tag[t] = 12'(rng.below(4096));
      for (int i = 0; i < 64; i++) stall_ring[i] = 8'hFF;
      reset_offset = 0.3;
      reset_hold = 0.0;
      reset_release = 1'b0;
      release_offset = 0.37;
      mix_enqueue = 70;
      mix_full = 70;
      mix_retire = 50;
      mix_empty_retire = 5;
      mix_flush = 4;
      mix_replay = 70;
      mix_multi = 25;
      mix_threads = 8'hFF;
      ahb_address_phase = null;
      ahb_data_phase = null;
      fab_cycle = 0;
      fab_checks_on = 1'b0;
      error_first = 1'b0;
      settle_polls = 0;
      fab_previous = 0.0;
      timed_fab_reset = null;
      core_reset_edge = -1.0;
      shift_clocks = 1'b0;
      tester_clock = 1'b0;
      scan_enable = 1'b0;
      scan_data = '0;
      state_lost = 1'b0;
      pins = '{default: '0};
      pins.size = 3'b010;

      // fabric reset from the start, released by the agent
      agent_request = new();
      agent_request.kind = REQUEST_FAB_RESET;
      agent_mode = AGENT_RESET;
      agent_count = 4;
      next_in = idle_in();
    endfunction

    function void fail(string text);
      model.fail(cyc, text);
    endfunction

    function port_in_t idle_in();
      port_in_t port;
      port = '{default: '0};
      port.dec_thread = 3'(rng.below(8));
      port.dec_mask = 4'(rng.below(16));
      port.dec_tag = 12'(rng.next());
      port.dec_uop = {8{rng.next()}};
      port.fl_replay = 8'(rng.next());
      port.fl_tag = {rng.next(), 32'(rng.next())};
      port.fl_slot = 16'(rng.next());
      port.ret_thread = 3'(rng.below(8));
      return port;
    endfunction

    function void finish_run();
      int unsigned totals [COUNTERS];

      model.check_latency(cyc, 1'b1);
      model.check_flushes_resolved(cyc);
      for (int k = 0; k < COUNTERS; k++) begin
        totals[k] = 0;
        for (int t = 0; t < THREADS; t++) totals[k] += model.counts[t][k];
      end
      $display("test %s seed %0d: %0d cycles, %0d replay groups checked, %0d memory-ordering flush cycles",
               test_name, seed, cyc - 100, model.replay_groups_seen, model.records.size());
      $display("counters since the last core reset: enqueued %0d, dropped %0d, flushes %0d, replayed %0d, unmatched %0d, empty retirements %0d",
               totals[CNT_ENQUEUED], totals[CNT_DROPPED], totals[CNT_FLUSHES], totals[CNT_REPLAYED],
               totals[CNT_UNMATCHED], totals[CNT_EMPTY_RETIRE]);
      $display("memory-ordering flushes: %0d judged, %0d past %0d cycles to a first group, %0d to a first micro-op, %0d with a grant of c+6 lost",
               model.flushes_judged, model.past_bound_any, LATENCY_BOUND, model.past_bound_uop, model.lost_grants);
      $display("memory-ordering flushes without a first group: %0d, without a first micro-op: %0d",
               model.without_group, model.without_uop_group);
      $display("largest latency from a memory-ordering flush: %0d cycles to its first group, %0d to its first micro-op",
               model.max_flush_to_replay, model.max_flush_to_first_uop);
      if (model.max_flush_to_replay >= 0) $display("FIGURE flush_to_replay_cycles %0d", model.max_flush_to_replay);
      if (model.max_flush_to_first_uop >= 0) $display("FIGURE flush_to_first_uop_cycles %0d", model.max_flush_to_first_uop);
      if (model.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("test %s seed %0d: %0d errors", test_name, seed, model.errors);
        $display("BENCH FAIL");
        $error("dtb_tb: %0d errors", model.errors);
      end
      $finish;
    endfunction

    // one core cycle at the falling edge, from this cycle's outputs to its inputs
    function port_in_t core_step(logic ready, logic [7:0] stall, replay_port_t seen, bit rst_at_edge);
      port_in_t port;

      // From scan shift until the core reset that follows it the outputs mean nothing, so
      // they are not judged and every valid input stays low.
      if (state_lost) begin
        cyc++;
        scan_data = scan_enable ? 34'(rng.next()) : '0;
        return idle_in();
      end

      if (traffic_on) generate_traffic();
      cyc++;
      stall_ring[cyc % 64] = stall;

      if (checks_on) begin
        // reset behaviour at the ports
        if ((!rst_at_edge || cyc == reset_cycle + 1) && ready !== 1'b0) fail("dec_ready not low in core reset");
        if (ready === 1'b0 && stall !== 8'h00) fail($sformatf("dec_stall %b, not all zeros while dec_ready is low", stall));
        if (model.down && ready === 1'b1 && rst_at_edge && cyc > reset_cycle + 1) model.leave_reset(cyc);
        else if (!model.down && ready !== 1'b1) fail($sformatf("dec_ready %b outside a core reset", ready));

        model.check_replay(cyc, seen);
        model.check_latency(cyc);
        if (seen.valid === 1'b1)
          seen_log.push_back('{cyc, int'(seen.thread), seen.mask, seen.first, seen.last, seen.tag, int'(seen.slot)});
        if (!model.down && ready === 1'b1) model.check_stall(cyc, stall, (cyc - model.up_cycle) < 4);
      end

      port = next_in;
      model.arbiter_step(cyc);
      model.apply_port(cyc, port, ready === 1'b1, stall_before);
      stall_before = stall;
      next_in = idle_in();

      if (model.errors > error_limit) begin
        $display("too many errors, run stopped");
        finish_run();
      end
      return port;
    endfunction

    function void core_reset_asserted();
      model.enter_reset(cyc);
      reset_cycle = cyc;
      core_reset_edge = $realtime + core_period * ((reset_offset < 0.5) ? 0.5 - reset_offset : 1.5 - reset_offset);
    endfunction

    task cycle();
      @(tick);
    endtask

    // decoder, flush source and retirement unit

    function void add_group(ref port_in_t port, input int thread, bit [3:0] mask);
      port.dec_valid = 1'b1;
      port.dec_thread = 3'(thread);
      port.dec_mask = mask;
      port.dec_tag = next_tag[thread];
      port.dec_uop = rng.wide();
      next_tag[thread] = next_tag[thread] + ((rng.below(16) == 0) ? 12'd3 : 12'd1);
    endfunction

    function void add_flush(ref port_in_t port, input int thread, bit replay, bit [11:0] tag, int slot);
      port.fl_valid[thread] = 1'b1;
      port.fl_replay[thread] = replay;
      port.fl_tag[12*thread +: 12] = tag;
      port.fl_slot[2*thread +: 2] = 2'(slot);
    endfunction

    function void add_retire(ref port_in_t port, input int thread);
      port.ret_valid = 1'b1;
      port.ret_thread = 3'(thread);
    endfunction

    function bit may_decode(int thread);
      return stall_before[thread] === 1'b0 && !model.replaying(thread, cyc + 1);
    endfunction

    function bit [11:0] unmatched_tag(int thread);
      bit [11:0] value;
      dtb_partition part = model.partition[thread];
      do value = next_tag[thread] + 12'd1024 + 12'(rng.below(2048));
      while (part.find(value) >= 0 || (part.last_freed_valid && part.last_freed_tag == value));
      return value;
    endfunction

    function bit [11:0] tag_at(int thread, int offset);
      dtb_partition part = model.partition[thread];
      return part.tag[part.row(offset)];
    endfunction

    // one random flush of a thread
    function void random_flush(ref port_in_t port, input int thread);
      dtb_partition part = model.partition[thread];
      int choice = rng.below(100);
      bit replay = rng.percent(mix_replay);
      bit [11:0] tag;
      int slot = rng.below(4);
      bit found = 1'b0;

      if (choice < 14 && part.last_freed_valid) begin
        tag = part.last_freed_tag;
        found = 1'b1;
      end else if (choice >= 24 && part.count > 0) begin
        for (int attempt = 0; attempt < 4 && !found; attempt++) begin
          int offset = (choice < 40 && attempt == 0) ? part.count - 1 : rng.below(part.count);
          int top_slot = part.last_slot(offset);
          slot = (choice < 40 || rng.percent(30)) ? top_slot : rng.below(top_slot + 1);
          if (part.nameable(offset, slot)) begin
            tag = tag_at(thread, offset);
            found = 1'b1;
          end
        end
      end
      if (!found) tag = unmatched_tag(thread);

      // Leave out a flush of the retiring row or of the row freed before it in a cycle of
      // retirement: the first is the frozen erratum, the second cannot happen in a core.
      if (port.ret_valid && port.ret_thread == thread) begin
        if (part.count > 0 && tag == part.tag[part.head]) return;
        if (part.last_freed_valid && tag == part.last_freed_tag) return;
      end
      add_flush(port, thread, replay, tag, slot);
    endfunction

    function void generate_traffic();
      port_in_t port = idle_in();
      int start;

      // retirement, one row per cycle, only of rows that rename holds whole
      if (rng.percent(mix_retire)) begin
        start = rng.below(THREADS);
        for (int i = 0; i < THREADS && !port.ret_valid; i++) begin
          int t = (start + i) % THREADS;
          if (mix_threads[t] && model.partition[t].retirable()) add_retire(port, t);
        end
        if (!port.ret_valid && rng.percent(mix_empty_retire)) begin
          for (int i = 0; i < THREADS && !port.ret_valid; i++) begin
            int t = (start + i) % THREADS;
            if (model.partition[t].count == 0) add_retire(port, t);
          end
        end
      end

      // flush of one, a few or all threads
      if (rng.percent(mix_flush)) begin
        int threads = 1;
        if (rng.percent(mix_multi)) threads = rng.percent(30) ? THREADS : 2 + rng.below(2);
        start = rng.below(THREADS);
        for (int i = 0; i < threads; i++)
          if (threads == THREADS || mix_threads[(start + i) % THREADS]) random_flush(port, (start + i) % THREADS);
      end

      // decode group of a thread that the link rules allow
      if (rng.percent(mix_enqueue)) begin
        start = rng.below(THREADS);
        for (int i = 0; i < THREADS; i++) begin
          int t = (start + i) % THREADS;
          if (mix_threads[t] && may_decode(t)) begin
            bit [3:0] mask = 4'b1111;
            if (!rng.percent(mix_full)) mask = (4'b0001 << (rng.below(3) + 1)) - 4'b0001;
            add_group(port, t, mask);
            break;
          end
        end
      end

      next_in = port;
    endfunction

    // directed-test tasks

    task send(port_in_t port);
      next_in = port;
      cycle();
    endtask

    task idle(int cycles);
      repeat (cycles) cycle();
    endtask

    // decode groups of one thread whenever the link rules allow, until all are taken
    task fill(int thread, int groups, bit [3:0] mask);
      int guard = 0;
      while (groups > 0) begin
        if (may_decode(thread)) begin
          port_in_t port = idle_in();
          add_group(port, thread, mask);
          next_in = port;
          groups--;
        end
        cycle();
        if (++guard > 2000) begin
          fail($sformatf("thread %0d never accepted its groups", thread));
          return;
        end
      end
      idle(2);
    endtask

    task wait_idle(int extra);
      int guard = 0;
      while (!model.idle()) begin
        cycle();
        if (++guard > 6000) begin
          fail("replays never drained");
          break;
        end
      end
      idle(extra);
    endtask

    task retire_all(int thread);
      int guard = 0;
      while (model.partition[thread].count > 0) begin
        if (model.partition[thread].retirable()) begin
          port_in_t port = idle_in();
          add_retire(port, thread);
          next_in = port;
        end
        cycle();
        if (++guard > 2000) begin
          fail($sformatf("thread %0d never drained", thread));
          return;
        end
      end
      idle(2);
    endtask

    task retire(int thread, int rows);
      repeat (rows) begin
        port_in_t port = idle_in();
        add_retire(port, thread);
        send(port);
      end
    endtask

    // all eight threads at once

    function void flush_each(ref port_in_t port, input bit replay, bit [11:0] tags [THREADS], int slots [THREADS]);
      for (int t = 0; t < THREADS; t++) add_flush(port, t, replay, tags[t], slots[t]);
    endfunction

    task send_flushes(bit replay, bit [11:0] tags [THREADS], int slots [THREADS]);
      port_in_t port = idle_in();
      flush_each(port, replay, tags, slots);
      send(port);
    endtask

    function void tags_at(int offset, output bit [11:0] tags [THREADS]);
      for (int t = 0; t < THREADS; t++) tags[t] = tag_at(t, offset);
    endfunction

    // every thread takes 'groups' more groups, one group per cycle, threads in turn
    task enqueue_each(int groups, bit [3:0] mask = 4'b1111);
      int left [THREADS];
      int pending = THREADS * groups;
      int turn = 0;
      int guard = 0;
      foreach (left[t]) left[t] = groups;
      while (pending > 0) begin
        port_in_t port = idle_in();
        for (int i = 0; i < THREADS && !port.dec_valid; i++) begin
          int t = (turn + i) % THREADS;
          if (left[t] > 0 && may_decode(t)) begin
            add_group(port, t, mask);
            left[t]--;
            pending--;
            turn = t + 1;
          end
        end
        send(port);
        if (++guard > 4000) begin
          fail("threads never accepted their groups");
          return;
        end
      end
    endtask

    // the oldest 'rows' rows of every thread, one retirement per cycle
    task retire_each(int rows);
      int left [THREADS];
      int pending = 0;
      int turn = 0;
      int guard = 0;
      foreach (left[t]) begin
        left[t] = (rows < model.partition[t].count) ? rows : model.partition[t].count;
        pending += left[t];
      end
      while (pending > 0) begin
        port_in_t port = idle_in();
        for (int i = 0; i < THREADS && !port.ret_valid; i++) begin
          int t = (turn + i) % THREADS;
          if (left[t] > 0 && model.partition[t].retirable()) begin
            add_retire(port, t);
            left[t]--;
            pending--;
            turn = t + 1;
          end
        end
        send(port);
        if (++guard > 4000) begin
          fail("threads never retired their rows");
          return;
        end
      end
      idle(2);
    endtask

    // every thread empty with its head at row 'target'
    task move_heads(int target);
      int turn = 0;
      int guard = 0;
      forever begin
        port_in_t port = idle_in();
        bit done = 1'b1;
        for (int i = 0; i < THREADS; i++) begin
          int t = (turn + i) % THREADS;
          dtb_partition part = model.partition[t];
          int tail = (part.head + part.count) % ROWS;
          if (part.count > 0 || tail != target) done = 1'b0;
          if (!port.ret_valid && part.retirable()) add_retire(port, t);
          if (!port.dec_valid && tail != target && part.count < 8 && may_decode(t)) add_group(port, t, 4'b1111);
        end
        if (done) break;
        turn++;
        send(port);
        if (++guard > 4000) begin
          fail($sformatf("heads never reached row %0d", target));
          return;
        end
      end
      idle(2);
    endtask

    function void expect_group(int when, int thread, bit [3:0] mask, bit first, bit last,
                                         bit [11:0] tag, int slot, string what);
      foreach (seen_log[i]) begin
        if (seen_log[i].cycle == when) begin
          if (seen_log[i].thread != thread || seen_log[i].mask != mask || seen_log[i].first != first
              || seen_log[i].last != last || seen_log[i].tag != tag || seen_log[i].slot != slot)
            fail($sformatf("%s: cycle %0d expected thread %0d mask %b first %b last %b tag %h slot %0d, seen thread %0d mask %b first %b last %b tag %h slot %0d",
                           what, when, thread, mask, first, last, tag, slot, seen_log[i].thread, seen_log[i].mask,
                           seen_log[i].first, seen_log[i].last, seen_log[i].tag, seen_log[i].slot));
          return;
        end
      end
      fail($sformatf("%s: no group in cycle %0d", what, when));
    endfunction

    function void expect_no_group(int from, int to, int thread, string what);
      foreach (seen_log[i])
        if (seen_log[i].cycle >= from && seen_log[i].cycle <= to && seen_log[i].thread == thread)
          fail($sformatf("%s: unexpected group of thread %0d in cycle %0d", what, thread, seen_log[i].cycle));
    endfunction

    function int groups_of(int thread, int from, int to);
      int found = 0;
      foreach (seen_log[i])
        if (seen_log[i].cycle >= from && seen_log[i].cycle <= to && seen_log[i].thread == thread) found++;
      return found;
    endfunction

    function void expect_stall(int when, int thread, bit value, string what);
      if (cyc - when >= 64 || when > cyc) fail($sformatf("%s: cycle %0d out of the stall log", what, when));
      else if (stall_ring[when % 64][thread] !== value)
        fail($sformatf("%s: dec_stall[%0d] in cycle %0d is %b, expected %b", what, thread, when,
                       stall_ring[when % 64][thread], value));
    endfunction

    // AHB-Lite agent on fab_clk

    function dtb_ahb_request ahb_write(bit [11:0] address, bit [31:0] data, int check = CHECK_OKAY);
      dtb_ahb_request request = new();
      request.write = 1'b1;
      request.address = address;
      request.wdata = data;
      request.check = check;
      ahb_queue.push_back(request);
      return request;
    endfunction

    function dtb_ahb_request ahb_read(bit [11:0] address, int check = CHECK_REGISTER, bit [31:0] expected = '0);
      dtb_ahb_request request = new();
      request.address = address;
      request.check = check;
      request.expected = expected;
      ahb_queue.push_back(request);
      return request;
    endfunction

    function dtb_ahb_request ahb_counter(int thread, int counter, int check = CHECK_COUNTER);
      dtb_ahb_request request = ahb_read(counter_address(thread, counter), check);
      request.counter_thread = thread;
      request.counter_number = counter;
      return request;
    endfunction

    function dtb_ahb_request ahb_special(int kind, int length);
      dtb_ahb_request request = new();
      request.kind = kind;
      request.length = length;
      ahb_queue.push_back(request);
      return request;
    endfunction

    task ahb_wait(dtb_ahb_request request);
      int guard = 0;
      while (!request.done) begin
        cycle();
        if (++guard > 8000) begin
          fail($sformatf("AHB request at %h never completed", request.address));
          return;
        end
      end
    endtask

    task settle();
      ahb_wait(ahb_special(REQUEST_SETTLE, 0));
    endtask

    task configure(bit [7:0] enable, bit [31:0] watermark);
      void'(ahb_write(ADDR_ENABLE, {24'd0, enable}));
      void'(ahb_write(ADDR_WATERMARK, watermark));
      settle();
    endtask

    // every counter, once the core is quiet, must equal the model's
    task check_counters();
      dtb_ahb_request last;
      for (int t = 0; t < THREADS; t++)
        for (int k = 0; k < COUNTERS; k++) last = ahb_counter(t, k);
      ahb_wait(last);
      idle(4);
    endtask

    function void agent_finish(dtb_ahb_request request, logic response, logic [31:0] data);
      request.rdata = data;
      request.error = response;
      request.done = 1'b1;

      if (request.kind == REQUEST_SETTLE) begin
        if (response === 1'b0 && data[1:0] === 2'b00) begin
          agent_mode = AGENT_SETTLE_TAIL;
          agent_count = 3;
        end else if (++settle_polls > 400) begin
          fail("configuration transfer never completed (STATUS)");
          agent_mode = AGENT_SETTLE_TAIL;
          agent_count = 3;
        end
        return;
      end

      case (request.check)
        CHECK_OKAY:
          if (response !== 1'b0) fail($sformatf("AHB %s at %h: ERROR, expected OKAY", request.write ? "write" : "read", request.address));
        CHECK_ERROR:
          if (response !== 1'b1) fail($sformatf("AHB %s at %h: OKAY, expected ERROR", request.write ? "write" : "read", request.address));
        CHECK_VALUE:
          if (response !== 1'b0 || data !== request.expected)
            fail($sformatf("AHB read at %h: %h resp %b, expected %h", request.address, data, response, request.expected));
        CHECK_REGISTER:
          if (response !== 1'b0 || data !== model.register_value(request.address))
            fail($sformatf("AHB read at %h: %h resp %b, expected %h", request.address, data, response,
                           model.register_value(request.address)));
        CHECK_COUNTER:
          if (response !== 1'b0) fail($sformatf("AHB counter read at %h: ERROR", request.address));
          else deferred.push_back(request);
        CHECK_ZERO_WAIT:
          if (response !== 1'b0 || request.waits != 0)
            fail($sformatf("AHB idle or unselected transfer at %h: resp %b after %0d wait states", request.address, response, request.waits));
        CHECK_STATUS_DOWN:
          if (response !== 1'b0 || data[0] !== 1'b1)
            fail($sformatf("STATUS %h resp %b in core reset, bit 0 expected high", data, response));
        default: ;
      endcase
    endfunction

    function void agent_accept(dtb_ahb_request request);
      request.address_cycle = cyc;
      if (request.counter_thread >= 0)
        request.lower = model.counter_at(cyc - 8, request.counter_thread, request.counter_number);
      if (request.write && request.select && request.trans[1] && request.size == 3'b010)
        model.fabric_write(request.address, request.wdata);
    endfunction

    // next address phase, or null for IDLE; special requests start only on an idle bus
    function dtb_ahb_request agent_next();
      dtb_ahb_request front;

      case (agent_mode)
        AGENT_RESET: begin
          if (--agent_count > 0) return null;
          pins.reset_n = 1'b1;
          agent_request.done = 1'b1;
          agent_mode = AGENT_NORMAL;
        end
        AGENT_SETTLE_WAIT: begin
          if (--agent_count > 0) return null;
          agent_mode = AGENT_SETTLE_POLL;
          return agent_request;
        end
        AGENT_SETTLE_POLL: begin
          if (!agent_request.done) return null;
          agent_request.done = 1'b0;
          return agent_request;
        end
        AGENT_SETTLE_TAIL: begin
          if (--agent_count > 0) return null;
          model.config_settled();
          agent_request.done = 1'b1;
          agent_mode = AGENT_NORMAL;
          return null;
        end
        default: ;
      endcase

      if (ahb_queue.size() == 0) return null;
      front = ahb_queue[0];
      if (front.kind == REQUEST_TRANSFER) return ahb_queue.pop_front();
      if (ahb_data_phase != null) return null;

      agent_request = ahb_queue.pop_front();
      if (agent_request.kind == REQUEST_FAB_RESET) begin
        pins.reset_n = 1'b0;
        model.fabric_reset();
        agent_mode = AGENT_RESET;
        agent_count = agent_request.length + 1;
      end else begin
        agent_request.address = ADDR_STATUS;
        agent_request.check = CHECK_NONE;
        agent_mode = AGENT_SETTLE_WAIT;
        agent_count = 12;
        settle_polls = 0;
      end
      return null;
    endfunction

    function void agent_drive(dtb_ahb_request request);
      if (request == null) begin
        pins.select = rng.percent(50);
        pins.trans = 2'b00;
        pins.address = 12'(rng.next());
        pins.write = rng.percent(50);
        pins.size = 3'b010;
        pins.burst = 3'b000;
      end else begin
        pins.select = request.select;
        pins.trans = request.trans;
        pins.address = request.address;
        pins.write = request.write;
        pins.size = request.size;
        pins.burst = (request.trans == 2'b01) ? 3'b001 : 3'b000;
      end
    endfunction

    function bit read_phase(dtb_ahb_request request);
      if (request == null) return 1'b0;
      return !request.write && request.select && request.trans[1];
    endfunction

    // one fabric cycle, at the falling edge of fab_clk
    function ahb_pins_t fab_step(logic ready, logic response, logic [31:0] data, bit rst_at_edge);
      dtb_ahb_request request;
      int unsigned upper;

      fab_cycle++;

      // no transfer while the state is lost to scan shift
      if (state_lost) begin
        pins.select = 1'b0;
        pins.trans = 2'b00;
        return pins;
      end

      // bus checks
      if (!rst_at_edge) fab_checks_on = 1'b1;
      if (fab_checks_on) begin
        if (!rst_at_edge) begin
          if (ready !== 1'b1 || response !== 1'b0)
            fail($sformatf("AHB in fabric reset: hreadyout %b hresp %b, expected 1 and 0", ready, response));
        end else begin
          if (ready !== 1'b0 && ready !== 1'b1) fail("ahb_hreadyout unknown");
          if (response !== 1'b0 && response !== 1'b1) fail("ahb_hresp unknown");
        end
        if (error_first) begin
          if (ready !== 1'b1 || response !== 1'b1) fail("ERROR response without its second cycle");
          error_first = 1'b0;
        end else if (response === 1'b1) begin
          if (ready !== 1'b0) fail("ERROR response without its first cycle");
          error_first = 1'b1;
        end
        if (data !== 32'd0 && !read_phase(ahb_data_phase))
          fail($sformatf("ahb_hrdata %h outside the data phase of a read", data));
      end

      // counter reads: upper bound two core cycles after the data phase
      while (deferred.size() != 0) begin
        request = deferred.pop_front();
        upper = model.counts[request.counter_thread][request.counter_number];
        if (!model.down && (request.rdata < request.lower || request.rdata > upper))
          fail($sformatf("COUNT_%0d_%0d read %0d, expected %0d to %0d", request.counter_thread,
                         request.counter_number, request.rdata, request.lower, upper));
      end

      // The timed fabric reset is driven after the first fab_clk edge that follows the
      // core reset's first edge, so that fab_clk samples it before the fabric can act on the flag.
      if (timed_fab_reset != null && core_reset_edge > 0.0 && (fab_previous + $realtime) / 2.0 > core_reset_edge) begin
        if (agent_mode != AGENT_NORMAL || ahb_address_phase != null || ahb_data_phase != null) begin
          fail("timed fabric reset on a busy bus");
          timed_fab_reset.done = 1'b1;
        end else begin
          agent_request = timed_fab_reset;
          pins.reset_n = 1'b0;
          model.fabric_reset_after_core_reset();
          agent_mode = AGENT_RESET;
          agent_count = agent_request.length + 1;
        end
        timed_fab_reset = null;
      end
      fab_previous = $realtime;

      // data phase and next address phase
      pins.wdata = 32'(rng.next());
      if (ahb_data_phase != null)
        if (ahb_data_phase.write) pins.wdata = ahb_data_phase.wdata;
      if (ahb_address_phase == null) ahb_address_phase = agent_next();
      agent_drive(ahb_address_phase);

      if (ready === 1'b1) begin
        if (ahb_data_phase != null) agent_finish(ahb_data_phase, response, data);
        ahb_data_phase = ahb_address_phase;
        ahb_address_phase = null;
        if (ahb_data_phase != null) agent_accept(ahb_data_phase);
      end else if (ahb_data_phase != null) begin
        if (++ahb_data_phase.waits > 400) begin
          fail($sformatf("AHB data phase at %h held for 400 cycles", ahb_data_phase.address));
          ahb_data_phase.done = 1'b1;
          ahb_data_phase = null;
        end
      end
      return pins;
    endfunction

    // start-up, shared by every run

    task start_up();
      for (int t = 0; t < THREADS; t++) next_tag[t] = 12'(rng.below(4096));
      next_in = idle_in();
      idle(3);
      checks_on = 1'b1;
      idle(5);
      release_offset = 0.37;
      reset_release = 1'b1;
      idle(9);
      if (model.down) fail("dec_ready did not rise after the core reset");
      settle();
      void'(ahb_read(ADDR_ENABLE));
      void'(ahb_read(ADDR_WATERMARK));
      ahb_wait(ahb_read(ADDR_STATUS, CHECK_VALUE, 32'd0));
    endtask

    // one thread flat out with no retirement fills to the watermark and no further
    task fill_check(int thread, int watermark, string what);
      bit [7:0] threads = mix_threads;
      bit was_on = traffic_on;
      int rows;

      traffic_on = 1'b0;
      wait_idle(4);
      retire_all(thread);
      mix_threads = 8'd1 << thread;
      set_mix(100, 100, 0, 0, 70, 0);
      traffic_on = 1'b1;
      idle(150);
      traffic_on = 1'b0;
      idle(4);
      rows = model.partition[thread].count;
      if (rows < ROWS - watermark - 2 || rows > ROWS - watermark + 2)
        fail($sformatf("%s: thread %0d filled %0d rows with watermark %0d", what, thread, rows, watermark));
      retire_all(thread);
      mix_threads = threads;
      set_mix(85, 70, 60, 5, 70, 20);
      traffic_on = was_on;
    endtask

    task end_checks();
      traffic_on = 1'b0;
      wait_idle(20);
      check_counters();
      finish_run();
    endtask

    function void set_mix(int enqueue, int full, int retire, int flush, int replay, int multi);
      mix_enqueue = enqueue;
      mix_full = full;
      mix_retire = retire;
      mix_flush = flush;
      mix_replay = replay;
      mix_multi = multi;
    endfunction

    // workload: figures and power activity

    function real replay_rate(int from);
      int first = -1;
      int last = -1;
      int uops = 0;
      foreach (seen_log[i]) begin
        if (seen_log[i].cycle <= from) continue;
        if (first < 0) first = seen_log[i].cycle;
        last = seen_log[i].cycle;
        uops += $countones(seen_log[i].mask);
      end
      if (first < 0) return 0.0;
      return real'(uops) / real'(last - first + 1);
    endfunction

    task test_workload();
      int rows = 44;
      int first_cycle;
      int accepted = 0;
      int flush_cycle;
      real enqueue_rate;
      real full_rate;
      real mid_rate;
      port_in_t port;

      start_up();

      // fill phase: full groups, threads in turn, no stall
      first_cycle = cyc + 1;
      for (int i = 0; i < THREADS * rows; i++) begin
        int t = i % THREADS;
        port = idle_in();
        if (may_decode(t)) add_group(port, t, 4'b1111);
        else fail($sformatf("thread %0d stalled during the fill phase", t));
        send(port);
      end
      for (int t = 0; t < THREADS; t++) accepted += 4 * model.counts[t][CNT_ENQUEUED];
      enqueue_rate = real'(accepted) / real'(cyc - first_cycle + 1);
      idle(4);

      // replay phase: one flush, every thread at the last slot of a full group
      seen_log.delete();
      port = idle_in();
      for (int t = 0; t < THREADS; t++) add_flush(port, t, 1'b1, tag_at(t, 3), 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      full_rate = replay_rate(flush_cycle);
      if (seen_log.size() != THREADS * (rows - 4)) fail($sformatf("full replay phase gave %0d groups", seen_log.size()));

      // rate after a flush in the middle of a group
      for (int i = 0; i < 4; i++)
        for (int t = 0; t < THREADS; t++) begin
          port = idle_in();
          add_retire(port, t);
          send(port);
        end
      seen_log.delete();
      port = idle_in();
      for (int t = 0; t < THREADS; t++) add_flush(port, t, 1'b1, tag_at(t, 2), 0);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      mid_rate = replay_rate(flush_cycle);
      seen_log.delete();

      // sustained mix of all eight threads
      set_mix(92, 80, 75, 3, 70, 20);
      traffic_on = 1'b1;
      for (int phase = 0; phase < 8; phase++) begin
        idle(500);
        if (phase == 3) begin
          void'(ahb_counter(2, CNT_ENQUEUED));
          void'(ahb_counter(5, CNT_REPLAYED));
        end
      end
      traffic_on = 1'b0;
      wait_idle(20);
      check_counters();

      $display("FIGURE enqueue_uops_per_cycle %0.3f", enqueue_rate);
      $display("FIGURE replay_uops_per_cycle %0.3f", full_rate);
      $display("FIGURE replay_uops_per_cycle_mid_group %0.3f", mid_rate);
      finish_run();
    endtask

    // random legal traffic against the model

    task test_random();
      start_up();
      traffic_on = 1'b1;
      for (int phase = 0; phase < 22; phase++) begin
        case (rng.below(5))
          0: set_mix(90, 70, 30, 3, 70, 20);
          1: set_mix(60, 50, 60, 12, 60, 40);
          2: set_mix(40, 60, 90, 6, 80, 30);
          3: set_mix(80, 90, 70, 2, 50, 10);
          default: set_mix(70, 60, 50, 6, 70, 25);
        endcase
        mix_empty_retire = rng.below(20);
        mix_threads = rng.percent(70) ? 8'hFF : 8'(rng.next()) | 8'h01;

        // configuration under traffic
        if (phase % 4 == 1) begin
          bit [7:0] enable = 8'hFF;
          if (rng.percent(60)) enable = enable & ~(8'd1 << rng.below(8));
          void'(ahb_write(ADDR_ENABLE, {24'd0, enable}));
          void'(ahb_write(ADDR_WATERMARK, 32'(rng.below(14))));
          void'(ahb_special(REQUEST_SETTLE, 0));
        end else if (phase % 4 == 3) begin
          void'(ahb_write(ADDR_ENABLE, 32'hFF));
          void'(ahb_read(ADDR_WATERMARK));
          void'(ahb_special(REQUEST_SETTLE, 0));
        end
        if (phase % 3 == 2) void'(ahb_counter(rng.below(THREADS), rng.below(COUNTERS)));

        idle(350 + rng.below(200));
      end
      void'(ahb_write(ADDR_ENABLE, 32'hFF));
      end_checks();
    endtask

    // flush cases

    // flush of the row retired one or five cycles earlier
    task case_last_freed(int thread, bit replay, int distance);
      port_in_t port;
      bit [11:0] tags [6];
      int flush_cycle;
      string what = $sformatf("%s flush of the row retired %0d cycles before",
                              replay ? "memory-ordering" : "misprediction", distance);

      fill(thread, 6, 4'b1111);
      for (int i = 0; i < 6; i++) tags[i] = tag_at(thread, i);
      seen_log.delete();
      retire(thread, 1);
      idle(distance - 1);
      port = idle_in();
      add_flush(port, thread, replay, tags[0], 1);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      if (replay) begin
        expect_group(flush_cycle + 6, thread, 4'b1111, 1'b1, 1'b0, tags[1], 0, what);
        expect_group(flush_cycle + 10, thread, 4'b1111, 1'b0, 1'b1, tags[5], 0, what);
        retire_all(thread);
      end else begin
        expect_no_group(flush_cycle, cyc, thread, what);
        // every row is gone, so the same tag now replays one empty group
        seen_log.delete();
        port = idle_in();
        add_flush(port, thread, 1'b1, tags[0], 3);
        send(port);
        flush_cycle = cyc;
        wait_idle(4);
        expect_group(flush_cycle + 6, thread, 4'b0000, 1'b1, 1'b1, tags[0], 0, {what, ", then replay"});
        retire(thread, 1);
      end
    endtask

    // Every row of every thread in turn, behind one older row: a memory-ordering flush at
    // slot 0, the row replayed whole, four younger rows, a misprediction inside the row that
    // frees them, flushes of the freed rows' tags, and a second cut down to slot 0. Each
    // cut is shown by a replay from the older row.
    task sweep_rows();
      bit [11:0] older [THREADS];
      bit [11:0] row [THREADS];
      bit [11:0] young [4][THREADS];
      int older_slot [THREADS];
      int zero [THREADS];
      int cut [THREADS];
      int slot [THREADS];

      retire_each(ROWS);
      enqueue_each(1);
      for (int step = 0; step < ROWS; step++) begin
        enqueue_each(1);
        tags_at(0, older);
        tags_at(1, row);
        for (int t = 0; t < THREADS; t++) begin
          older_slot[t] = model.partition[t].last_slot(0);
          zero[t] = 0;
          cut[t] = 1 + (step + t) % 3;
        end

        // replay from slot 1, then the whole row
        send_flushes(1'b1, row, zero);
        wait_idle(1);
        send_flushes(1'b1, older, older_slot);
        wait_idle(1);

        // misprediction inside the row, the freed rows, then the cut row
        enqueue_each(4);
        for (int k = 0; k < 4; k++) tags_at(2 + k, young[k]);
        send_flushes(1'b0, row, cut);
        for (int k = 0; k < 4; k++) begin
          foreach (slot[t]) slot[t] = k;
          send_flushes(1'b1, young[k], slot);
        end
        send_flushes(1'b1, older, older_slot);
        wait_idle(1);
        for (int t = 0; t < THREADS; t++)
          if (model.partition[t].count != 2 || model.partition[t].last_slot(1) != cut[t])
            fail($sformatf("row sweep: thread %0d left with %0d rows", t, model.partition[t].count));

        // down to slot 0
        send_flushes(1'b0, row, zero);
        send_flushes(1'b1, older, older_slot);
        wait_idle(1);
        retire_each(1);
      end
      retire_each(ROWS);
    endtask

    task test_flush_cases();
      port_in_t port;
      bit [11:0] tags [8];
      bit [11:0] tag;
      int flush_cycle;
      string what;

      start_up();

      // last freed row, both kinds, one and five cycles after retirement
      case_last_freed(0, 1'b1, 1);
      case_last_freed(1, 1'b1, 5);
      case_last_freed(2, 1'b0, 1);
      case_last_freed(3, 1'b0, 5);

      // flush at the youngest micro-op: one empty group at the first-group latency
      what = "flush at the youngest micro-op";
      fill(4, 4, 4'b1111);
      seen_log.delete();
      tag = tag_at(4, 3);
      port = idle_in();
      add_flush(port, 4, 1'b1, tag, 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(6);
      expect_group(flush_cycle + 6, 4, 4'b0000, 1'b1, 1'b1, tag, 0, what);
      if (groups_of(4, flush_cycle, cyc) != 1) fail({what, ": more than one group"});
      fill(4, 1, 4'b0011);
      seen_log.delete();
      tag = tag_at(4, 4);
      port = idle_in();
      add_flush(port, 4, 1'b1, tag, 1);
      send(port);
      flush_cycle = cyc;
      wait_idle(6);
      expect_group(flush_cycle + 6, 4, 4'b0000, 1'b1, 1'b1, tag, 0, {what, " of a partial group"});

      // unmatched flushes: one empty group for memory ordering, nothing for a misprediction
      what = "unmatched flush";
      seen_log.delete();
      tag = unmatched_tag(4);
      port = idle_in();
      add_flush(port, 4, 1'b1, tag, 2);
      add_flush(port, 5, 1'b0, unmatched_tag(5), 0);
      send(port);
      flush_cycle = cyc;
      wait_idle(6);
      expect_group(flush_cycle + 6, 4, 4'b0000, 1'b1, 1'b1, tag, 0, what);
      if (groups_of(4, flush_cycle, cyc) != 1) fail({what, ": more than one group"});
      seen_log.delete();
      tags[1] = tag_at(4, 1);
      tags[2] = tag_at(4, 2);
      port = idle_in();
      add_flush(port, 4, 1'b1, tags[1], 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(6);
      expect_group(flush_cycle + 6, 4, 4'b1111, 1'b1, 1'b0, tags[2], 0, {what, ", buffer untouched"});
      retire_all(4);

      // last slot of a partial group: the replay starts at the next row with rpl_first
      what = "flush at the last slot of a partial group";
      fill(5, 1, 4'b1111);
      fill(5, 1, 4'b0111);
      fill(5, 2, 4'b1111);
      for (int i = 0; i < 4; i++) tags[i] = tag_at(5, i);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 5, 1'b1, tags[1], 2);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 5, 4'b1111, 1'b1, 1'b0, tags[2], 0, what);
      expect_group(flush_cycle + 7, 5, 4'b1111, 1'b0, 1'b1, tags[3], 0, what);

      // slot 0 of a full row: three micro-ops, then fours
      what = "flush at slot 0 of a full row";
      seen_log.delete();
      port = idle_in();
      add_flush(port, 5, 1'b1, tags[0], 0);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 5, 4'b0111, 1'b1, 1'b0, tags[0], 1, what);
      expect_group(flush_cycle + 7, 5, 4'b0111, 1'b0, 1'b0, tags[1], 0, what);
      expect_group(flush_cycle + 8, 5, 4'b1111, 1'b0, 1'b0, tags[2], 0, what);

      // rpl_slot of shifted first groups
      what = "shifted first group";
      for (int slot = 1; slot <= 2; slot++) begin
        seen_log.delete();
        port = idle_in();
        add_flush(port, 5, 1'b1, tags[2], slot);
        send(port);
        flush_cycle = cyc;
        wait_idle(4);
        expect_group(flush_cycle + 6, 5, 4'b1111 >> (slot + 1), 1'b1, 1'b0, tags[2], slot + 1, what);
      end
      seen_log.delete();
      port = idle_in();
      add_flush(port, 5, 1'b1, tags[1], 0);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 5, 4'b0011, 1'b1, 1'b0, tags[1], 1, {what, " of a partial row"});
      retire_all(5);

      // flush at c and retirement at c+1 keep their order
      what = "misprediction at c, retirement at c+1";
      fill(6, 4, 4'b1111);
      for (int i = 0; i < 4; i++) tags[i] = tag_at(6, i);
      retire(6, 1);
      idle(2);
      port = idle_in();
      add_flush(port, 6, 1'b0, tags[0], 3);
      send(port);
      port = idle_in();
      add_retire(port, 6);
      send(port);
      idle(4);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 6, 1'b1, tags[0], 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 6, 4'b0000, 1'b1, 1'b1, tags[0], 0, what);

      what = "memory-ordering flush at c, retirement of the older row at c+1";
      fill(6, 4, 4'b1111);
      for (int i = 0; i < 4; i++) tags[i] = tag_at(6, i);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 6, 1'b1, tags[0], 3);
      send(port);
      flush_cycle = cyc;
      port = idle_in();
      add_retire(port, 6);
      send(port);
      wait_idle(4);
      expect_group(flush_cycle + 6, 6, 4'b1111, 1'b1, 1'b0, tags[1], 0, what);
      expect_group(flush_cycle + 8, 6, 4'b1111, 1'b0, 1'b1, tags[3], 0, what);
      retire_all(6);

      // a group in the cycle of its thread's flush
      what = "group in the cycle of a memory-ordering flush";
      fill(7, 3, 4'b1111);
      tags[2] = tag_at(7, 2);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 7, 1'b1, tags[2], 3);
      add_group(port, 7, 4'b0111);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 7, 4'b0111, 1'b1, 1'b1, port.dec_tag, 0, what);

      what = "group in the cycle of a misprediction";
      tags[3] = tag_at(7, 3);
      port = idle_in();
      add_flush(port, 7, 1'b0, tags[2], 3);
      add_group(port, 7, 4'b1111);
      send(port);
      idle(3);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 7, 1'b1, tags[2], 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 7, 4'b0000, 1'b1, 1'b1, tags[2], 0, what);

      what = "group in the cycle of an unmatched memory-ordering flush";
      seen_log.delete();
      tag = unmatched_tag(7);
      port = idle_in();
      add_flush(port, 7, 1'b1, tag, 1);
      add_group(port, 7, 4'b0011);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 7, 4'b0000, 1'b1, 1'b1, tag, 0, what);
      if (model.partition[7].count != 4) fail("model: unmatched flush lost the same-cycle group");
      seen_log.delete();
      port = idle_in();
      add_flush(port, 7, 1'b1, tags[2], 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 7, 4'b0011, 1'b1, 1'b1, tag_at(7, 3), 0, {what, ", group kept"});
      retire_all(7);

      // several threads in one flush, both kinds, matched and unmatched
      for (int t = 0; t < THREADS; t++) fill(t, 3, 4'b1111);
      port = idle_in();
      add_flush(port, 1, 1'b1, tag_at(1, 0), 1);
      add_flush(port, 2, 1'b0, tag_at(2, 1), 0);
      add_flush(port, 3, 1'b1, unmatched_tag(3), 2);
      add_flush(port, 4, 1'b1, tag_at(4, 2), 3);
      add_flush(port, 6, 1'b0, unmatched_tag(6), 3);
      add_retire(port, 7);
      add_group(port, 4, 4'b0001);
      send(port);
      wait_idle(4);

      // consecutive flushes of one thread: only the second replay runs
      what = "flushes in consecutive cycles";
      seen_log.delete();
      port = idle_in();
      add_flush(port, 0, 1'b1, tag_at(0, 0), 3);
      send(port);
      flush_cycle = cyc;
      port = idle_in();
      add_flush(port, 0, 1'b1, tag_at(0, 0), 1);
      send(port);
      wait_idle(4);
      expect_no_group(flush_cycle, flush_cycle + 6, 0, what);
      expect_group(flush_cycle + 7, 0, 4'b0011, 1'b1, 1'b0, tag_at(0, 0), 2, what);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 1, 1'b1, tag_at(1, 0), 3);
      send(port);
      flush_cycle = cyc;
      port = idle_in();
      add_flush(port, 1, 1'b0, tag_at(1, 2), 3);
      send(port);
      wait_idle(4);
      expect_no_group(flush_cycle, cyc, 1, {what, ", misprediction second"});

      // a row cut by a misprediction replays with its remaining slots
      what = "row cut by a misprediction";
      fill(3, 2, 4'b1111);
      port = idle_in();
      add_flush(port, 3, 1'b0, tag_at(3, 2), 1);
      send(port);
      idle(3);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 3, 1'b1, tag_at(3, 1), 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 3, 4'b0011, 1'b1, 1'b1, tag_at(3, 2), 0, what);
      retire_all(3);

      // A live row that carries the last freed row's tag is the one that matches.
      what = "live row with the last freed tag";
      retire_all(2);
      fill(2, 2, 4'b1111);
      tags[0] = tag_at(2, 0);
      tags[1] = tag_at(2, 1);
      retire(2, 1);
      port = idle_in();
      add_group(port, 2, 4'b1111);
      port.dec_tag = tags[0];
      send(port);
      idle(3);
      port = idle_in();
      add_flush(port, 2, 1'b0, tags[0], 3);
      send(port);
      idle(3);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 2, 1'b1, tags[1], 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 2, 4'b1111, 1'b1, 1'b1, tags[0], 0, what);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 2, 1'b1, tags[0], 0);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 2, 4'b0111, 1'b1, 1'b1, tags[0], 1, {what, ", inside the row"});

      for (int t = 0; t < THREADS; t++) retire_all(t);
      sweep_rows();

      // The changed design's run list runs the collision cases here, which keeps it at the
      // sign-off's limit of twelve runs.
      if ($test$plusargs("collision")) collision_cases();
      end_checks();
    endtask

    // replay cases

    // a new flush of a thread timed against the rpl_last of its running replay
    task case_against_last(int thread, int offset, bit replay);
      port_in_t port;
      int flush_cycle;
      int last_cycle;
      int second;
      bit [11:0] tags [12];
      string what = $sformatf("%s flush %0d cycles from the last group of a running replay",
                              replay ? "memory-ordering" : "misprediction", offset);

      fill(thread, 12, 4'b1111);
      for (int i = 0; i < 12; i++) tags[i] = tag_at(thread, i);
      seen_log.delete();
      port = idle_in();
      add_flush(port, thread, 1'b1, tags[1], 3);
      send(port);
      flush_cycle = cyc;
      last_cycle = flush_cycle + 6 + 9;
      while (cyc < last_cycle + offset - 1) cycle();
      port = idle_in();
      add_flush(port, thread, replay, tags[5], 3);
      send(port);
      second = cyc;
      wait_idle(6);

      expect_group(flush_cycle + 6, thread, 4'b1111, 1'b1, 1'b0, tags[2], 0, what);
      if (offset >= -1) expect_group(last_cycle, thread, 4'b1111, 1'b0, 1'b1, tags[11], 0, what);
      else expect_no_group(second + 2, second + 5, thread, what);
      if (replay) begin
        expect_group(second + 6, thread, 4'b1111, 1'b1, 1'b0, tags[6], 0, what);
        expect_group(second + 11, thread, 4'b1111, 1'b0, 1'b1, tags[11], 0, what);
        // the old rpl_last releases the thread until the new replay term starts at second + 2
        for (int k = flush_cycle + 2; k <= second + 11; k++)
          if (k <= last_cycle || k >= second + 2) expect_stall(k, thread, 1'b1, what);
      end else begin
        expect_no_group(second + 2, cyc, thread, what);
      end
      retire_all(thread);
    endtask

    task test_replay_cases();
      port_in_t port;
      bit [11:0] tags [32];
      int flush_cycle;
      int cut;
      string what;

      start_up();

      // flush against the last group of a running replay
      case_against_last(3, -1, 1'b1);
      case_against_last(3, -2, 1'b1);
      case_against_last(4, 0, 1'b1);
      case_against_last(4, 1, 1'b1);
      case_against_last(5, -1, 1'b0);

      // misprediction during a replay releases the thread
      what = "misprediction during a replay";
      fill(2, 30, 4'b1111);
      for (int i = 0; i < 30; i++) tags[i] = tag_at(2, i);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 2, 1'b1, tags[2], 3);
      send(port);
      flush_cycle = cyc;
      while (cyc < flush_cycle + 6 + 8) cycle();
      port = idle_in();
      add_flush(port, 2, 1'b0, tags[5], 1);
      send(port);
      cut = cyc;
      idle(3);
      expect_no_group(cut + 2, cyc, 2, what);
      expect_stall(cut + 2, 2, 1'b0, what);
      if (model.replaying(2, cut + 1)) fail({what, ": model still replaying"});
      fill(2, 3, 4'b1111);
      wait_idle(4);
      if (model.partition[2].count != 9) fail($sformatf("%s: %0d rows in the model, expected 9", what, model.partition[2].count));
      retire_all(2);

      // a non-empty first group is granted before empty ones
      what = "first groups ready together";
      for (int t = 0; t < 7; t++) fill(t, 2, 4'b1111);
      fill(7, 5, 4'b1111);
      seen_log.delete();
      port = idle_in();
      for (int t = 0; t < 7; t++) add_flush(port, t, 1'b1, tag_at(t, 1), 3);
      add_flush(port, 7, 1'b1, tag_at(7, 1), 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 7, 4'b1111, 1'b1, 1'b0, tag_at(7, 2), 0, what);
      expect_group(flush_cycle + 7, 0, 4'b0000, 1'b1, 1'b1, tag_at(0, 1), 0, what);

      seen_log.delete();
      port = idle_in();
      for (int t = 0; t < THREADS; t++) add_flush(port, t, 1'b1, tag_at(t, model.partition[t].count - 1), 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      for (int t = 0; t < THREADS; t++)
        expect_group(flush_cycle + 6 + t, t, 4'b0000, 1'b1, 1'b1, tag_at(t, model.partition[t].count - 1), 0, {what, ", all empty"});

      seen_log.delete();
      port = idle_in();
      for (int t = 1; t < THREADS; t++) add_flush(port, t, 1'b1, tag_at(t, 0), 3);
      add_flush(port, 0, 1'b1, tag_at(0, 0), 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 0, 4'b1111, 1'b1, 1'b1, tag_at(0, 1), 0, {what, ", all with micro-ops"});
      for (int t = 0; t < THREADS; t++) retire_all(t);

      // a first group cut by a later flush: the flush's waiting first groups go next
      what = "first group cut by a flush in c+4";
      fill(0, 3, 4'b1111);
      fill(5, 3, 4'b1111);
      fill(7, 3, 4'b1111);
      fill(2, 1, 4'b1111);
      fill(3, 1, 4'b1111);
      fill(6, 1, 4'b1111);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 0, 1'b1, tag_at(0, 0), 3);
      add_flush(port, 2, 1'b1, tag_at(2, model.partition[2].count - 1), 3);
      add_flush(port, 3, 1'b1, tag_at(3, model.partition[3].count - 1), 3);
      add_flush(port, 5, 1'b1, tag_at(5, 0), 3);
      add_flush(port, 6, 1'b1, tag_at(6, model.partition[6].count - 1), 3);
      add_flush(port, 7, 1'b1, tag_at(7, 0), 3);
      send(port);
      flush_cycle = cyc;
      while (cyc < flush_cycle + 3) cycle();
      port = idle_in();
      add_flush(port, 0, 1'b1, tag_at(0, 0), 3);
      add_flush(port, 6, 1'b1, tag_at(6, model.partition[6].count - 1), 3);
      add_flush(port, 7, 1'b1, tag_at(7, 0), 3);
      send(port);
      wait_idle(4);
      expect_no_group(flush_cycle + 6, flush_cycle + 6, 0, what);
      expect_group(flush_cycle + 7, 5, 4'b1111, 1'b1, 1'b0, tag_at(5, 1), 0, what);
      for (int t = 0; t < THREADS; t++) retire_all(t);

      // one partition granted in consecutive cycles
      what = "back-to-back groups of one thread";
      fill(5, 11, 4'b1111);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 5, 1'b1, tag_at(5, 0), 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      for (int i = 0; i < 10; i++)
        expect_group(flush_cycle + 6 + i, 5, 4'b1111, i == 0, i == 9, tag_at(5, i + 1), 0, what);
      retire_all(5);

      // flushes of other threads in consecutive cycles each get the first-group latency
      what = "first groups of flushes in consecutive cycles";
      fill(0, 12, 4'b1111);
      fill(1, 3, 4'b1111);
      fill(2, 3, 4'b1111);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 0, 1'b1, tag_at(0, 0), 3);
      send(port);
      flush_cycle = cyc;
      port = idle_in();
      add_flush(port, 1, 1'b1, tag_at(1, 0), 3);
      send(port);
      port = idle_in();
      add_flush(port, 2, 1'b1, tag_at(2, 0), 0);
      send(port);
      wait_idle(4);
      expect_group(flush_cycle + 6, 0, 4'b1111, 1'b1, 1'b0, tag_at(0, 1), 0, what);
      expect_group(flush_cycle + 7, 1, 4'b1111, 1'b1, 1'b0, tag_at(1, 1), 0, what);
      expect_group(flush_cycle + 8, 2, 4'b0111, 1'b1, 1'b0, tag_at(2, 0), 1, what);
      for (int t = 0; t < 3; t++) retire_all(t);

      // one retirement per stored row, after its replayed slots
      what = "row replayed in part";
      fill(6, 3, 4'b1111);
      for (int i = 0; i < 3; i++) tags[i] = tag_at(6, i);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 6, 1'b1, tags[0], 1);
      send(port);
      flush_cycle = cyc;
      if (model.partition[6].retirable()) fail({what, ": bench would retire a row still owed to rename"});
      wait_idle(4);
      expect_group(flush_cycle + 6, 6, 4'b0011, 1'b1, 1'b0, tags[0], 2, what);
      retire(6, 1);
      idle(3);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 6, 1'b1, tags[0], 1);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 6, 4'b1111, 1'b1, 1'b0, tags[1], 0, {what, ", after one retirement"});
      retire_all(6);

      // replays of several threads interleaved with new flushes
      set_mix(60, 60, 40, 15, 85, 50);
      traffic_on = 1'b1;
      idle(1500);
      traffic_on = 1'b0;
      wait_idle(20);
      for (int t = 0; t < THREADS; t++) retire_all(t);
      end_checks();
    endtask

    // flush latency search

    localparam int DIRECTED = 0;
    localparam int SEEDED = 1;
    localparam int SWEEP = 2;
    localparam int AROUND_LOST = 3;
    pattern_tally_t tally [4];

    // A memory-ordering flush with micro-ops names row 0. Without them it names the youngest
    // micro-op, or an unmatched tag while rename still waits for that micro-op.
    function void pattern_flush(ref port_in_t port, input int thread, bit uops);
      dtb_partition part = model.partition[thread];
      int youngest = part.count - 1;
      if (uops) begin
        add_flush(port, thread, 1'b1, tag_at(thread, 0), (rng.percent(50) && part.nameable(0, 3)) ? 3 : 0);
      end else if (part.nameable(youngest, part.last_slot(youngest))) begin
        add_flush(port, thread, 1'b1, tag_at(thread, youngest), part.last_slot(youngest));
      end else begin
        add_flush(port, thread, 1'b1, unmatched_tag(thread), rng.below(4));
      end
    endfunction

    // flushes as sent, "+6 2u*" for thread 2 with micro-ops in cycle +6 after a grant
    function string port_text(int offset, port_in_t port, bit [7:0] cut);
      string text = $sformatf(" +%0d", offset);
      for (int t = 0; t < THREADS; t++) begin
        if (!port.fl_valid[t]) continue;
        text = {text, $sformatf(" %0d", t)};
        if (model.partition[t].find(port.fl_tag[12*t +: 12]) == 0) text = {text, "u"};
        else text = {text, "e"};
        if (cut[t]) text = {text, "*"};
      end
      return text;
    endfunction

    function string record_text(dtb_flush_record record, int start);
      string text = $sformatf(" +%0d: ", record.cycle - start);
      if (!record.any_missing) text = {text, $sformatf("%0d", record.any_cycles)};
      else if (record.any_cycles > 0) text = {text, $sformatf("none(%0d)", record.any_cycles)};
      else text = {text, "none"};
      if (record.nonempty == 0) text = {text, "/-"};
      else if (!record.uop_missing) text = {text, $sformatf("/%0d", record.uop_cycles)};
      else if (record.uop_cycles > 0) text = {text, $sformatf("/none(%0d)", record.uop_cycles)};
      else text = {text, "/none"};
      if (record.third_lost) text = {text, " lost"};
      return text;
    endfunction

    // One pattern. A cut flushes the thread that the arbiter grants in its cycle, in that
    // cycle or the next, as found in the model. The pattern's records and its flushes as
    // sent are returned for the directed cases.
    task run_pattern(int family, string name, pattern_flush_t flushes[$], pattern_cut_t cuts[$],
                     output int first_record, output string sent);
      int start = cyc + 1;
      int last_offset = 0;
      int worst_any = -1;
      int worst_uop = -1;
      bit lost = 1'b0;
      string result = "";

      first_record = model.records.size();
      sent = "";
      foreach (flushes[i]) if (flushes[i].offset > last_offset) last_offset = flushes[i].offset;
      foreach (cuts[i]) if (cuts[i].offset + cuts[i].delay > last_offset) last_offset = cuts[i].offset + cuts[i].delay;

      for (int offset = 0; offset <= last_offset; offset++) begin
        port_in_t port = idle_in();
        bit [7:0] cut = '0;
        int foreseen = -2;
        foreach (flushes[i])
          if (flushes[i].offset == offset)
            for (int t = 0; t < THREADS; t++)
              if (flushes[i].threads[t]) pattern_flush(port, t, flushes[i].uops[t]);
        foreach (cuts[i])
          if (cuts[i].offset + cuts[i].delay == offset) begin
            int target = (cuts[i].delay == 0) ? model.next_grant(cyc + 1) : model.granted_at[model.slot_of(cyc)];
            if (cuts[i].delay == 0) foreseen = target;
            if (target >= 0 && !port.fl_valid[target]) begin
              pattern_flush(port, target, cuts[i].uops);
              cut[target] = 1'b1;
            end
          end
        if (port.fl_valid != 0) begin
          if (sent != "") sent = {sent, ","};
          sent = {sent, port_text(offset, port, cut)};
        end
        send(port);
        if (foreseen > -2 && foreseen != model.granted_at[model.slot_of(cyc)])
          fail($sformatf("%s: model granted %0d in cycle %0d, foreseen %0d", name, model.granted_at[model.slot_of(cyc)], cyc, foreseen));
      end
      wait_idle(2);
      model.check_latency(cyc);

      for (int i = first_record; i < model.records.size(); i++) begin
        dtb_flush_record record = model.records[i];
        if (!record.judged) fail($sformatf("%s: flush of cycle %0d not judged after the pattern", name, record.cycle));
        if (record.any_cycles > worst_any) worst_any = record.any_cycles;
        if (record.uop_cycles > worst_uop) worst_uop = record.uop_cycles;
        lost |= record.third_lost;
        if (i > first_record) result = {result, ","};
        result = {result, record_text(record, start)};
      end

      tally[family].patterns++;
      tally[family].lost_grants += lost;
      if (worst_any > LATENCY_BOUND || worst_uop > LATENCY_BOUND) tally[family].past_bound++;
      if (worst_any >= 0) tally[family].histogram[(worst_any < 31) ? worst_any : 31]++;
      if (family == DIRECTED || worst_any > LATENCY_BOUND && worst_any > tally[family].largest_any)
        $display("pattern %s: flushes%s | first group/first micro-op after%s", name, sent, result);
      if (worst_any > tally[family].largest_any) begin
        tally[family].largest_any = worst_any;
        tally[family].pattern_any = {name, ":", sent};
      end
      if (worst_uop > tally[family].largest_uop) begin
        tally[family].largest_uop = worst_uop;
        tally[family].pattern_uop = {name, ":", sent};
      end
    endtask

    task run_fixed(int family, string name, pattern_flush_t flushes[$]);
      pattern_cut_t cuts[$];
      int first_record;
      string sent;
      run_pattern(family, name, flushes, cuts, first_record, sent);
    endtask

    function pattern_flush_t pattern_entry(int offset, bit [7:0] threads, bit [7:0] uops);
      pattern_flush_t entry;
      entry.offset = offset;
      entry.threads = threads;
      entry.uops = uops & threads;
      return entry;
    endfunction

    function pattern_cut_t pattern_cut(int offset, int delay, bit uops);
      pattern_cut_t entry;
      entry.offset = offset;
      entry.delay = delay;
      entry.uops = uops;
      return entry;
    endfunction

    // Flushes in consecutive cycles over overlapping thread sets, some threads with micro-ops
    // and some without, a later flush that cuts first groups of an earlier one, and
    // flushes with empty groups alone.
    function void random_pattern(output pattern_flush_t flushes[$]);
      int count = 2 + rng.below(3);
      int offset = 0;
      bit [7:0] named = '0;

      flushes.delete();
      for (int i = 0; i < count; i++) begin
        bit [7:0] threads = '0;
        bit [7:0] uops = 8'(rng.next());
        int size = 1 + rng.below(6);
        for (int k = 0; k < size; k++) threads[rng.below(THREADS)] = 1'b1;
        if (i > 0 && named != 0 && rng.percent(50)) threads = threads | (named & 8'(rng.next()));
        case (rng.below(5))
          0: uops = '0;
          1: uops = '1;
          default: ;
        endcase
        flushes.push_back(pattern_entry(offset, threads, uops));
        named = named | threads;
        offset += rng.percent(75) ? 1 : 2 + rng.below(2);
      end

      // flushes of earlier threads around their grants cut their first groups
      repeat (rng.below(3)) begin
        int cut = 3 + rng.below(5);
        bit [7:0] threads = named & 8'(rng.next());
        bit [7:0] uops = 8'(rng.next());
        bit merged = 1'b0;
        if (threads == 0) threads = flushes[0].threads;
        foreach (flushes[i])
          if (flushes[i].offset == cut) begin
            flushes[i].uops = (flushes[i].uops & ~threads) | (uops & threads);
            flushes[i].threads = flushes[i].threads | threads;
            merged = 1'b1;
          end
        if (!merged) flushes.push_back(pattern_entry(cut, threads, uops));
      end
      flushes.sort(entry) with (entry.offset);
    endfunction

    // The lost grant: a flush F in c names threads 0 to 3. Thread 0's grant of c+4 is cut
    // by its flush in c+4, thread 1's grant of c+5 by its flush in c+5, and thread 2's grant
    // of c+6 by its flush in c+6 or c+7. Thread 3's first group then waits below every new
    // first group. Alone, nothing else is new and it is granted in c+7. With flushes of
    // threads 4 in c+1 and 5 in c+2, their cohorts take c+7 and c+8, the new cohorts of the
    // three cuts take c+9 to c+11, and thread 3 is granted in c+12.
    task lost_grant_case(int cut, bit others, bit uops, int expected);
      pattern_flush_t flushes[$];
      pattern_cut_t cuts[$];
      bit [7:0] with_uops = uops ? 8'hFF : 8'h00;
      string name = $sformatf("lost grant, cut in c+%0d", cut);
      dtb_flush_record record;
      int first_record;
      string sent;

      if (others) name = {name, ", two cohorts waiting"};
      else name = {name, ", alone"};
      if (uops) name = {name, ", micro-ops"};
      else name = {name, ", empty groups"};

      wait_idle(4);
      flushes = '{pattern_entry(0, 8'b0000_1111, with_uops), pattern_entry(4, 8'b0000_0001, with_uops),
                  pattern_entry(5, 8'b0000_0010, with_uops), pattern_entry(cut, 8'b0000_0100, with_uops)};
      if (others) begin
        flushes.push_back(pattern_entry(1, 8'b0001_0000, with_uops));
        flushes.push_back(pattern_entry(2, 8'b0010_0000, with_uops));
      end
      flushes.sort(entry) with (entry.offset);
      run_pattern(DIRECTED, name, flushes, cuts, first_record, sent);

      record = model.records[first_record];
      expect_first_group(name, record, 3, expected);
      if (uops && record.first_nonempty != record.first_any)
        fail($sformatf("%s: first micro-op in c+%0d, expected with the first group", name, record.first_nonempty - record.cycle));
      if (!uops && record.nonempty != 0) fail({name, ": a first group with micro-ops"});
      if (record.third_grant != 2 || !record.third_lost)
        fail($sformatf("%s: grant of c+6 to thread %0d, lost %b, expected thread 2 lost", name, record.third_grant, record.third_lost));
      if (!record.threads[3] || record.superseded[3]) fail({name, ": thread 3 no longer waits"});
    endtask

    // A flush F in c names threads 0 to 2, thread 4 is flushed in c+2, thread 0 again in c+4
    // and thread 1 in c+6. Thread 0's grant of c+4 is cut at the south register, and thread
    // 1's grant of c+5 is dropped at rename, so F's cohort is not served and is granted
    // again in its third cycle. Thread 2 goes ahead of thread 4's new first group and
    // leaves in c+8. With empty groups in F the cycles are the same.
    task regrant_case(bit uops);
      pattern_flush_t flushes[$];
      pattern_cut_t cuts[$];
      string name = uops ? "grant of c+5 dropped, micro-ops" : "grant of c+5 dropped, empty groups";
      dtb_flush_record record;
      int first_record;
      string sent;

      wait_idle(4);
      flushes = '{pattern_entry(0, 8'b0000_0111, uops ? 8'hFF : 8'h00), pattern_entry(2, 8'b0001_0000, 8'hFF),
                  pattern_entry(4, 8'b0000_0001, 8'hFF), pattern_entry(6, 8'b0000_0010, 8'hFF)};
      run_pattern(DIRECTED, name, flushes, cuts, first_record, sent);

      record = model.records[first_record];
      expect_first_group(name, record, 2, 8);
      if (uops && record.first_nonempty != record.first_any)
        fail($sformatf("%s: first micro-op in c+%0d, expected with the first group", name, record.first_nonempty - record.cycle));
      if (!uops && record.nonempty != 0) fail({name, ": a first group with micro-ops"});
      if (record.third_grant != 2 || record.third_lost)
        fail($sformatf("%s: grant of c+6 to thread %0d, lost %b, expected thread 2 kept", name, record.third_grant, record.third_lost));

      // the two earlier grants as seen on rpl_
      expect_no_group(record.cycle + 1, record.cycle + 7, 0, name);
      if (groups_of(1, record.cycle + 7, record.cycle + 7) != 1)
        fail({name, ": no dropped group of thread 1 in c+7"});
    endtask

    // The model's first group and the design's first group of the waiting thread on rpl_
    // must both leave in c+expected.
    function void expect_first_group(string name, dtb_flush_record record, int thread, int expected);
      int seen = -1;
      foreach (seen_log[i])
        if (seen_log[i].cycle > record.cycle && seen_log[i].thread == thread && seen_log[i].first) begin
          seen = seen_log[i].cycle - record.cycle;
          break;
        end
      $display("%s: flush in cycle %0d, first group of thread %0d in c+%0d, model c+%0d, expected c+%0d",
               name, record.cycle, thread, seen, record.first_any - record.cycle, expected);
      if (seen != expected || record.first_any != record.cycle + expected)
        fail($sformatf("%s: first group in c+%0d, model c+%0d, expected c+%0d", name, seen,
                       record.first_any - record.cycle, expected));
    endfunction

    // Sweep of lost grants. A flush F names four threads, taken as logical threads 0 to 3
    // and rotated onto the real ones. Its grant of c+4 is cut in c+4, dropped by a flush in
    // c+5, or taken by an older cohort E of two threads whose own first grant was cut. Its
    // grant of c+5 is cut in c+5, dropped, or kept. Its grant of c+6 is cut in c+6 or
    // dropped. More flushes over up to twelve cycles from c+1, in every cycle or every
    // other one, name the threads outside F and E in turn, all with micro-ops or every
    // other one without. Each combination runs on its own rotation.
    localparam int SWEEP_MASKS = 4;
    localparam int SWEEP_EARLY = 3;
    localparam int SWEEP_SECOND = 3;
    localparam int SWEEP_THIRD = 2;
    localparam int SWEEP_MORE = 7;
    localparam int SWEEP_SPACING = 2;
    localparam int SWEEP_PATTERNS = SWEEP_MASKS * SWEEP_EARLY * SWEEP_SECOND * SWEEP_THIRD * SWEEP_MORE * SWEEP_SPACING;

    function void sweep_pattern(int index, output pattern_flush_t flushes[$], output pattern_cut_t cuts[$]);
      bit [3:0] masks [SWEEP_MASKS] = '{4'b1111, 4'b0000, 4'b0111, 4'b1000};
      int more_span [SWEEP_MORE] = '{0, 3, 3, 7, 7, 12, 12};
      int rest = index;
      int mask = rest % SWEEP_MASKS;
      int early;
      int second;
      int third;
      int more;
      int spacing;
      int rotation;
      int base;
      int pool [$];
      bit [7:0] members = '0;
      bit [7:0] uops = '0;

      rest /= SWEEP_MASKS;
      early = rest % SWEEP_EARLY;
      rest /= SWEEP_EARLY;
      second = rest % SWEEP_SECOND;
      rest /= SWEEP_SECOND;
      third = rest % SWEEP_THIRD;
      rest /= SWEEP_THIRD;
      more = rest % SWEEP_MORE;
      rest /= SWEEP_MORE;
      spacing = 1 + rest;
      rotation = (index + index / THREADS) % THREADS;
      flushes.delete();
      cuts.delete();
      base = (early == 2) ? 1 : 0;

      for (int i = 0; i < 4; i++) begin
        members[(i + rotation) % THREADS] = 1'b1;
        uops[(i + rotation) % THREADS] = masks[mask][i];
      end
      flushes.push_back(pattern_entry(base, members, uops));

      // c+4
      if (early == 2) begin
        bit [7:0] older = 8'(1 << ((4 + rotation) % THREADS)) | 8'(1 << ((5 + rotation) % THREADS));
        flushes.push_back(pattern_entry(0, older, older));
        cuts.push_back(pattern_cut(4, 0, 1'b1));
      end else begin
        cuts.push_back(pattern_cut(base + 4, early, masks[mask][0]));
      end

      // c+5 and c+6
      if (second < 2) cuts.push_back(pattern_cut(base + 5, second, masks[mask][1]));
      cuts.push_back(pattern_cut(base + 6, third, masks[mask][2]));

      // more flushes, threads outside F and E in turn
      for (int i = (early == 2) ? 6 : 4; i < THREADS; i++) pool.push_back((i + rotation) % THREADS);
      for (int i = 0; i * spacing < more_span[more]; i++) begin
        int thread = pool[i % pool.size()];
        bit with_uops = (more % 2 == 1) || (i % 2 == 0);
        flushes.push_back(pattern_entry(base + 1 + i * spacing, 8'(1 << thread), with_uops ? 8'hFF : 8'h00));
      end
      flushes.sort(entry) with (entry.offset);
    endfunction

    task flush_latency_search();
      pattern_flush_t flushes[$];
      pattern_cut_t cuts[$];
      string names [4] = '{"directed", "seeded", "lost-grant sweep", "seeded around the lost grant"};
      int first_record;
      string sent;

      error_limit = 200;
      model.report_late = 1'b0;
      foreach (tally[f]) begin
        tally[f].name = names[f];
        tally[f].largest_any = -1;
        tally[f].largest_uop = -1;
      end
      enqueue_each(3);
      idle(4);

      // directed cases of the lost grant of c+6, each with the cycle of its first group
      for (int cut = 6; cut <= 7; cut++)
        for (int others = 0; others <= 1; others++)
          for (int uops = 1; uops >= 0; uops--)
            lost_grant_case(cut, others, uops, others ? 14 : 9);

      // the cohort granted again in its third cycle after two lost grants
      regrant_case(1'b1);
      regrant_case(1'b0);

      // directed patterns, the open cases of the design review first
      run_fixed(DIRECTED, "cut in c+4", '{pattern_entry(0, 8'b1110_1101, 8'b1010_0001), pattern_entry(4, 8'b1100_0001, 8'b1100_0001)});
      run_fixed(DIRECTED, "cut with three flushes",
                '{pattern_entry(0, 8'b1110_1101, 8'b1010_0001), pattern_entry(1, 8'b0000_0010, 8'b0000_0010),
                  pattern_entry(2, 8'b0001_0000, 8'b0001_0000), pattern_entry(4, 8'b0000_0001, 8'b0000_0001)});
      run_fixed(DIRECTED, "empty behind three", '{pattern_entry(0, 8'b0000_1111, 8'b0000_1111), pattern_entry(1, 8'b0001_0000, 8'b0000_0000)});
      run_fixed(DIRECTED, "empty behind seven", '{pattern_entry(0, 8'b0111_1111, 8'b0111_1111), pattern_entry(1, 8'b1000_0000, 8'b0000_0000)});
      run_fixed(DIRECTED, "empty groups in three flushes",
                '{pattern_entry(0, 8'b1111_1111, 8'b0000_0001), pattern_entry(1, 8'b1111_1110, 8'b0000_0010),
                  pattern_entry(2, 8'b1111_1100, 8'b0000_0100)});
      run_fixed(DIRECTED, "cut of every thread",
                '{pattern_entry(0, 8'b1000_0001, 8'b1000_0001), pattern_entry(1, 8'b0100_0010, 8'b0100_0010),
                  pattern_entry(2, 8'b0010_0100, 8'b0010_0100), pattern_entry(3, 8'b0001_1000, 8'b0001_1000),
                  pattern_entry(4, 8'b1111_1111, 8'b1111_1111)});

      // The example of the specification: thread 0's group of c+4 is dropped at rename, the
      // grant of c+6 goes to thread 1 and a flush of thread 1 in c+6 takes it. Thread 2 then
      // leaves in c+9, and in c+19 with a flush of another thread in every cycle to c+12,
      // because each new cohort goes ahead of its waiting first group.
      flushes = '{pattern_entry(0, 8'b0000_0111, 8'b0000_0111), pattern_entry(1, 8'b0000_1000, 8'b0000_1000),
                  pattern_entry(5, 8'b0000_0001, 8'b0000_0001), pattern_entry(6, 8'b0000_0010, 8'b0000_0010)};
      run_pattern(DIRECTED, "grant of c+6 lost", flushes, cuts, first_record, sent);
      expect_first_group("grant of c+6 lost", model.records[first_record], 2, 9);
      for (int last = 7; last <= 12; last++) begin
        lost_grant_chain(last, flushes);
        run_pattern(DIRECTED, $sformatf("grant of c+6 lost, flushes to c+%0d", last), flushes, cuts, first_record, sent);
      end
      expect_first_group("grant of c+6 lost, flushes to c+12", model.records[first_record], 2, 19);

      for (int i = 0; i < 320; i++) begin
        random_pattern(flushes);
        run_fixed(SEEDED, $sformatf("search %0d", i), flushes);
      end

      for (int i = 0; i < SWEEP_PATTERNS; i++) begin
        sweep_pattern(i, flushes, cuts);
        run_pattern(SWEEP, $sformatf("sweep %0d", i), flushes, cuts, first_record, sent);
      end

      for (int i = 0; i < 160; i++) begin
        lost_grant_pattern(flushes);
        run_fixed(AROUND_LOST, $sformatf("lost grant %0d", i), flushes);
      end

      // A bounded search finds the worst of what it tried, which is no limit of the design.
      foreach (tally[f]) begin
        string spread = "";
        for (int k = 0; k < 32; k++)
          if (tally[f].histogram[k] != 0) spread = {spread, $sformatf(" %0d:%0d", k, tally[f].histogram[k])};
        $display("flush latency search, %s: %0d patterns, %0d with a grant of c+6 lost, %0d with a flush past %0d cycles; patterns by their slowest first group:%s",
                 tally[f].name, tally[f].patterns, tally[f].lost_grants, tally[f].past_bound, LATENCY_BOUND, spread);
        $display("flush latency search, %s: largest found %0d cycles to a first group, by %s",
                 tally[f].name, tally[f].largest_any, tally[f].pattern_any);
        $display("flush latency search, %s: largest found %0d cycles to a first micro-op, by %s",
                 tally[f].name, tally[f].largest_uop, tally[f].pattern_uop);
      end
      model.report_late = 1'b1;
      for (int t = 0; t < THREADS; t++) retire_all(t);
    endtask

    // the lost-grant pattern, with one more flush with micro-ops in each cycle from c+2 to
    // c+last, none of thread 2
    function void lost_grant_chain(int last, output pattern_flush_t flushes[$]);
      int order [6] = '{4, 5, 6, 7, 3, 0};
      int next = 0;

      flushes = '{pattern_entry(0, 8'b0000_0111, 8'b0000_0111), pattern_entry(1, 8'b0000_1000, 8'b0000_1000)};
      for (int offset = 2; offset <= last; offset++) begin
        int thread;
        if (offset == 5) thread = 0;
        else if (offset == 6) thread = 1;
        else begin
          thread = order[next];
          next = (next + 1) % 6;
        end
        flushes.push_back(pattern_entry(offset, 8'(1 << thread), 8'(1 << thread)));
      end
    endfunction

    // The lost-grant pattern with flushes of other threads drawn around it. Thread 2 is never
    // named again, so its first group is the one that waits.
    function void lost_grant_pattern(output pattern_flush_t flushes[$]);
      flushes = '{pattern_entry(0, 8'b0000_0111, 8'b0000_0111), pattern_entry(1, 8'b0000_1000, 8'b0000_1000),
                  pattern_entry(5, 8'b0000_0001, 8'b0000_0001), pattern_entry(6, 8'b0000_0010, 8'b0000_0010)};
      for (int offset = 1; offset <= 12; offset++) begin
        bit [7:0] threads;
        bit [7:0] uops;
        bit merged = 1'b0;
        if (!rng.percent(60)) continue;
        threads = 8'(rng.next()) & 8'b1111_1011;
        if (threads == 0) threads = 8'(1 << (4 + rng.below(4)));
        uops = rng.percent(80) ? 8'hFF : 8'(rng.next());
        foreach (flushes[i])
          if (flushes[i].offset == offset) begin
            flushes[i].uops = flushes[i].uops | (uops & threads & ~flushes[i].threads);
            flushes[i].threads = flushes[i].threads | threads;
            merged = 1'b1;
          end
        if (!merged) flushes.push_back(pattern_entry(offset, threads, uops));
      end
      flushes.sort(entry) with (entry.offset);
    endfunction

    task test_flush_latency();
      start_up();
      flush_latency_search();
      end_checks();
    endtask

    // link rules, disable, watermark and empty retirement

    // misprediction at 'offset' of every thread, then the same flush again, which must match
    task cut_twice(int offset, int slot);
      bit [11:0] tags [THREADS];
      int slots [THREADS];
      tags_at(offset, tags);
      foreach (slots[t]) slots[t] = slot;
      send_flushes(1'b0, tags, slots);
      send_flushes(1'b0, tags, slots);
    endtask

    // memory-ordering flushes of tags that no row holds any more, one per cycle
    task flush_freed(bit [11:0] tags [THREADS][ROWS], int first, int last);
      bit [11:0] column [THREADS];
      int slots [THREADS];
      for (int offset = first; offset <= last; offset++) begin
        for (int t = 0; t < THREADS; t++) begin
          column[t] = tags[t][offset];
          slots[t] = offset % 4;
        end
        send_flushes(1'b1, column, slots);
      end
      wait_idle(2);
    endtask

    // Every thread with its head at 'head' and 62 full rows, so that the rows below the head
    // in circular order follow those above it. Needs the watermark at 2.
    task fill_wrapped(int head, output bit [11:0] tags [THREADS][ROWS]);
      move_heads(head);
      enqueue_each(ROWS - 2);
      for (int t = 0; t < THREADS; t++) begin
        if (model.partition[t].count != ROWS - 2)
          fail($sformatf("wrapped buffer: thread %0d holds %0d rows", t, model.partition[t].count));
        for (int offset = 0; offset < ROWS; offset++) tags[t][offset] = tag_at(t, offset);
      end
    endtask

    task case_wrapped();
      bit [11:0] tags [THREADS][ROWS];
      bit [11:0] column [THREADS];
      int slots [THREADS];

      // Head at row 63: rows 0 to 60 lie below it. Cuts walk down from row 59, each row
      // named twice, the rows left are replayed from the head, and a misprediction at the
      // head frees the rest.
      fill_wrapped(63, tags);
      for (int offset = 60; offset >= 42; offset--) cut_twice(offset, 3);
      wait_idle(2);
      foreach (slots[t]) slots[t] = 3;
      tags_at(0, column);
      send_flushes(1'b1, column, slots);
      wait_idle(2);
      foreach (slots[t]) slots[t] = 0;
      send_flushes(1'b0, column, slots);
      flush_freed(tags, 1, ROWS - 3);
      retire_each(ROWS);

      // Head at row 31: cuts at rows 28 and 10 below the head, then at row 40 above it.
      fill_wrapped(31, tags);
      cut_twice(61, 3);
      cut_twice(43, 3);
      cut_twice(9, 0);
      flush_freed(tags, 10, ROWS - 3);
      foreach (slots[t]) slots[t] = 3;
      tags_at(0, column);
      send_flushes(1'b1, column, slots);
      wait_idle(2);
      retire_each(ROWS);
    endtask

    task test_link_rules();
      port_in_t port;
      dtb_ahb_request request;
      bit [11:0] tags [4];
      bit [3:0] bad_masks [7] = '{4'b0000, 4'b0101, 4'b1000, 4'b0010, 4'b1110, 4'b1011, 4'b0110};
      int flush_cycle;
      string what;

      start_up();

      // disable in mid-traffic: the thread stops through dec_stall, no legal group is lost
      what = "disable in mid-traffic";
      mix_threads = 8'h08;
      set_mix(100, 80, 25, 0, 70, 0);
      traffic_on = 1'b1;
      idle(40);
      request = ahb_write(ADDR_ENABLE, 32'hF7);
      ahb_wait(request);
      idle(60);
      if (stall_before[3] !== 1'b1) fail({what, ": thread still running"});
      traffic_on = 1'b0;
      wait_idle(4);
      if (model.partition[3].last_freed_valid) begin
        port = idle_in();
        add_flush(port, 3, 1'b1, model.partition[3].last_freed_tag, 2);
        send(port);
        wait_idle(4);
      end
      configure(8'hFF, 4);
      mix_threads = 8'hFF;
      retire_all(3);

      // watermark below the minimum is stored as 2 and still never overflows
      what = "watermark below the minimum";
      void'(ahb_write(ADDR_WATERMARK, 32'd0));
      void'(ahb_read(ADDR_WATERMARK, CHECK_VALUE, 32'd2));
      void'(ahb_write(ADDR_WATERMARK, 32'd1));
      void'(ahb_read(ADDR_WATERMARK, CHECK_VALUE, 32'd2));
      void'(ahb_write(ADDR_WATERMARK, 32'd3));
      void'(ahb_read(ADDR_WATERMARK, CHECK_VALUE, 32'd3));
      void'(ahb_write(ADDR_WATERMARK, 32'hFFFF_FF80));
      ahb_wait(ahb_read(ADDR_WATERMARK, CHECK_VALUE, 32'd2));
      settle();
      mix_threads = 8'h20;
      set_mix(100, 100, 0, 0, 70, 0);
      traffic_on = 1'b1;
      idle(120);
      traffic_on = 1'b0;
      idle(4);
      if (model.partition[5].count < ROWS - 2)
        fail($sformatf("%s: thread filled only %0d rows", what, model.partition[5].count));
      port = idle_in();
      add_flush(port, 5, 1'b1, tag_at(5, 0), 3);
      send(port);
      wait_idle(4);
      retire_all(5);

      // all threads flat out at the clamped watermark
      mix_threads = 8'hFF;
      set_mix(100, 100, 20, 0, 70, 0);
      traffic_on = 1'b1;
      idle(700);
      traffic_on = 1'b0;
      wait_idle(4);
      case_wrapped();
      configure(8'hFF, 4);
      for (int t = 0; t < THREADS; t++) retire_all(t);

      // retirement on an empty thread is ignored and counted
      what = "retirement on an empty thread";
      retire(6, 3);
      port = idle_in();
      add_retire(port, 6);
      add_group(port, 6, 4'b0011);
      send(port);
      idle(3);
      if (model.partition[6].count != 1) fail({what, ": model lost the same-cycle group"});
      retire(6, 2);

      // groups that break the link rules are dropped and counted
      what = "group after dec_stall high";
      configure(8'hEF, 4);
      for (int i = 0; i < 3; i++) begin
        port = idle_in();
        add_group(port, 4, 4'b1111);
        port.violation_allowed = 1'b1;
        send(port);
      end
      configure(8'hFF, 4);

      what = "group while replaying";
      fill(2, 8, 4'b1111);
      port = idle_in();
      add_flush(port, 2, 1'b1, tag_at(2, 0), 3);
      send(port);
      for (int i = 0; i < 4; i++) begin
        port = idle_in();
        add_group(port, 2, 4'b1111);
        port.violation_allowed = 1'b1;
        send(port);
      end
      wait_idle(4);

      what = "group with an illegal mask";
      fill(1, 1, 4'b1111);
      tags[0] = tag_at(1, 0);
      for (int i = 0; i < 7; i++) begin
        port = idle_in();
        add_group(port, 1, bad_masks[i]);
        port.violation_allowed = 1'b1;
        send(port);
      end
      fill(1, 1, 4'b0111);
      tags[1] = tag_at(1, 1);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 1, 1'b1, tags[0], 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 1, 4'b0111, 1'b1, 1'b1, tags[1], 0, what);

      for (int t = 0; t < THREADS; t++) retire_all(t);
      end_checks();
    endtask

    // AHB registers and the configuration crossing

    task test_config();
      dtb_ahb_request writes [4];
      dtb_ahb_request request;
      bit [11:0] unmapped [7] = '{12'h00C, 12'h010, 12'h0FC, 12'h118, 12'h11C, 12'h200, 12'hFFC};
      string what;

      start_up();

      // back-to-back configuration writes wait, and the core ends with the last values
      what = "back-to-back configuration writes";
      writes[0] = ahb_write(ADDR_ENABLE, 32'h00);
      writes[1] = ahb_write(ADDR_WATERMARK, 32'd40);
      writes[2] = ahb_write(ADDR_ENABLE, 32'hF0);
      writes[3] = ahb_write(ADDR_WATERMARK, 32'd9);
      void'(ahb_read(ADDR_ENABLE, CHECK_VALUE, 32'hF0));
      ahb_wait(ahb_read(ADDR_WATERMARK, CHECK_VALUE, 32'd9));
      for (int i = 1; i < 4; i++)
        if (writes[i].waits == 0) fail($sformatf("%s: write %0d had no wait state", what, i));
      settle();
      mix_threads = 8'hFF;
      set_mix(100, 100, 0, 0, 70, 0);
      traffic_on = 1'b1;
      idle(400);
      traffic_on = 1'b0;
      idle(4);
      for (int t = 0; t < THREADS; t++) begin
        int rows = model.partition[t].count;
        if (t < 4 && rows != 0) fail($sformatf("%s: disabled thread %0d took %0d groups", what, t, rows));
        if (t >= 4 && (rows < ROWS - 9 - 2 || rows > ROWS - 9 + 2))
          fail($sformatf("%s: thread %0d filled %0d rows with watermark 9", what, t, rows));
      end
      for (int t = 4; t < THREADS; t++) retire_all(t);

      // a read right behind a write sees the new value
      void'(ahb_write(ADDR_ENABLE, 32'hFFFF_FF0F));
      void'(ahb_read(ADDR_ENABLE, CHECK_VALUE, 32'h0F));
      void'(ahb_write(ADDR_WATERMARK, 32'hFFFF_FF85));
      void'(ahb_read(ADDR_WATERMARK, CHECK_VALUE, 32'h05));
      configure(8'hFF, 4);

      // unmapped, read-only, wrong size, IDLE, BUSY and unselected transfers
      for (int i = 0; i < 7; i++) begin
        void'(ahb_write(unmapped[i], 32'hFFFF_FFFF));
        void'(ahb_read(unmapped[i], CHECK_VALUE, 32'd0));
      end
      void'(ahb_write(ADDR_STATUS, 32'hFFFF_FFFF));
      void'(ahb_write(counter_address(3, CNT_FLUSHES), 32'h1234_5678));
      request = ahb_read(ADDR_ENABLE, CHECK_ERROR);
      request.size = 3'b000;
      request = ahb_write(ADDR_ENABLE, 32'h00, CHECK_ERROR);
      request.size = 3'b001;
      request = ahb_read(ADDR_WATERMARK, CHECK_ERROR);
      request.size = 3'b011;
      void'(ahb_read(ADDR_ENABLE, CHECK_VALUE, 32'hFF));
      request = ahb_read(ADDR_ENABLE, CHECK_ZERO_WAIT);
      request.trans = 2'b00;
      request = ahb_read(ADDR_WATERMARK);
      request.trans = 2'b10;
      request = ahb_read(ADDR_STATUS, CHECK_ZERO_WAIT);
      request.trans = 2'b01;
      request = ahb_write(ADDR_ENABLE, 32'h00, CHECK_ZERO_WAIT);
      request.trans = 2'b00;
      request = ahb_write(ADDR_ENABLE, 32'h00, CHECK_ZERO_WAIT);
      request.select = 1'b0;
      request = ahb_read(ADDR_ENABLE, CHECK_ZERO_WAIT);
      request.select = 1'b0;
      ahb_wait(ahb_read(ADDR_ENABLE, CHECK_VALUE, 32'hFF));
      ahb_wait(ahb_read(ADDR_STATUS, CHECK_VALUE, 32'd0));

      // A write that finds no transfer pending starts its transfer at the end of its data
      // phase. The clocks keep one phase in this testbench, so every such transfer takes
      // the same time to STATUS bit 1 low, whichever fabric cycle the write falls in.
      what = "configuration transfer time";
      begin
        int reference = -1;
        for (int gap = 0; gap < 6; gap++) begin
          dtb_ahb_request write;
          dtb_ahb_request polls [24];
          int took = -1;
          for (int i = 0; i < gap; i++) begin
            request = ahb_read(ADDR_ENABLE, CHECK_ZERO_WAIT);
            request.trans = 2'b00;
          end
          write = ahb_write(ADDR_ENABLE, 32'hFF);
          foreach (polls[i]) polls[i] = ahb_read(ADDR_STATUS, CHECK_NONE);
          ahb_wait(polls[23]);
          if (write.waits != 0) fail($sformatf("%s: write with no transfer pending had %0d wait states", what, write.waits));
          foreach (polls[i])
            if (took < 0 && polls[i].rdata[1] === 1'b0) took = polls[i].address_cycle - write.address_cycle;
          if (took < 0) fail($sformatf("%s: STATUS bit 1 still high %0d core cycles after the write", what,
                                       polls[23].address_cycle - write.address_cycle));
          else if (reference < 0) reference = took;
          else if (took != reference)
            fail($sformatf("%s: transfer after %0d idle cycles took %0d core cycles, the first %0d", what, gap, took, reference));
        end
        $display("configuration transfer from the write to STATUS bit 1 low: %0d core cycles", reference);
      end
      settle();

      // a watermark above ROWS stalls every thread for good
      what = "watermark above ROWS";
      configure(8'hFF, 70);
      mix_threads = 8'hFF;
      set_mix(100, 100, 0, 0, 70, 0);
      traffic_on = 1'b1;
      idle(40);
      traffic_on = 1'b0;
      for (int t = 0; t < THREADS; t++)
        if (model.partition[t].count != 0) fail($sformatf("%s: thread %0d took a group", what, t));
      configure(8'hFF, 4);

      // counters read while they count
      set_mix(80, 70, 60, 6, 70, 20);
      traffic_on = 1'b1;
      for (int i = 0; i < 12; i++) begin
        ahb_wait(ahb_counter(rng.below(THREADS), rng.below(COUNTERS)));
        idle(20);
      end
      end_checks();
    endtask

    // core reset alone

    task core_reset_assert();
      reset_offset = 0.3;
      reset_hold = -1.0;
      cycle();
    endtask

    task core_reset_release();
      release_offset = 0.21;
      reset_release = 1'b1;
      cycle();
    endtask

    task wait_ready();
      int guard = 0;
      while (model.down) begin
        cycle();
        if (++guard > 200) begin
          fail("dec_ready never rose after a core reset");
          return;
        end
      end
    endtask

    // a group, flushes and a retirement, presented until the first cycle with dec_ready high
    task first_cycle_traffic();
      port_in_t port;
      int guard = 0;
      bit taken = 1'b0;
      bit [11:0] tag = next_tag[1];
      while (!taken) begin
        port = idle_in();
        add_group(port, 1, 4'b1111);
        next_tag[1] = tag + 12'd1;
        port.dec_tag = tag;
        add_flush(port, 2, 1'b1, unmatched_tag(2), 0);
        add_flush(port, 3, 1'b0, unmatched_tag(3), 0);
        add_retire(port, 1);
        send(port);
        taken = !model.down;
        if (++guard > 200) begin
          fail("dec_ready never rose after a core reset");
          return;
        end
      end
      fill(1, 2, 4'b1111);
    endtask

    // Sixty live rows in every thread from row 'head' when a long core reset hits. Their
    // tags must match nothing afterwards.
    task case_reset_rows(int head);
      bit [11:0] tags [THREADS][ROWS];

      move_heads(head);
      enqueue_each(ROWS - 4);
      for (int t = 0; t < THREADS; t++)
        for (int offset = 0; offset < ROWS; offset++) tags[t][offset] = tag_at(t, offset);
      core_reset_assert();
      idle(6);
      core_reset_release();
      wait_ready();
      settle();
      flush_freed(tags, 0, ROWS - 5);
      check_counters();
    endtask

    // A group whose P1 falls in the first cycle of the partition's reset, at 'row' of thread
    // row % 8. The reset empties the buffer, so its tag must match nothing afterwards.
    task case_reset_write(int row);
      int thread = row % THREADS;
      dtb_partition part = model.partition[thread];
      bit [11:0] tag;
      port_in_t port;
      int guard = 0;

      // tail to 'row', two rows at most in use
      while ((part.head + part.count) % ROWS != row) begin
        port = idle_in();
        if (may_decode(thread)) add_group(port, thread, 4'b1111);
        if (part.count > 1 && part.retirable()) add_retire(port, thread);
        send(port);
        if (++guard > 400) begin
          fail($sformatf("thread %0d never reached row %0d", thread, row));
          return;
        end
      end
      while (!may_decode(thread)) cycle();

      // the group, then core_rst_n low in the next port cycle for one cycle
      port = idle_in();
      tag = next_tag[thread];
      add_group(port, thread, 4'b1111);
      send(port);
      reset_offset = 0.3;
      reset_hold = core_period;
      idle(2);
      wait_ready();

      port = idle_in();
      add_flush(port, thread, 1'b1, tag, 0);
      send(port);
      wait_idle(2);
    endtask

    // A glitch on core_rst_n with unmatched flushes and an empty retirement in the cycle
    // before it. The reset clears what they would count.
    task case_glitch_events();
      port_in_t port;
      for (int t = 0; t < THREADS; t++) retire_all(t);
      port = idle_in();
      for (int t = 0; t < THREADS; t++) add_flush(port, t, t % 2 == 0, unmatched_tag(t), t % 4);
      add_retire(port, 5);
      send(port);
      reset_offset = 0.05;
      reset_hold = core_period * 0.3;
      cycle();
      wait_ready();
      idle(40);
      settle();
      check_counters();
    endtask

    // A configuration write cut by a core reset glitch 'delay' cycles after its data phase,
    // and a fabric reset that starts before the fabric sees the reset. The core must keep
    // its defaults, every thread enabled, until the fabric sends again.
    task case_config_reset(int delay);
      dtb_ahb_request request;

      request = ahb_write(ADDR_ENABLE, 32'h0F);
      ahb_wait(request);
      idle(delay);
      timed_fab_reset = new();
      timed_fab_reset.kind = REQUEST_FAB_RESET;
      timed_fab_reset.length = 16;
      request = timed_fab_reset;
      core_reset_edge = -1.0;
      reset_offset = 0.05;
      reset_hold = core_period * 0.3;
      cycle();
      wait_ready();
      ahb_wait(request);
      settle();
    endtask

    task test_core_reset();
      dtb_ahb_request request;
      string what;

      start_up();

      // live rows of every thread through a core reset, from rows 0 and 32
      case_reset_rows(0);
      case_reset_rows(32);

      // a group written at every row as the reset starts
      for (int row = 0; row < ROWS; row++) case_reset_write(row);
      settle();
      check_counters();

      // long core reset in mid-traffic
      what = "core reset alone";
      configure(8'h7E, 12);
      set_mix(85, 70, 60, 5, 70, 20);
      traffic_on = 1'b1;
      idle(400);
      core_reset_assert();
      idle(20);
      ahb_wait(ahb_counter(0, CNT_ENQUEUED, CHECK_ERROR));
      ahb_wait(ahb_read(ADDR_STATUS, CHECK_STATUS_DOWN));
      void'(ahb_write(ADDR_WATERMARK, 32'd14));
      ahb_wait(ahb_read(ADDR_WATERMARK, CHECK_VALUE, 32'd14));
      ahb_wait(ahb_counter(5, CNT_REPLAYED, CHECK_ERROR));
      idle(10);
      traffic_on = 1'b0;
      core_reset_release();
      first_cycle_traffic();
      settle();
      traffic_on = 1'b1;
      idle(500);
      traffic_on = 1'b0;
      wait_idle(20);
      check_counters();

      // one core cycle low: the configuration must be sent again
      what = "short core reset";
      configure(8'hA5, 7);
      traffic_on = 1'b1;
      idle(300);
      reset_offset = 0.3;
      reset_hold = core_period;
      cycle();
      idle(40);
      settle();
      idle(400);
      traffic_on = 1'b0;
      wait_idle(20);
      check_counters();

      // a glitch that does not reach a clock edge
      configure(8'h5A, 9);
      traffic_on = 1'b1;
      idle(200);
      traffic_on = 1'b0;
      reset_offset = 0.05;
      reset_hold = core_period * 0.3;
      cycle();
      wait_ready();
      idle(40);
      settle();
      case_glitch_events();
      traffic_on = 1'b1;
      idle(400);

      // a counter read in flight when the core reset hits
      request = ahb_counter(2, CNT_ENQUEUED, CHECK_NONE);
      idle(1);
      core_reset_assert();
      ahb_wait(request);
      idle(10);
      traffic_on = 1'b0;
      core_reset_release();
      wait_ready();
      settle();
      traffic_on = 1'b1;
      idle(300);
      traffic_on = 1'b0;
      wait_idle(20);
      check_counters();

      // configuration transfer against a core reset at every step of its handshake
      for (int delay = 0; delay < 12; delay++) case_config_reset(delay);
      end_checks();
    endtask

    // fabric reset alone

    task test_fab_reset();
      dtb_ahb_request request;

      start_up();
      configure(8'h3C, 9);
      set_mix(85, 70, 60, 5, 70, 20);
      traffic_on = 1'b1;
      idle(300);

      // a write and two reads from the first cycle after fab_rst_n rises
      void'(ahb_special(REQUEST_FAB_RESET, 4));
      void'(ahb_write(ADDR_WATERMARK, 32'd6));
      void'(ahb_read(ADDR_ENABLE, CHECK_VALUE, 32'hFF));
      request = ahb_read(ADDR_WATERMARK, CHECK_VALUE, 32'd6);
      ahb_wait(request);
      settle();
      idle(200);
      fill_check(2, 6, "watermark written in the first cycle after a fabric reset");
      idle(200);

      // a read first; the defaults alone are sent to the core
      void'(ahb_special(REQUEST_FAB_RESET, 3));
      void'(ahb_read(ADDR_ENABLE, CHECK_VALUE, 32'hFF));
      request = ahb_read(ADDR_WATERMARK, CHECK_VALUE, 32'd4);
      ahb_wait(request);
      settle();
      idle(200);
      fill_check(2, 4, "defaults sent after a fabric reset");
      idle(200);

      // configuration written again after a fabric reset
      configure(8'hC3, 5);
      idle(200);
      fill_check(0, 5, "configuration written after a fabric reset");
      idle(200);

      // The sign-off run list takes the scan shift cases here with +scan_shift, which keeps
      // it at the limit of twelve runs.
      if ($test$plusargs("scan_shift")) shift_cases();
      end_checks();
    endtask

    // scan shift between two stretches of checked traffic

    // Tester clocks with scan_en high and random scan_in for 'cycles' shift cycles, then the
    // functional clocks again. The state stays lost until resets_after_shift.
    task scan_shift(int cycles);
      int guard = 0;

      if (ahb_queue.size() != 0 || ahb_address_phase != null || ahb_data_phase != null || agent_mode != AGENT_NORMAL)
        fail("AHB-Lite bus busy at the start of scan shift");
      if (!model.idle()) fail("replays in flight at the start of scan shift");
      traffic_on = 1'b0;
      checks_on = 1'b0;
      fab_checks_on = 1'b0;
      error_first = 1'b0;
      state_lost = 1'b1;

      // switch to the tester clock
      shift_clocks = 1'b1;
      while (!tester_clock) begin
        cycle();
        if (++guard > 20) begin
          fail("tester clock never started");
          return;
        end
      end
      idle(2);

      // shift
      scan_enable = 1'b1;
      cycle();
      $display("scan shift: scan_en high from %0.3f ns for %0d cycles, core cycle %0d", $realtime, cycles, cyc);
      idle(cycles - 1);
      scan_enable = 1'b0;
      cycle();
      $display("scan shift: scan_en low from %0.3f ns", $realtime);
      idle(1);

      // back to the functional clocks
      shift_clocks = 1'b0;
      guard = 0;
      while (tester_clock) begin
        cycle();
        if (++guard > 20) begin
          fail("tester clock never stopped");
          return;
        end
      end
      idle(4);
    endtask

    // Both domains reset after the shift as at power-up, the core first, the fabric inside
    // the core reset. The registers must read their reset values afterwards.
    task resets_after_shift();
      core_reset_assert();
      state_lost = 1'b0;
      checks_on = 1'b1;
      void'(ahb_special(REQUEST_FAB_RESET, 4));
      idle(8);
      core_reset_release();
      wait_ready();
      settle();
      void'(ahb_read(ADDR_ENABLE));
      void'(ahb_read(ADDR_WATERMARK));
      ahb_wait(ahb_read(ADDR_STATUS, CHECK_VALUE, 32'd0));
    endtask

    // a misprediction inside a row and a replay from inside an older row, at fixed cycles
    task shift_replay_case();
      port_in_t port;
      bit [11:0] tags [4];
      int flush_cycle;
      string what = "replay after scan shift";

      retire_all(2);
      fill(2, 4, 4'b1111);
      for (int i = 0; i < 4; i++) tags[i] = tag_at(2, i);
      port = idle_in();
      add_flush(port, 2, 1'b0, tags[3], 1);
      send(port);
      idle(3);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 2, 1'b1, tags[1], 1);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 2, 4'b0011, 1'b1, 1'b0, tags[1], 2, what);
      expect_group(flush_cycle + 7, 2, 4'b1111, 1'b0, 1'b0, tags[2], 0, what);
      expect_group(flush_cycle + 8, 2, 4'b0011, 1'b0, 1'b1, tags[3], 0, what);
      retire_all(2);
    endtask

    // drain, shift, resets, checked traffic
    task shift_cases();
      traffic_on = 1'b0;
      wait_idle(20);
      check_counters();

      scan_shift(600);
      resets_after_shift();

      // checked traffic after the shift
      configure(8'hDB, 5);
      traffic_on = 1'b1;
      idle(150);
      void'(ahb_counter(3, CNT_REPLAYED));
      void'(ahb_write(ADDR_ENABLE, 32'hFF));
      void'(ahb_write(ADDR_WATERMARK, 32'd4));
      void'(ahb_special(REQUEST_SETTLE, 0));
      idle(150);
      traffic_on = 1'b0;
      wait_idle(20);
      shift_replay_case();
    endtask

    task test_scan_shift();
      start_up();

      // checked traffic before the shift
      configure(8'hFF, 6);
      set_mix(85, 70, 60, 5, 70, 20);
      traffic_on = 1'b1;
      idle(150);
      void'(ahb_counter(1, CNT_ENQUEUED));
      void'(ahb_counter(4, CNT_FLUSHES));
      idle(150);

      shift_cases();
      end_checks();
    endtask

    // flush and retirement of the same row in one cycle (frozen erratum)

    task test_collision();
      start_up();
      collision_cases();
      end_checks();
    endtask

    task collision_cases();
      port_in_t port;
      bit [11:0] tags [3];
      int flush_cycle;
      string what;

      what = "memory-ordering flush of the row retiring in the same cycle";
      fill(0, 3, 4'b1111);
      for (int i = 0; i < 3; i++) tags[i] = tag_at(0, i);
      seen_log.delete();
      port = idle_in();
      add_retire(port, 0);
      add_flush(port, 0, 1'b1, tags[0], 1);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 0, 4'b1111, 1'b1, 1'b0, tags[1], 0, what);
      expect_group(flush_cycle + 7, 0, 4'b1111, 1'b0, 1'b1, tags[2], 0, what);

      what = "misprediction of the row retiring in the same cycle";
      fill(1, 3, 4'b1111);
      for (int i = 0; i < 3; i++) tags[i] = tag_at(1, i);
      port = idle_in();
      add_retire(port, 1);
      add_flush(port, 1, 1'b0, tags[0], 1);
      send(port);
      idle(3);
      seen_log.delete();
      port = idle_in();
      add_flush(port, 1, 1'b1, tags[0], 3);
      send(port);
      flush_cycle = cyc;
      wait_idle(4);
      expect_group(flush_cycle + 6, 1, 4'b0000, 1'b1, 1'b1, tags[0], 0, what);

      for (int t = 0; t < 2; t++) retire_all(t);
    endtask

    task run();
      case (test_name)
        "workload":      test_workload();
        "random":        test_random();
        "flush_cases":   test_flush_cases();
        "replay_cases":  test_replay_cases();
        "flush_latency": test_flush_latency();
        "link_rules":    test_link_rules();
        "config":        test_config();
        "core_reset":    test_core_reset();
        "fab_reset":     test_fab_reset();
        "collision":     test_collision();
        "scan_shift":    test_scan_shift();
        default: begin
          $display("unknown test %s", test_name);
          model.errors++;
          finish_run();
        end
      endcase
    endtask
  endclass

endpackage
