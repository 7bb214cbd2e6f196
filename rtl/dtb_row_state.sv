// Row tags, slot-valid bits, head and tail of one thread's buffer, with the flush compare.
// Every cycle applies the retirement, then the flush, then the enqueue held in the input
// registers. The flush tag is compared with the tag of every live row and with the last
// retired row's tag in one cycle, and the one-hot match gives the new tail, the rows to
// free and the replay start, which the replay sequencer registers.
module dtb_row_state
  import dtb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  enq_valid,
  input  logic [SLOTS-1:0]      enq_mask,
  input  logic [TAG_BITS-1:0]   enq_tag,
  input  logic                  fl_valid,
  input  logic                  fl_replay,
  input  logic [TAG_BITS-1:0]   fl_tag,
  input  logic [1:0]            fl_slot,
  input  logic                  ret_valid,

  output logic [SLOTS-1:0]      write_slot,
  output logic [ROW_BITS-1:0]   write_row,

  output logic [ROW_BITS-1:0]   start_row,
  output logic [1:0]            start_slot,
  output logic [SLOTS-2:0]      start_mask,
  output logic                  start_inside,
  output logic                  start_at_head,
  output logic                  start_none,

  input  logic [ROW_BITS-1:0]   read_row,
  output logic [TAG_BITS-1:0]   read_tag,
  output logic [SLOTS-1:0]      read_valid,
  output logic [ROW_BITS-1:0]   read_span,
  output logic                  full,

  output logic [OCC_BITS-1:0]   occ_rows,
  output logic                  fl_nomatch,
  output logic                  ret_empty
);

  function automatic logic [ROW_BITS-1:0] next_row(logic [ROW_BITS-1:0] row);
    if (row == ROW_BITS'(ROWS - 1)) begin
      return '0;
    end
    return row + 1'b1;
  endfunction

  // rows from 'first' up to but not including 'last', modulo ROWS
  function automatic logic [ROW_BITS-1:0] row_distance(logic [ROW_BITS-1:0] first, logic [ROW_BITS-1:0] last);
    logic [ROW_BITS:0] difference;
    difference = {1'b0, last} - {1'b0, first};
    if (difference[ROW_BITS]) begin
      difference = difference + (ROW_BITS + 1)'(ROWS);
    end
    return difference[ROW_BITS-1:0];
  endfunction

  logic [TAG_BITS-1:0] row_tag [ROWS];
  logic [SLOTS-1:0]    row_valid [ROWS];
  logic [ROW_BITS-1:0] head;
  logic [ROW_BITS-1:0] tail;
  logic [OCC_BITS-1:0] occupancy;
  logic [TAG_BITS-1:0] last_freed_tag;
  logic                last_freed_valid;

  // state decodes, ready early in the cycle
  logic [ROWS-1:0]     live;
  logic [ROWS-1:0]     at_head;
  logic [ROWS-1:0]     at_tail;
  logic [ROWS-1:0]     upper;
  logic [ROWS-1:0]     later_slot;
  logic                empty;
  (* keep *) logic     retire;
  logic                mispredict;
  logic                enqueue;
  logic [ROW_BITS-1:0] head_next;
  logic [TAG_BITS-1:0] head_tag;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      live[r] = row_valid[r][0];
      at_head[r] = head == ROW_BITS'(r);
      at_tail[r] = tail == ROW_BITS'(r);
      upper[r] = ROW_BITS'(r) >= head;
      later_slot[r] = (fl_slot != 2'd3) && row_valid[r][fl_slot + 2'd1];
    end
  end

  assign empty = occupancy == '0;
  assign full = occupancy == OCC_BITS'(ROWS);
  assign retire = ret_valid && !empty;
  assign mispredict = fl_valid && !fl_replay;
  assign enqueue = enq_valid && !mispredict && !(full && !retire);
  assign head_next = retire ? next_row(head) : head;

  // flush compare
  // The late change gates any_hit, hit_inside and freed_hit with a compare of the flush tag
  // against the retiring row's tag, as an ECO on the routed layout. They and retire are kept
  // as named nets, so that the change finds them there.
  logic [ROWS-1:0]     hit;
  (* keep *) logic     any_hit;
  (* keep *) logic     freed_hit;
  logic                hit_upper;
  (* keep *) logic     hit_inside;
  logic [SLOTS-1:0]    hit_valid;
  logic [ROW_BITS-1:0] hit_row;
  logic [ROW_BITS-1:0] hit_row_next;

  // The row retired in this same cycle still counts as live (the frozen erratum),
  // because live[] is taken before the retirement. A flush that names it starts inside
  // that row and not at the new head.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      hit[r] = live[r] && (row_tag[r] == fl_tag);
    end
  end

  assign freed_hit = last_freed_valid && (last_freed_tag == fl_tag);
  assign any_hit = |hit;
  assign hit_upper = |(hit & upper);
  assign hit_inside = |(hit & later_slot);

  always_comb begin
    hit_row = '0;
    hit_row_next = '0;
    hit_valid = '0;
    for (int r = 0; r < ROWS; r++) begin
      hit_row = hit_row | ({ROW_BITS{hit[r]}} & ROW_BITS'(r));
      hit_row_next = hit_row_next | ({ROW_BITS{hit[r]}} & next_row(ROW_BITS'(r)));
      hit_valid = hit_valid | ({SLOTS{hit[r]}} & row_valid[r]);
    end
  end

  // rows younger than the matched one, in circular order from the head
  logic [ROWS-1:0] hit_prefix;
  logic [ROWS-1:0] hit_below;
  logic [ROWS-1:0] younger;

  always_comb begin
    hit_prefix = hit;
    for (int step = 1; step < ROWS; step = step * 2) begin
      hit_prefix = hit_prefix | (hit_prefix << step);
    end
  end

  assign hit_below = hit_prefix << 1;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      younger[r] = upper[r] ? (hit_upper && hit_below[r]) : (hit_upper || hit_below[r]);
    end
  end

  // replay start
  assign start_inside = hit_inside;
  assign start_at_head = !any_hit && freed_hit;
  assign start_none = !any_hit && !freed_hit;
  assign start_slot = hit_inside ? fl_slot + 2'd1 : 2'd0;
  assign start_mask = hit_valid[SLOTS-1:1] >> fl_slot;

  always_comb begin
    start_row = head_next;
    if (hit_inside) begin
      start_row = hit_row;
    end else if (any_hit) begin
      start_row = hit_row_next;
    end
  end

  // pointers and occupancy
  logic                cut_after_hit;
  logic                cut_all;
  logic [ROW_BITS-1:0] kept_rows;
  logic [ROW_BITS-1:0] tail_next;
  logic [OCC_BITS-1:0] occupancy_next;

  assign cut_after_hit = mispredict && any_hit;
  assign cut_all = mispredict && start_at_head;
  assign kept_rows = row_distance(head_next, hit_row_next);

  always_comb begin
    tail_next = enqueue ? next_row(tail) : tail;
    occupancy_next = occupancy - OCC_BITS'(retire) + OCC_BITS'(enqueue);
    if (cut_after_hit) begin
      tail_next = hit_row_next;
      occupancy_next = {1'b0, kept_rows};
      if (kept_rows == '0 && !retire) begin
        occupancy_next = OCC_BITS'(ROWS);
      end
    end else if (cut_all) begin
      tail_next = head_next;
      occupancy_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
      last_freed_valid <= 1'b0;
      fl_nomatch <= 1'b0;
      ret_empty <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      occupancy <= occupancy_next;
      last_freed_valid <= last_freed_valid || retire;
      fl_nomatch <= fl_valid && start_none;
      ret_empty <= ret_valid && empty;
    end
  end

  // slot-valid bits
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (!rst_n) begin
        row_valid[r] <= '0;
      end else if (enqueue && at_tail[r]) begin
        row_valid[r] <= enq_mask;
      end else if ((retire && at_head[r]) || (mispredict && younger[r]) || cut_all) begin
        row_valid[r] <= '0;
      end else begin
        for (int s = 0; s < SLOTS; s++) begin
          if (mispredict && hit[r] && s > fl_slot) begin
            row_valid[r][s] <= 1'b0;
          end
        end
      end
    end
  end

  // row tags, one clock gate per row
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                tag_clk;
    logic [TAG_BITS-1:0] tag;

    dtb_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (enqueue && at_tail[r]),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= enq_tag;
    end

    assign row_tag[r] = tag;
  end

  // The head row's tag is kept in a register, so that the last freed tag and a compare
  // with the retiring row need no row mux. The row after the head is selected by the
  // head decode, and a group written into the new head row comes from the enqueue register.
  logic [TAG_BITS-1:0] following_tag;
  logic                head_written;
  logic                head_tag_clk;

  always_comb begin
    following_tag = '0;
    for (int r = 0; r < ROWS; r++) begin
      following_tag = following_tag | ({TAG_BITS{at_head[r]}} & row_tag[next_row(ROW_BITS'(r))]);
    end
  end

  assign head_written = enqueue && tail == head_next;

  dtb_clock_gate u_head_tag_gate (
    .clk     (clk),
    .en      (retire || head_written),
    .scan_en (scan_en),
    .gclk    (head_tag_clk)
  );

  always_ff @(posedge head_tag_clk) begin
    head_tag <= head_written ? enq_tag : following_tag;
  end

  // last freed tag
  logic freed_clk;

  dtb_clock_gate u_freed_gate (
    .clk     (clk),
    .en      (retire),
    .scan_en (scan_en),
    .gclk    (freed_clk)
  );

  always_ff @(posedge freed_clk) begin
    last_freed_tag <= head_tag;
  end

  // SRAM write and replay read side
  assign write_slot = {SLOTS{enqueue}} & enq_mask;
  assign write_row = tail;
  assign read_tag = row_tag[read_row];
  assign read_valid = row_valid[read_row];
  assign read_span = row_distance(read_row, tail);
  assign occ_rows = occupancy;

  // checks
  logic [ROW_BITS-1:0] pointer_span;
  logic [ROWS-1:0]     in_range;

  assign pointer_span = row_distance(head, tail);

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      in_range[r] = OCC_BITS'(row_distance(head, ROW_BITS'(r))) < occupancy;
    end
  end

  // Checks start at the first reset, so that a start from arbitrary state is not judged. Scan
  // shift opens every clock gate and loads the registers with chain data, so the checks stop
  // while scan_en is high and start again only at the next reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_tags_unique: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) !fl_valid || $countones(hit) <= 1);
  a_enqueue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) !enq_valid || mispredict || !full || retire);
  a_enqueue_mask: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) !enq_valid || enq_mask == 4'b0001 || enq_mask == 4'b0011 || enq_mask == 4'b0111 || enq_mask == 4'b1111);
  a_head_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) empty || head_tag == row_tag[head]);
  a_live_rows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) live == in_range);
  a_occupancy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) occupancy <= OCC_BITS'(ROWS) && OCC_BITS'(pointer_span) == (full ? '0 : occupancy));

endmodule
