Late change: a flush that names the row retiring in the same cycle acts from the new head.

The flush compare takes the retiring row's tag beside the last freed tag (dtb_row_state), the
specification and integration notes describe the rule in place of the frozen erratum, the
protocol models run with the change by default, and the testbench adds the collision cases to its
run flush_cases and lets its random traffic flush the retiring row. make eco applies this patch to
a copy of rtl, tb, sim, doc, designs and model under build/eco/src.

--- a/designs/dtb_thread.json
+++ b/designs/dtb_thread.json
@@ -53,7 +53,7 @@
       "+test=random +seed=2",
       "+test=random +seed=3",
       "+test=random +seed=4",
-      "+test=flush_cases",
+      "+test=flush_cases +collision",
       "+test=replay_cases",
       "+test=flush_latency",
       "+test=link_rules",
--- a/designs/dtb_top.json
+++ b/designs/dtb_top.json
@@ -64,7 +64,7 @@
       "+test=random +seed=2",
       "+test=random +seed=3",
       "+test=random +seed=4",
-      "+test=flush_cases",
+      "+test=flush_cases +collision",
       "+test=replay_cases",
       "+test=flush_latency",
       "+test=link_rules",
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -62,10 +62,10 @@
 with one ``ret_valid``, after D has completed. Two pulses, one for each rename
 group, would free the next live row as well.
 
-A retirement on an empty thread is ignored and counted in ``COUNT_t_5``. The
-frozen design has an erratum when a flush names the row that retires in the
-same cycle, described in the DTB interface specification, section "Erratum
-of the frozen design".
+A retirement on an empty thread is ignored and counted in ``COUNT_t_5``. A
+flush that names the row retiring in the same cycle acts from the new head, as
+the DTB interface specification states in its section "Flush of the retiring
+row".
 
 Replay to rename
 ----------------
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -503,8 +503,9 @@
      - (m, s+1), inside row m.
    * - T matches live row m, and s = 3 or slot s+1 of row m is not valid
      - (m+1, 0). This may be the tail, with nothing younger.
-   * - No live row matches, and T equals the last freed tag from before a
-       retirement in the same P1
+   * - No live row matches, the retiring row not counted, and T equals the
+       last freed tag from before a retirement in the same P1, or the retiring
+       row's tag
      - (head, 0), with the head taken after the retirement of the same cycle.
    * - Neither
      - Unmatched. ``fl_nomatch`` pulses in c+3, ``COUNT_t_4`` counts it, and
@@ -1084,7 +1085,7 @@
      - Retirement, then flush, then enqueue, all in one P1. A misprediction
        discards the group. A memory-ordering flush replays it last.
    * - Retirement and flush of the same row in one port cycle
-     - Frozen erratum, see `Erratum of the frozen design`_.
+     - Acts from the new head, see `Flush of the retiring row`_.
    * - Flush of the row freed by an earlier retirement
      - Acts from the head if that row is still the last freed row, otherwise
        unmatched.
@@ -1149,35 +1150,29 @@
    * - Counter read while the core domain goes down
      - The read returns its value or an ERROR response. The order is free.
 
-Erratum of the frozen design
-----------------------------
+Flush of the retiring row
+-------------------------
 
 When a retirement frees a row in the same P1 as a flush that names that row's
-tag, the compare still sees the retiring row as live. With a retirement and a
-flush of one thread on the ports in the same cycle, this happens whenever the
-flush names the head row. For a memory-ordering flush with s < 3 and slot s+1
-of that row valid, the replay then starts inside the freed row at (m, s+1). In
-all other cases the result equals that of a flush of the last freed row,
-because the start falls on the new head. A misprediction gives the same
-buffer either way, because the rows from the new head are freed in both.
-So a test of the collision must use a memory-ordering flush whose slot has a
-younger valid slot in the retiring row, for example slot 0 of a full row; at
-the last valid slot, or as a misprediction, the frozen and the fixed design
-give the same result.
+tag, the flush acts from the new head, like a flush of the last freed row. The
+compare takes the retiring row's tag beside the last freed tag, and the
+retiring row no longer counts as a match. With a retirement and a flush of one
+thread on the ports in the same cycle, this is the case whenever the flush
+names the head row. A memory-ordering flush then replays every live row from
+the new head, and a misprediction invalidates every live row.
 
 Example. Thread 2 as above, with a retirement of thread 2 and (R, ``0x0A0``,
 1) on the port in cycle 100. Row 10 is freed and the head moves to 11 in 102.
-The frozen design starts at (10, 2) and sends A2 A3 (``0011``, ``rpl_slot`` 2,
-``0x0A0``, first) in 106, B0 to B3 in 107, C0 C1 in 108 and D0 to D3 with
-``rpl_last`` in 109. Rename receives micro-ops of a row that has already
-retired.
-
-The random traffic of the frozen testbench leaves this collision out. It never
-puts a retirement and a flush of one thread that names the retiring row on the
-ports in the same cycle. The late change fixes the erratum by feeding the
-retiring row's tag into the compare beside the last freed tag, so that the
-flush acts from the new head like any flush of a retired row. The example then
-sends B0 to B3 (first) in 106, C0 C1 in 107 and D0 to D3 (last) in 108.
+The replay sends B0 to B3 (first) in 106, C0 C1 in 107 and D0 to D3 (last) in
+108.
+
+The first release of the design, whose layout was frozen before this rule,
+counted the retiring row as live. For a memory-ordering flush with s < 3 and
+slot s+1 of that row valid, its replay started inside the freed row at
+(m, s+1), so the example sent A2 A3 (``0011``, ``rpl_slot`` 2, first) in 106
+and everything else one cycle later. In all other cases both give the same
+result. The testbench's run ``collision`` checks a flush of each kind at
+slot 1 of a full retiring row.
 
 AHB-Lite registers
 ------------------
--- a/model/Makefile
+++ b/model/Makefile
@@ -7,9 +7,9 @@
 THREADS ?= 4
 RUMURFLAGS ?= --pack-state off --deadlock-detection stuck
 
-ECO := s/^  ECO_FIX : false;/  ECO_FIX : true;/
-NO_COLLISION := s/^  COLLISION : 2;/  COLLISION : 0;/
-LAST_SLOT := s/^  COLLISION : 2;/  COLLISION : 1;/
+FROZEN := s/^  ECO_FIX : true;/  ECO_FIX : false;/
+NO_COLLISION := $(FROZEN);s/^  COLLISION : 2;/  COLLISION : 0;/
+LAST_SLOT := $(FROZEN);s/^  COLLISION : 2;/  COLLISION : 1;/
 ERRATUM := invariant "no replay of a freed row" failed
 
 # Each run names its model, an edit of the model's constants and the expected
@@ -18,6 +18,7 @@
 # unless they name their threads.
 
 events-frozen.model := dtb_events
+events-frozen.edit := $(FROZEN)
 events-frozen.expect := $(ERRATUM)
 
 events-last-slot.model := dtb_events
@@ -29,19 +30,18 @@
 events-no-collision.expect := pass
 
 events-eco.model := dtb_events
-events-eco.edit := $(ECO)
 events-eco.expect := pass
 
 events-early-resume.model := dtb_events
-events-early-resume.edit := $(ECO);s/^  EARLY_RESUME : false;/  EARLY_RESUME : true;/
+events-early-resume.edit := s/^  EARLY_RESUME : false;/  EARLY_RESUME : true;/
 events-early-resume.expect := legal group dropped
 
 events-strict-latency.model := dtb_events
-events-strict-latency.edit := $(ECO);s/^  STRICT_LATENCY : false;/  STRICT_LATENCY : true;/
+events-strict-latency.edit := s/^  STRICT_LATENCY : false;/  STRICT_LATENCY : true;/
 events-strict-latency.expect := pass
 
 events-three-threads.model := dtb_events
-events-three-threads.edit := $(ECO);s/^  STRICT_LATENCY : false;/  STRICT_LATENCY : true;/;s/^  THREADS : 2;/  THREADS : 3;/;s/^  SETS : 9;/  SETS : 27;/;s/^  ARBITER_ONLY : false;/  ARBITER_ONLY : true;/
+events-three-threads.edit := s/^  STRICT_LATENCY : false;/  STRICT_LATENCY : true;/;s/^  THREADS : 2;/  THREADS : 3;/;s/^  SETS : 9;/  SETS : 27;/;s/^  ARBITER_ONLY : false;/  ARBITER_ONLY : true;/
 events-three-threads.expect := pass
 
 events-three-threads-tight.model := dtb_events
@@ -50,6 +50,7 @@
 events-three-threads-tight.threads := $(THREADS)
 
 pipeline-frozen.model := dtb_pipeline
+pipeline-frozen.edit := $(FROZEN)
 pipeline-frozen.expect := $(ERRATUM)
 
 pipeline-last-slot.model := dtb_pipeline
@@ -61,7 +62,6 @@
 pipeline-no-collision.expect := pass
 
 pipeline-eco.model := dtb_pipeline
-pipeline-eco.edit := $(ECO)
 pipeline-eco.expect := pass
 
 RUNS := events-frozen events-last-slot events-no-collision events-eco \
@@ -72,39 +72,39 @@
 # Deliberate faults on the fixed design, each caught by the named check
 
 fault-keep-ended-group.model := dtb_events
-fault-keep-ended-group.edit := $(ECO);s/^  if south.valid & thread\[south.thread\].west = NONE then/  if south.valid then/
+fault-keep-ended-group.edit := s/^  if south.valid & thread\[south.thread\].west = NONE then/  if south.valid then/
 fault-keep-ended-group.expect := replay group that rename does not expect
 
 fault-grant-flushed.model := dtb_events
-fault-grant-flushed.edit := $(ECO);s/ & thread\[t\].west = NONE;/;/
+fault-grant-flushed.edit := s/ & thread\[t\].west = NONE;/;/
 fault-grant-flushed.expect := grant in the cycle of the partition
 
 fault-no-request-gate.model := dtb_events
-fault-no-request-gate.edit := $(ECO);s/phase = RUN) & !thread\[t\].flush_in;/phase = RUN);/
+fault-no-request-gate.edit := s/phase = RUN) & !thread\[t\].flush_in;/phase = RUN);/
 fault-no-request-gate.expect := grant without a group in the stage register
 
 fault-no-empty-group.model := dtb_events
-fault-no-empty-group.edit := $(ECO);s/^      s.job_valid := true;/      s.job_valid := !unmatched;/
+fault-no-empty-group.edit := s/^      s.job_valid := true;/      s.job_valid := !unmatched;/
 fault-no-empty-group.expect := invariant "decoder waits only for a replay in flight" failed
 
 fault-no-first-priority.model := dtb_events
-fault-no-first-priority.edit := $(ECO);s/^    return fresh(t) & !thread\[t\].empty;/    return false;/
+fault-no-first-priority.edit := s/^    return fresh(t) & !thread\[t\].empty;/    return false;/
 fault-no-first-priority.expect := empty group ahead of a first group with data
 
 fault-no-shift.model := dtb_pipeline
-fault-no-shift.edit := $(ECO);s/^      load_stage(true, job_slot);/      load_stage(true, 0);/
+fault-no-shift.edit := s/^      load_stage(true, job_slot);/      load_stage(true, 0);/
 fault-no-shift.expect := first group misaligned
 
 fault-no-freed-tag.model := dtb_pipeline
-fault-no-freed-tag.edit := $(ECO);s/^    elsif (freed_valid & flush_in.tag = freed_tag)/    elsif (false \& flush_in.tag = freed_tag)/
+fault-no-freed-tag.edit := s/^    elsif (freed_valid & flush_in.tag = freed_tag)/    elsif (false \& flush_in.tag = freed_tag)/
 fault-no-freed-tag.expect := fl_nomatch differs from the flush source
 
 fault-watermark-1.model := dtb_pipeline
-fault-watermark-1.edit := $(ECO);s/^  WATERMARK : 2;/  WATERMARK : 1;/
+fault-watermark-1.edit := s/^  WATERMARK : 2;/  WATERMARK : 1;/
 fault-watermark-1.expect := group accepted with the buffer full
 
 fault-stale-sram-out.model := dtb_pipeline
-fault-stale-sram-out.edit := $(ECO);s/^    read_next(read_at);$$/    to_read := to_read - 1;/
+fault-stale-sram-out.edit := s/^    read_next(read_at);$$/    to_read := to_read - 1;/
 fault-stale-sram-out.expect := replay out of order
 
 FAULTS := fault-keep-ended-group fault-grant-flushed fault-no-request-gate \
--- a/model/README.rst
+++ b/model/README.rst
@@ -11,9 +11,10 @@
 registers, P1, the row state, the SRAM, the replay sequencer with its prefetched
 SRAM output and stage register, and the stall estimate.
 
-Both models run the frozen design by default, in which the compare still counts
-the row retiring in the same cycle as live. The constant ``ECO_FIX`` adds the
-retiring row's tag beside ``last_freed_tag`` as the late change does, and
+Both models run the design with the late change by default, which compares
+the retiring row's tag beside ``last_freed_tag``. With the constant ``ECO_FIX``
+set to false they run the frozen design, in which the compare still counts the
+row retiring in the same cycle as live, and
 ``COLLISION`` sets whether a flush may name the row that retires in the same
 cycle: 0 never, 1 a misprediction at any slot and a memory-ordering flush only
 at the last valid slot, 2 both kinds at any slot (the default). Three more
--- a/model/dtb_events.m
+++ b/model/dtb_events.m
@@ -6,7 +6,7 @@
   LATENCY : 6;
 
   -- late change: the retiring row's tag joins the last freed tag in the compare
-  ECO_FIX : false;
+  ECO_FIX : true;
 
   -- a flush may name the row that retires in the same cycle: 0 never, 1 a
   -- misprediction at any slot and a memory-ordering flush only at the last
--- a/model/dtb_pipeline.m
+++ b/model/dtb_pipeline.m
@@ -7,7 +7,7 @@
   POINTS : 4*ROWS+2;
 
   -- late change: the retiring row's tag joins the last freed tag in the compare
-  ECO_FIX : false;
+  ECO_FIX : true;
 
   -- a flush may name the row that retires in the same cycle: 0 never, 1 a
   -- misprediction at any slot and a memory-ordering flush only at the last
--- a/rtl/dtb_row_state.sv
+++ b/rtl/dtb_row_state.sv
@@ -96,10 +96,10 @@
   assign head_next = retire ? next_row(head) : head;
 
   // flush compare
-  // The late change gates any_hit, hit_inside and freed_hit with a compare of the flush tag
-  // against the retiring row's tag, as an ECO on the routed layout. They and retire are kept
-  // as named nets, so that the change finds them there.
+  // any_hit, hit_inside, freed_hit and retire are kept as named nets, which the late change
+  // found in the routed layout.
   logic [ROWS-1:0]     hit;
+  logic                retiring_hit;
   (* keep *) logic     any_hit;
   (* keep *) logic     freed_hit;
   logic                hit_upper;
@@ -108,19 +108,19 @@
   logic [ROW_BITS-1:0] hit_row;
   logic [ROW_BITS-1:0] hit_row_next;
 
-  // The row retired in this same cycle still counts as live (the frozen erratum),
-  // because live[] is taken before the retirement. A flush that names it starts inside
-  // that row and not at the new head.
   always_comb begin
     for (int r = 0; r < ROWS; r++) begin
       hit[r] = live[r] && (row_tag[r] == fl_tag);
     end
   end
 
-  assign freed_hit = last_freed_valid && (last_freed_tag == fl_tag);
-  assign any_hit = |hit;
+  // The row that retires in this cycle is still live in hit[], so its tag is compared
+  // beside the last freed tag, and a flush that names it acts from the new head.
+  assign retiring_hit = retire && (head_tag == fl_tag);
+  assign freed_hit = (last_freed_valid && (last_freed_tag == fl_tag)) || retiring_hit;
+  assign any_hit = |hit && !retiring_hit;
   assign hit_upper = |(hit & upper);
-  assign hit_inside = |(hit & later_slot);
+  assign hit_inside = |(hit & later_slot) && !retiring_hit;
 
   always_comb begin
     hit_row = '0;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -152,13 +152,16 @@
                                   ``fab_rst_n`` rises, registers back at their reset values,
                                   and traffic that shows the values sent to the core. The
                                   counters keep counting through it.
+``+test=flush_cases +collision``  The cases of ``flush_cases``, then a memory-ordering flush
+                                  and a misprediction, each at slot 1 of a full row of its
+                                  thread in the cycle in which that row retires.
 ================================  =============================================================
 
-The run ``+test=collision`` is not in the run list. It drives a flush of each kind that
-names the head row of a thread in the cycle in which that row retires, and expects the
-corrected behaviour, in which the retiring row is compared like the last freed row. It
-fails on the frozen design (the memory-ordering flush replays from inside the freed row)
-and must pass once the late change is in.
+The run ``+test=collision`` drives a flush of each kind that names the head row of a
+thread in the cycle in which that row retires, and expects the flush to act from the new
+head. It fails on the frozen design, whose memory-ordering flush replays from inside the
+freed row. The run list takes these cases at the end of ``flush_cases`` with
+``+collision``, which keeps it within the twelve runs that sign-off allows.
 
 Flush latency search
 ~~~~~~~~~~~~~~~~~~~~
@@ -428,12 +431,10 @@
 What the random traffic leaves out
 ----------------------------------
 
-The random traffic never flushes a thread in a cycle in which that thread retires a
-row, when the flush names the retiring row. In the frozen design the retiring row still
-matches as a live row, which is the known erratum. It also leaves out, in such a cycle,
-a flush that names the row freed before the retiring one. That case cannot arise in a
-core (the younger row could not have retired), and the specification's step order and
-its description of the late change give it different outcomes.
+In a cycle in which a thread retires a row, the random traffic never flushes that
+thread with the tag of the row freed before the retiring one. That case cannot arise in
+a core (the younger row could not have retired), and the specification's step order and
+its rule for the retiring row give it different outcomes.
 
 Not checked
 -----------
--- a/tb/dtb_bench.sv
+++ b/tb/dtb_bench.sv
@@ -335,10 +335,9 @@
       end
       if (!found) tag = unmatched_tag(thread);
 
-      // Leave out a flush of the retiring row or of the row freed before it in a cycle of
-      // retirement: the first is the frozen erratum, the second cannot happen in a core.
+      // Leave out a flush of the row freed before the retiring one in a cycle of
+      // retirement, which cannot happen in a core.
       if (port.ret_valid && port.ret_thread == thread) begin
-        if (part.count > 0 && tag == part.tag[part.head]) return;
         if (part.last_freed_valid && tag == part.last_freed_tag) return;
       end
       add_flush(port, thread, replay, tag, slot);
@@ -2704,7 +2703,7 @@
       end_checks();
     endtask
 
-    // flush and retirement of the same row in one cycle (frozen erratum)
+    // flush and retirement of the same row in one cycle
 
     task test_collision();
       start_up();
