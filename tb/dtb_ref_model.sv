`timescale 1ns/1ps

// Transaction-level reference model of dtb_top at its ports
package dtb_ref_pkg;

  localparam int ROWS = 64;
  localparam int THREADS = 8;
  localparam int SLOTS = 4;
  localparam int FIRST_GROUP_LATENCY = 6;
  localparam int LATENCY_BOUND = 8;
  localparam int MIN_WATERMARK = 2;
  localparam bit [7:0] RESET_ENABLE = 8'hFF;
  localparam int RESET_WATERMARK = 4;
  localparam int HISTORY = 16;
  localparam int MARKS = 3;

  // counter numbers, as in the register map
  localparam int COUNTERS = 6;
  localparam int CNT_ENQUEUED = 0;
  localparam int CNT_DROPPED = 1;
  localparam int CNT_FLUSHES = 2;
  localparam int CNT_REPLAYED = 3;
  localparam int CNT_UNMATCHED = 4;
  localparam int CNT_EMPTY_RETIRE = 5;

  // register map
  localparam bit [11:0] ADDR_ENABLE = 12'h000;
  localparam bit [11:0] ADDR_WATERMARK = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_COUNT = 12'h100;

  function automatic bit [11:0] counter_address(int thread, int counter);
    return ADDR_COUNT + 12'(32 * thread + 4 * counter);
  endfunction

  function automatic int clamp_watermark(bit [31:0] value);
    int field = int'(value[6:0]);
    return (field < MIN_WATERMARK) ? MIN_WATERMARK : field;
  endfunction

  function automatic bit legal_mask(bit [3:0] mask);
    return mask == 4'b0001 || mask == 4'b0011 || mask == 4'b0111 || mask == 4'b1111;
  endfunction

  function automatic bit [511:0] lane_zero(bit [511:0] uop, bit [3:0] mask);
    bit [511:0] value = uop;
    for (int s = 0; s < SLOTS; s++)
      if (!mask[s]) value[128*s +: 128] = '0;
    return value;
  endfunction

  // xorshift generator, so that both simulators draw the same traffic
  class dtb_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
      if (state == 0) state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // inputs of one core cycle
  typedef struct {
    bit         dec_valid;
    bit [2:0]   dec_thread;
    bit [3:0]   dec_mask;
    bit [11:0]  dec_tag;
    bit [511:0] dec_uop;
    bit [7:0]   fl_valid;
    bit [7:0]   fl_replay;
    bit [95:0]  fl_tag;
    bit [15:0]  fl_slot;
    bit         ret_valid;
    bit [2:0]   ret_thread;
    bit         violation_allowed;
  } port_in_t;

  // one group on rpl_, as the model expects it
  typedef struct {
    bit         valid;
    bit [2:0]   thread;
    bit [3:0]   mask;
    bit         first;
    bit         last;
    bit [11:0]  tag;
    bit [1:0]   slot;
    bit [511:0] uop;
    int         row;
    int         generation;
    int         flush_id;
  } replay_group_t;

  // rpl_ as seen on the ports, four-state
  typedef struct {
    logic         valid;
    logic [2:0]   thread;
    logic [3:0]   mask;
    logic         first;
    logic         last;
    logic [11:0]  tag;
    logic [1:0]   slot;
    logic [511:0] uop;
  } replay_port_t;

  typedef struct {
    bit         retire;
    bit         flush;
    bit         replay;
    bit [11:0]  flush_tag;
    bit [1:0]   flush_slot;
    bit         enqueue;
    bit [3:0]   mask;
    bit [11:0]  tag;
    bit [511:0] uop;
  } thread_event_t;

  typedef struct {
    bit retire_empty;
    bit unmatched;
    bit discarded;
    bit overflow;
    bit enqueued;
  } thread_result_t;

  class dtb_replay;
    replay_group_t groups[$];
    int thread;
    int request_cycle;
    int flush_id;

    function new(int owner);
      thread = owner;
      request_cycle = 0;
      flush_id = -1;
    endfunction
  endclass

  // a P1 outcome that reaches the replay sequencer two cycles after the port
  class dtb_activation;
    int cycle;
    int thread;
    dtb_replay replay;

    function new(int when, int owner, dtb_replay started);
      cycle = when;
      thread = owner;
      replay = started;
    endfunction
  endclass

  // one flush cycle, the replays it started and the latency of its first groups
  class dtb_flush_record;
    int cycle;
    bit [7:0] threads;
    bit [7:0] nonempty;
    bit [7:0] released;
    bit [7:0] superseded;
    int       ended [THREADS];
    bit       cancelled;
    bit       judged;
    int       first_any;
    int       first_nonempty;
    int       any_cycles;
    int       uop_cycles;
    bit       any_missing;
    bit       uop_missing;
    int       third_grant;
    bit       third_lost;

    function new(int when);
      cycle = when;
      threads = '0;
      nonempty = '0;
      released = '0;
      superseded = '0;
      foreach (ended[t]) ended[t] = -1;
      cancelled = 1'b0;
      judged = 1'b0;
      first_any = -1;
      first_nonempty = -1;
      any_cycles = -1;
      uop_cycles = -1;
      any_missing = 1'b0;
      uop_missing = 1'b0;
      third_grant = -1;
      third_lost = 1'b0;
    endfunction

    // last cycle in which a group of these threads still counted
    function int last_chance(bit [7:0] set);
      int latest = -1;
      for (int t = 0; t < THREADS; t++)
        if (set[t] && ended[t] > latest) latest = ended[t];
      return latest;
    endfunction

    function string describe();
      return $sformatf("memory-ordering flush of cycle %0d (threads %b, with micro-ops %b, flushed again %b)",
                       cycle, threads, nonempty, threads & superseded);
    endfunction
  endclass

  // one thread's buffer: rows, pointers and the last freed tag
  class dtb_partition;
    bit [11:0]  tag [ROWS];
    bit [3:0]   slots [ROWS];
    bit [511:0] uop [ROWS];
    int         owed [ROWS];
    int         head;
    int         count;
    bit [11:0]  last_freed_tag;
    bit         last_freed_valid;
    int         generation;

    function new();
      clear();
    endfunction

    function void clear();
      for (int r = 0; r < ROWS; r++) begin
        tag[r] = '0;
        slots[r] = '0;
        uop[r] = '0;
        owed[r] = SLOTS;
      end
      head = 0;
      count = 0;
      last_freed_tag = '0;
      last_freed_valid = 1'b0;
      generation = 0;
    endfunction

    function int row(int offset);
      return (head + offset) % ROWS;
    endfunction

    function int find(bit [11:0] value);
      for (int i = 0; i < count; i++)
        if (tag[row(i)] == value) return i;
      return -1;
    endfunction

    function int last_slot(int offset);
      bit [3:0] valid = slots[row(offset)];
      for (int s = SLOTS - 1; s >= 0; s--)
        if (valid[s]) return s;
      return -1;
    endfunction

    // the bench's retirement unit frees a row only once rename holds all of it
    function bit retirable();
      return count > 0 && owed[head] == SLOTS;
    endfunction

    // rename can only name a micro-op that it has received
    function bit nameable(int offset, int slot);
      int r;
      if (offset < 0 || offset >= count) return 1'b0;
      r = row(offset);
      return slots[r][slot] && slot < owed[r];
    endfunction

    function bit owes_any();
      for (int i = 0; i < count; i++)
        if (owed[row(i)] != SLOTS) return 1'b1;
      return 1'b0;
    endfunction

    // retirement, flush and enqueue in the order of one P1 cycle
    function dtb_replay step(thread_event_t event_in, int thread, int flush_id,
                             output thread_result_t result);
      dtb_replay replay = null;
      int start_offset = 0;
      int start_slot = 0;
      bit matched = 1'b0;
      bit enqueue = event_in.enqueue;

      result = '{default: 1'b0};

      // retirement
      if (event_in.retire) begin
        if (count == 0) begin
          result.retire_empty = 1'b1;
        end else begin
          last_freed_tag = tag[head];
          last_freed_valid = 1'b1;
          slots[head] = '0;
          owed[head] = SLOTS;
          head = (head + 1) % ROWS;
          count--;
        end
      end

      // flush compare; a row retired above is already the last freed row
      if (event_in.flush) begin
        int offset = find(event_in.flush_tag);
        generation++;
        for (int i = 0; i < count; i++) owed[row(i)] = SLOTS;
        if (offset >= 0) begin
          int r = row(offset);
          matched = 1'b1;
          if (event_in.flush_slot < 3 && slots[r][event_in.flush_slot + 1]) begin
            start_offset = offset;
            start_slot = event_in.flush_slot + 1;
          end else begin
            start_offset = offset + 1;
            start_slot = 0;
          end
        end else if (last_freed_valid && event_in.flush_tag == last_freed_tag) begin
          matched = 1'b1;
          start_offset = 0;
          start_slot = 0;
        end else begin
          result.unmatched = 1'b1;
        end

        // misprediction
        if (!event_in.replay) begin
          if (matched) begin
            int keep = start_offset;
            if (start_slot != 0) begin
              int r = row(start_offset);
              bit [3:0] survivors = (4'd1 << start_slot) - 4'd1;
              slots[r] = slots[r] & survivors;
              uop[r] = lane_zero(uop[r], slots[r]);
              keep = start_offset + 1;
            end
            for (int i = keep; i < count; i++) slots[row(i)] = '0;
            count = keep;
          end
          if (enqueue) result.discarded = 1'b1;
          enqueue = 1'b0;
        end
      end

      // enqueue
      if (enqueue) begin
        if (count == ROWS) begin
          result.overflow = 1'b1;
        end else begin
          int r = row(count);
          tag[r] = event_in.tag;
          slots[r] = event_in.mask;
          uop[r] = lane_zero(event_in.uop, event_in.mask);
          owed[r] = SLOTS;
          count++;
          result.enqueued = 1'b1;
        end
      end

      // memory-ordering replay, to the tail after the enqueue
      if (event_in.flush && event_in.replay) begin
        replay_group_t group;
        replay = new(thread);
        replay.flush_id = flush_id;
        group.valid = 1'b1;
        group.thread = 3'(thread);
        group.generation = generation;
        group.flush_id = flush_id;
        if (!matched || (start_slot == 0 && start_offset >= count)) begin
          group.mask = '0;
          group.first = 1'b1;
          group.last = 1'b1;
          group.tag = event_in.flush_tag;
          group.slot = '0;
          group.uop = '0;
          group.row = -1;
          replay.groups.push_back(group);
        end else begin
          for (int i = start_offset; i < count; i++) begin
            int r = row(i);
            int shift = (i == start_offset) ? start_slot : 0;
            group.mask = slots[r] >> shift;
            group.uop = uop[r] >> (128 * shift);
            group.slot = 2'(shift);
            group.tag = tag[r];
            group.first = (i == start_offset);
            group.last = (i == count - 1);
            group.row = r;
            owed[r] = shift;
            replay.groups.push_back(group);
          end
        end
      end
      return replay;
    endfunction
  endclass

  // the whole block: partitions, replay arbiter, stall rules, counters and configuration
  class dtb_ref_model;
    dtb_partition partition [THREADS];
    dtb_replay current [THREADS];
    dtb_activation activations[$];
    dtb_flush_record records[$];

    int grant;
    int last_granted;
    replay_group_t south;

    // arbiter history by cycle: the new cohort, the grant chosen and the eligible threads
    bit [7:0] cohort_at [HISTORY];
    int granted_at [HISTORY];
    bit [7:0] eligible_at [HISTORY];

    int last_flush_cycle [THREADS];
    int previous_flush_cycle [THREADS];
    int open_record [THREADS];

    // newest first: port cycle, kind and rpl_last cycle of each thread's latest flushes
    int mark_cycle [THREADS][MARKS];
    bit mark_replay [THREADS][MARKS];
    int mark_release [THREADS][MARKS];

    int unsigned counts [THREADS][COUNTERS];
    int unsigned count_history [HISTORY][THREADS][COUNTERS];
    int occupancy_history [THREADS][HISTORY];
    int legal_history [THREADS][HISTORY];

    // configuration: fabric registers and the values the core copy may hold
    bit [7:0] fabric_enable;
    int fabric_watermark;
    bit [7:0] candidate_enable[$];
    int candidate_watermark[$];

    bit down;
    bit trace;
    int up_cycle;
    int errors;
    int max_flush_to_replay;
    int max_flush_to_first_uop;
    int replay_groups_seen;
    int latency_next;

    // latency tally of the judged flushes
    bit report_late;
    int flushes_judged;
    int past_bound_any;
    int past_bound_uop;
    int without_group;
    int without_uop_group;
    int lost_grants;

    function new();
      for (int t = 0; t < THREADS; t++) partition[t] = new();
      fabric_enable = RESET_ENABLE;
      fabric_watermark = RESET_WATERMARK;
      candidate_enable.push_back(RESET_ENABLE);
      candidate_watermark.push_back(RESET_WATERMARK);
      errors = 0;
      trace = 1'b0;
      max_flush_to_replay = -1;
      max_flush_to_first_uop = -1;
      replay_groups_seen = 0;
      latency_next = 0;
      report_late = 1'b1;
      flushes_judged = 0;
      past_bound_any = 0;
      past_bound_uop = 0;
      without_group = 0;
      without_uop_group = 0;
      lost_grants = 0;
      clear_core(0);
      down = 1'b1;
      up_cycle = 0;
    endfunction

    function void fail(int cycle, string text);
      errors++;
      if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void clear_core(int cycle);
      for (int t = 0; t < THREADS; t++) begin
        partition[t].clear();
        current[t] = null;
        last_flush_cycle[t] = -100;
        previous_flush_cycle[t] = -100;
        open_record[t] = -1;
        for (int i = 0; i < MARKS; i++) begin
          mark_cycle[t][i] = -100;
          mark_replay[t][i] = 1'b0;
          mark_release[t][i] = -1;
        end
        for (int k = 0; k < COUNTERS; k++) counts[t][k] = 0;
        for (int h = 0; h < HISTORY; h++) begin
          occupancy_history[t][h] = 0;
          legal_history[t][h] = 0;
          for (int k = 0; k < COUNTERS; k++) count_history[h][t][k] = 0;
        end
      end
      activations.delete();
      grant = -1;
      last_granted = THREADS - 1;
      for (int h = 0; h < HISTORY; h++) begin
        cohort_at[h] = '0;
        granted_at[h] = -1;
        eligible_at[h] = '0;
      end
      south = '{default: '0};
      south.row = -1;
      // A core reset ends every replay, like a flush of each thread.
      foreach (records[i]) begin
        if (!records_resolved(i)) records[i].cancelled = 1'b1;
        if (!records[i].judged)
          for (int t = 0; t < THREADS; t++)
            if (records[i].threads[t] && !records[i].superseded[t]) end_replay(records[i], t, cycle);
      end
    endfunction

    // core reset: everything in the core domain is lost, the core copy returns to defaults
    function void enter_reset(int cycle);
      clear_core(cycle);
      down = 1'b1;
      candidate_enable.push_back(RESET_ENABLE);
      candidate_watermark.push_back(RESET_WATERMARK);
    endfunction

    function void leave_reset(int cycle);
      down = 1'b0;
      up_cycle = cycle;
    endfunction

    // configuration
    function void fabric_write(bit [11:0] address, bit [31:0] data);
      if (address == ADDR_ENABLE) fabric_enable = data[7:0];
      else if (address == ADDR_WATERMARK) fabric_watermark = clamp_watermark(data);
      else return;
      candidate_enable.push_back(fabric_enable);
      candidate_watermark.push_back(fabric_watermark);
    endfunction

    function void fabric_reset();
      fabric_enable = RESET_ENABLE;
      fabric_watermark = RESET_WATERMARK;
      candidate_enable.push_back(fabric_enable);
      candidate_watermark.push_back(fabric_watermark);
    endfunction

    // A fabric reset that starts before the fabric can have seen the flag of a core reset
    // leaves nothing to send but the defaults, so the core keeps its own defaults.
    function void fabric_reset_after_core_reset();
      fabric_enable = RESET_ENABLE;
      fabric_watermark = RESET_WATERMARK;
      candidate_enable.delete();
      candidate_watermark.delete();
      candidate_enable.push_back(RESET_ENABLE);
      candidate_watermark.push_back(RESET_WATERMARK);
    endfunction

    function void config_settled();
      candidate_enable.delete();
      candidate_watermark.delete();
      candidate_enable.push_back(fabric_enable);
      candidate_watermark.push_back(fabric_watermark);
    endfunction

    function bit config_settled_now();
      return candidate_enable.size() == 1;
    endfunction

    function bit [31:0] register_value(bit [11:0] address);
      if (address == ADDR_ENABLE) return {24'd0, fabric_enable};
      if (address == ADDR_WATERMARK) return 32'(fabric_watermark);
      return 32'd0;
    endfunction

    function int unsigned counter_at(int cycle, int thread, int counter);
      return count_history[((cycle % HISTORY) + HISTORY) % HISTORY][thread][counter];
    endfunction

    // replaying state and replay term of dec_stall
    function int latest_mark(int thread, int limit);
      for (int i = 0; i < MARKS; i++)
        if (mark_cycle[thread][i] >= 0 && mark_cycle[thread][i] <= limit) return i;
      return -1;
    endfunction

    function bit replaying(int thread, int cycle);
      int i = latest_mark(thread, cycle - 1);
      if (i < 0 || !mark_replay[thread][i]) return 1'b0;
      return !(mark_release[thread][i] >= 0 && mark_release[thread][i] <= cycle - 1);
    endfunction

    function bit replay_term(int thread, int cycle);
      int i = latest_mark(thread, cycle - 2);
      if (i < 0 || !mark_replay[thread][i]) return 1'b0;
      return !(mark_release[thread][i] >= 0 && mark_release[thread][i] <= cycle - 1);
    endfunction

    function bit flush_on_port(int thread, int cycle);
      return last_flush_cycle[thread] == cycle || previous_flush_cycle[thread] == cycle;
    endfunction

    function bit records_resolved(int index);
      dtb_flush_record record = records[index];
      return record.cancelled || ((record.released | record.superseded) & record.threads) == record.threads;
    endfunction

    function bit idle();
      if (activations.size() != 0 || south.valid || grant >= 0) return 1'b0;
      for (int t = 0; t < THREADS; t++)
        if (current[t] != null)
          if (current[t].groups.size() != 0) return 1'b0;
      return 1'b1;
    endfunction

    // rpl_ of cycle k against the south register the model loaded at the end of k-1
    function void check_replay(int cycle, replay_port_t seen);
      replay_group_t expected = south;
      string text;
      bit bad;

      if (!expected.valid) begin
        bad = seen.valid !== 1'b0 || seen.thread !== '0 || seen.mask !== '0 || seen.first !== 1'b0
              || seen.last !== 1'b0 || seen.tag !== '0 || seen.slot !== '0 || seen.uop !== '0;
        if (bad)
          fail(cycle, $sformatf("rpl_ expected idle and zero, seen valid=%b thread=%0d mask=%b first=%b last=%b tag=%h slot=%0d uop_zero=%b",
                                seen.valid, seen.thread, seen.mask, seen.first, seen.last, seen.tag, seen.slot, seen.uop === '0));
        return;
      end

      bad = seen.valid !== 1'b1 || seen.thread !== expected.thread || seen.mask !== expected.mask
            || seen.first !== expected.first || seen.last !== expected.last || seen.tag !== expected.tag
            || seen.slot !== expected.slot;
      if (bad)
        fail(cycle, $sformatf("rpl_ expected thread=%0d mask=%b first=%b last=%b tag=%h slot=%0d, seen valid=%b thread=%0d mask=%b first=%b last=%b tag=%h slot=%0d",
                              expected.thread, expected.mask, expected.first, expected.last, expected.tag, expected.slot,
                              seen.valid, seen.thread, seen.mask, seen.first, seen.last, seen.tag, seen.slot));
      else if (seen.uop !== expected.uop) begin
        for (int s = 0; s < SLOTS; s++)
          if (seen.uop[128*s +: 128] !== expected.uop[128*s +: 128])
            fail(cycle, $sformatf("rpl_uop lane %0d of thread %0d tag %h (mask %b): expected %h seen %h",
                                  s, expected.thread, expected.tag, expected.mask,
                                  expected.uop[128*s +: 128], seen.uop[128*s +: 128]));
      end

      deliver(cycle, expected);
    endfunction

    // bookkeeping of a group that rename received
    function void deliver(int cycle, replay_group_t group);
      int t = group.thread;
      int i;
      dtb_flush_record record;

      counts[t][CNT_REPLAYED]++;
      replay_groups_seen++;
      if (group.row >= 0 && group.generation == partition[t].generation)
        partition[t].owed[group.row] = SLOTS;

      // A group that leaves after a later flush of its thread belongs to the ended replay.
      // Rename drops it, so it is no first group of its flush.
      if (group.flush_id >= 0) begin
        record = records[group.flush_id];
        if (!record.superseded[t]) begin
          if (record.first_any < 0) record.first_any = cycle;
          if (group.mask != 0 && record.first_nonempty < 0) record.first_nonempty = cycle;
        end
        if (group.last) record.released[t] = 1'b1;
      end

      // an rpl_last releases the latest flush at least two cycles older
      if (group.last) begin
        i = latest_mark(t, cycle - 2);
        if (i >= 0 && mark_replay[t][i] && mark_release[t][i] < 0) mark_release[t][i] = cycle;
        else fail(cycle, $sformatf("rpl_last of thread %0d with no open memory-ordering flush", t));
      end
    endfunction

    // a later flush or a core reset in this cycle ends the thread's replay of the record
    function void end_replay(dtb_flush_record record, int thread, int cycle);
      record.superseded[thread] = 1'b1;
      record.ended[thread] = cycle;
    endfunction

    // Flushes are judged once their first groups are known: each has left, or every
    // thread that could send one was flushed again. They settle out of order, so the
    // scan starts at the oldest flush not yet judged.
    function void check_latency(int cycle, bit run_end = 1'b0);
      for (int i = latency_next; i < records.size(); i++) begin
        dtb_flush_record record = records[i];
        if (record.judged) continue;
        if (latency_settled(record)) begin
          judge_latency(record);
        end else if (run_end) begin
          fail(cycle, $sformatf("%s: no first group by the end of the run", record.describe()));
          record.judged = 1'b1;
        end
      end
      while (latency_next < records.size() && records[latency_next].judged) latency_next++;
    endfunction

    function bit latency_settled(dtb_flush_record record);
      bit any_known = record.first_any >= 0 || (record.threads & ~record.superseded) == 0;
      bit uop_known = record.first_nonempty >= 0 || (record.nonempty & ~record.superseded) == 0;
      return any_known && uop_known;
    endfunction

    // Latency is counted from the flush's port cycle to its first group on rpl_, and to its
    // first group with micro-ops. A flush whose threads were all flushed again before a
    // group counted has none. Its replays were ended in time when the last of them ended
    // within the bound; otherwise it waited past the bound, and the cycles up to and
    // including that last flush count as its latency, a value it exceeded.
    function void judge_latency(dtb_flush_record record);
      int gone;

      record.judged = 1'b1;
      flushes_judged++;
      if (record.third_lost) lost_grants++;

      if (record.first_any >= 0) begin
        record.any_cycles = record.first_any - record.cycle;
      end else begin
        record.any_missing = 1'b1;
        without_group++;
        gone = record.last_chance(record.threads) - record.cycle + 1;
        if (gone > LATENCY_BOUND) record.any_cycles = gone;
      end
      if (record.first_nonempty >= 0) begin
        record.uop_cycles = record.first_nonempty - record.cycle;
      end else if (record.nonempty != 0) begin
        record.uop_missing = 1'b1;
        without_uop_group++;
        gone = record.last_chance(record.nonempty) - record.cycle + 1;
        if (gone > LATENCY_BOUND) record.uop_cycles = gone;
      end

      if (record.any_cycles > max_flush_to_replay) max_flush_to_replay = record.any_cycles;
      if (record.uop_cycles > max_flush_to_first_uop) max_flush_to_first_uop = record.uop_cycles;
      if (record.any_cycles > LATENCY_BOUND) past_bound_any++;
      if (record.uop_cycles > LATENCY_BOUND) past_bound_uop++;

      if (!report_late) return;
      if (record.any_cycles > LATENCY_BOUND || record.uop_cycles > LATENCY_BOUND || record.any_missing) begin
        $display("latency: %s: %s", record.describe(), latency_text(record));
      end
    endfunction

    // first group and first micro-op of a judged flush, in words
    function string latency_text(dtb_flush_record record);
      string text;
      if (!record.any_missing)
        text = $sformatf("first group after %0d cycles", record.any_cycles);
      else if (record.any_cycles > 0)
        text = $sformatf("no first group, its last thread flushed again after %0d cycles, counted as %0d",
                         record.any_cycles - 1, record.any_cycles);
      else
        text = $sformatf("no first group, all its threads flushed again within %0d cycles", LATENCY_BOUND - 1);
      if (record.nonempty == 0)
        text = {text, ", no micro-ops to replay"};
      else if (!record.uop_missing)
        text = {text, $sformatf(", first micro-op after %0d", record.uop_cycles)};
      else if (record.uop_cycles > 0)
        text = {text, $sformatf(", no micro-op, counted as %0d", record.uop_cycles)};
      else
        text = {text, ", no micro-op, its threads with micro-ops flushed again in time"};
      if (record.third_lost) text = {text, $sformatf(", grant of c+6 to thread %0d lost", record.third_grant)};
      return text;
    endfunction

    // dec_stall[t] of cycle k, registered at the end of k-1
    function void check_stall(int cycle, logic [7:0] seen, bit grace);
      int m = cycle - 1;
      int watermark_low = 1000;
      int watermark_high = -1;
      foreach (candidate_watermark[i]) begin
        if (candidate_watermark[i] < watermark_low) watermark_low = candidate_watermark[i];
        if (candidate_watermark[i] > watermark_high) watermark_high = candidate_watermark[i];
      end

      for (int t = 0; t < THREADS; t++) begin
        bit must_high = 1'b0;
        bit must_low;
        bit all_disabled = 1'b1;
        bit any_disabled = 1'b0;
        bit term = replay_term(t, cycle);
        int lower = occupancy_history[t][((m - 1) % HISTORY + HISTORY) % HISTORY];
        int upper = 0;
        string reason = "";

        foreach (candidate_enable[i]) begin
          if (candidate_enable[i][t]) all_disabled = 1'b0;
          else any_disabled = 1'b1;
        end

        // the estimate can lag the buffer by up to six cycles, never lead it
        for (int j = m - 6; j <= m - 3; j++) begin
          int estimate = occupancy_history[t][(j % HISTORY + HISTORY) % HISTORY];
          for (int i = j + 1; i <= m; i++) estimate += legal_history[t][(i % HISTORY + HISTORY) % HISTORY];
          if (estimate > upper) upper = estimate;
        end

        if (term) begin
          must_high = 1'b1;
          reason = "replay term";
        end else if (all_disabled) begin
          must_high = 1'b1;
          reason = "thread disabled";
        end else if (ROWS - lower <= watermark_low) begin
          must_high = 1'b1;
          reason = $sformatf("%0d rows used, watermark %0d", lower, watermark_low);
        end
        must_low = !term && !any_disabled && (ROWS - upper > watermark_high);

        if (must_high && seen[t] !== 1'b1)
          fail(cycle, $sformatf("dec_stall[%0d] low, must be high (%s)", t, reason));
        if (!grace && must_low && seen[t] !== 1'b0)
          fail(cycle, $sformatf("dec_stall[%0d] high with no cause (at most %0d rows, watermark %0d, replay term 0)",
                                t, upper, watermark_high));
      end
    endfunction

    function int slot_of(int cycle);
      return ((cycle % HISTORY) + HISTORY) % HISTORY;
    endfunction

    // first group of the lowest thread in a set, one with micro-ops before an empty one
    function int pick_first(bit [7:0] candidates, bit [7:0] empty);
      for (int t = 0; t < THREADS; t++)
        if (candidates[t] && !empty[t]) return t;
      for (int t = 0; t < THREADS; t++)
        if (candidates[t]) return t;
      return -1;
    endfunction

    // the replay a thread's partition holds in cycle k, a P1 that has not reached it yet included
    function dtb_replay replay_at(int thread, int cycle);
      dtb_replay found = current[thread];
      foreach (activations[i])
        if (activations[i].thread == thread && activations[i].cycle <= cycle) found = activations[i].replay;
      return found;
    endfunction

    // The grant of cycle k depends only on earlier cycles, so the bench can ask for it
    // before it drives the inputs of cycle k.
    function int next_grant(int cycle);
      bit [7:0] fresh;
      bit [7:0] eligible;
      bit third;
      if (down) return -1;
      return arbiter_choice(cycle, fresh, eligible, third);
    endfunction

    // grant of cycle k by the rules of the arbiter, with the new cohort and the eligible threads
    function int arbiter_choice(int cycle, output bit [7:0] fresh, output bit [7:0] eligible, output bit third);
      bit [7:0] request;
      bit [7:0] more;
      bit [7:0] first_new;
      bit [7:0] stage_first;
      bit [7:0] empty;
      bit [7:0] granted;
      bit [7:0] second_members;
      bit [7:0] third_members;
      bit [7:0] second_waiting;
      bit [7:0] third_waiting;
      bit [7:0] waiting;
      bit second_served;
      bit third_served;
      int second_grant;
      int third_grant;
      int chosen = -1;

      // partition requests
      for (int t = 0; t < THREADS; t++) begin
        dtb_replay replay = replay_at(t, cycle);
        int left = 0;
        first_new[t] = 1'b0;
        stage_first[t] = 1'b0;
        empty[t] = 1'b0;
        if (replay != null) begin
          if (cycle >= replay.request_cycle) left = replay.groups.size();
          if (left >= 1) begin
            first_new[t] = cycle == replay.request_cycle;
            stage_first[t] = replay.groups[0].first;
            empty[t] = replay.groups[0].mask == 0;
          end
        end
        request[t] = left >= 1;
        more[t] = left >= 2;
        if (flush_on_port(t, cycle - 2)) begin
          request[t] = 1'b0;
          more[t] = 1'b0;
          first_new[t] = 1'b0;
        end
        eligible[t] = request[t] && (grant != t || more[t]) && !flush_on_port(t, cycle - 1);
      end
      granted = (grant >= 0) ? 8'(1 << grant) : 8'd0;

      // A cohort in its second cycle is served by its grant of the first cycle, unless a
      // flush in that cycle cut it at the south register.
      second_members = cohort_at[slot_of(cycle - 1)];
      second_grant = granted_at[slot_of(cycle - 1)];
      second_served = second_grant >= 0 && second_members[second_grant] && !flush_on_port(second_grant, cycle - 1);
      second_waiting = second_members & eligible & ~granted & stage_first;

      // In its third cycle only the grant of its first cycle counts, and it must also have
      // outlived a flush in the second cycle, which makes rename drop the group.
      third_grant = granted_at[slot_of(cycle - 2)];
      third_members = cohort_at[slot_of(cycle - 2)] & eligible_at[slot_of(cycle - 1)];
      if (third_grant >= 0) third_members[third_grant] = 1'b0;
      third_served = third_grant >= 0 && cohort_at[slot_of(cycle - 2)][third_grant]
                     && !flush_on_port(third_grant, cycle - 2) && !flush_on_port(third_grant, cycle - 1);
      third_waiting = third_members & eligible & ~granted & stage_first;

      if (second_served) second_waiting = '0;
      if (third_served) third_waiting = '0;
      waiting = eligible & stage_first & ~first_new & ~granted & ~second_waiting & ~third_waiting;

      // rules in order, lowest thread first within a rule
      chosen = pick_first(third_waiting, empty);
      third = chosen >= 0;
      if (chosen < 0) chosen = pick_first(second_waiting, empty);
      if (chosen < 0) chosen = pick_first(eligible & first_new, empty);
      if (chosen < 0) chosen = pick_first(waiting, empty);
      for (int i = 1; i <= THREADS && chosen < 0; i++)
        if (eligible[(last_granted + i) % THREADS]) chosen = (last_granted + i) % THREADS;

      fresh = eligible & first_new;
      return chosen;
    endfunction

    // replay arbiter and south register for cycle k
    function void arbiter_step(int cycle);
      bit [7:0] fresh;
      bit [7:0] eligible;
      bit third;
      int chosen;
      replay_group_t taken;

      south = '{default: '0};
      south.row = -1;
      cohort_at[slot_of(cycle)] = '0;
      granted_at[slot_of(cycle)] = -1;
      eligible_at[slot_of(cycle)] = '0;
      if (down) return;

      // P1 of flushes two cycles old replaces the sequencer state
      while (activations.size() != 0 && activations[0].cycle <= cycle) begin
        dtb_activation started = activations.pop_front();
        current[started.thread] = started.replay;
      end

      chosen = arbiter_choice(cycle, fresh, eligible, third);
      if (third) begin
        dtb_replay replay = current[chosen];
        if (replay.flush_id >= 0) records[replay.flush_id].third_grant = chosen;
      end

      cohort_at[slot_of(cycle)] = fresh;
      granted_at[slot_of(cycle)] = chosen;
      eligible_at[slot_of(cycle)] = eligible;

      // the stage register granted in this cycle goes to the south register
      if (grant >= 0) begin
        bit has_group = 1'b0;
        if (current[grant] != null) has_group = current[grant].groups.size() != 0;
        if (!has_group) begin
          fail(cycle, $sformatf("model: thread %0d granted with no group", grant));
        end else begin
          taken = current[grant].groups.pop_front();
          if (!flush_on_port(grant, cycle - 1)) south = taken;
        end
      end

      grant = chosen;
      if (chosen >= 0) last_granted = chosen;
    endfunction

    // events on the ports in cycle k
    function void apply_port(int cycle, port_in_t port, bit ready, logic [7:0] stall_before);
      thread_event_t events [THREADS];
      bit legal [THREADS];
      bit busy [THREADS];
      int record_index = -1;

      for (int t = 0; t < THREADS; t++) begin
        events[t] = '{default: '0};
        legal[t] = 1'b0;
        busy[t] = 1'b0;
      end

      if (!down && ready) begin
        // decode group and the link rules
        if (port.dec_valid) begin
          int t = port.dec_thread;
          bit stalled = stall_before[t] !== 1'b0;
          bit replay_busy = replaying(t, cycle);
          bit bad_mask = !legal_mask(port.dec_mask);
          if (stalled || replay_busy || bad_mask) begin
            counts[t][CNT_DROPPED]++;
            if (!port.violation_allowed)
              fail(cycle, $sformatf("bench decoder broke a link rule on thread %0d (stall %b, replaying %b, mask %b)",
                                    t, stalled, replay_busy, port.dec_mask));
          end else begin
            events[t].enqueue = 1'b1;
            events[t].mask = port.dec_mask;
            events[t].tag = port.dec_tag;
            events[t].uop = port.dec_uop;
            legal[t] = 1'b1;
            busy[t] = 1'b1;
          end
        end

        // flushes and retirement
        for (int t = 0; t < THREADS; t++) begin
          if (port.fl_valid[t]) begin
            events[t].flush = 1'b1;
            events[t].replay = port.fl_replay[t];
            events[t].flush_tag = port.fl_tag[12*t +: 12];
            events[t].flush_slot = port.fl_slot[2*t +: 2];
            counts[t][CNT_FLUSHES]++;
            busy[t] = 1'b1;
            for (int i = latency_next; i < records.size(); i++)
              if (records[i].third_grant == t && (cycle == records[i].cycle + 6 || cycle == records[i].cycle + 7))
                records[i].third_lost = 1'b1;
            if (port.fl_replay[t] && record_index < 0) begin
              dtb_flush_record record = new(cycle);
              records.push_back(record);
              record_index = records.size() - 1;
            end
          end
        end
        if (port.ret_valid) begin
          events[port.ret_thread].retire = 1'b1;
          busy[port.ret_thread] = 1'b1;
        end

        for (int t = 0; t < THREADS; t++) begin
          thread_result_t result;
          dtb_replay replay;
          if (!busy[t]) continue;

          if (events[t].flush && open_record[t] >= 0) begin
            end_replay(records[open_record[t]], t, cycle);
            open_record[t] = -1;
          end

          if (trace)
            $display("trace %0d thread %0d: rows %0d head %0d last freed %h/%b | ret %b | flush %b replay %b tag %h slot %0d | enqueue %b mask %b tag %h",
                     cycle, t, partition[t].count, partition[t].head, partition[t].last_freed_tag, partition[t].last_freed_valid,
                     events[t].retire, events[t].flush, events[t].replay, events[t].flush_tag, events[t].flush_slot,
                     events[t].enqueue, events[t].mask, events[t].tag);
          replay = partition[t].step(events[t], t, events[t].flush && events[t].replay ? record_index : -1, result);
          if (trace && replay != null)
            $display("trace %0d thread %0d: replay of %0d groups, first tag %h mask %b slot %0d, unmatched %b",
                     cycle, t, replay.groups.size(), replay.groups[0].tag, replay.groups[0].mask, replay.groups[0].slot, result.unmatched);
          if (result.retire_empty) counts[t][CNT_EMPTY_RETIRE]++;
          if (result.unmatched) counts[t][CNT_UNMATCHED]++;
          if (result.enqueued) counts[t][CNT_ENQUEUED]++;
          if (result.overflow)
            fail(cycle, $sformatf("thread %0d overflow: a legal group reached a full buffer", t));

          if (events[t].flush) begin
            for (int i = MARKS - 1; i > 0; i--) begin
              mark_cycle[t][i] = mark_cycle[t][i-1];
              mark_replay[t][i] = mark_replay[t][i-1];
              mark_release[t][i] = mark_release[t][i-1];
            end
            mark_cycle[t][0] = cycle;
            mark_replay[t][0] = events[t].replay;
            mark_release[t][0] = -1;
            previous_flush_cycle[t] = last_flush_cycle[t];
            last_flush_cycle[t] = cycle;
            if (replay != null) begin
              replay.request_cycle = cycle + FIRST_GROUP_LATENCY - 2;
              records[record_index].threads[t] = 1'b1;
              if (replay.groups[0].mask != 0) records[record_index].nonempty[t] = 1'b1;
              open_record[t] = record_index;
            end
            begin
              dtb_activation started = new(cycle + 2, t, replay);
              activations.push_back(started);
            end
          end
        end
      end

      // history for the stall bounds and the counter reads
      for (int t = 0; t < THREADS; t++) begin
        occupancy_history[t][cycle % HISTORY] = partition[t].count;
        legal_history[t][cycle % HISTORY] = legal[t];
        for (int k = 0; k < COUNTERS; k++) count_history[cycle % HISTORY][t][k] = counts[t][k];
      end
    endfunction

    // every memory-ordering flush ended in one rpl_last or was ended by a later flush
    function void check_flushes_resolved(int cycle);
      foreach (records[i])
        if (!records_resolved(i))
          fail(cycle, $sformatf("memory-ordering flush of cycle %0d (threads %b) has no rpl_last (released %b)",
                                records[i].cycle, records[i].threads, records[i].released));
    endfunction
  endclass

  // one AHB-Lite transfer or agent action
  class dtb_ahb_request;
    int         kind;
    bit         write;
    bit [11:0]  address;
    bit [31:0]  wdata;
    bit [2:0]   size;
    bit [1:0]   trans;
    bit         select;
    int         check;
    bit [31:0]  expected;
    int         length;
    int         counter_thread;
    int         counter_number;
    int unsigned lower;
    int         address_cycle;
    bit         done;
    bit [31:0]  rdata;
    bit         error;
    int         waits;

    function new();
      kind = 0;
      write = 1'b0;
      address = '0;
      wdata = '0;
      size = 3'b010;
      trans = 2'b10;
      select = 1'b1;
      check = 0;
      expected = '0;
      length = 0;
      counter_thread = -1;
      counter_number = -1;
      lower = 0;
      address_cycle = 0;
      done = 1'b0;
      rdata = '0;
      error = 1'b0;
      waits = 0;
    endfunction
  endclass

endpackage
