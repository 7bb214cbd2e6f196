// Per-thread stall and replaying state. The stall for cycle m+1 is formed in cycle m
// from occ_rows, registered here once, so it holds the partition's updates up to cycle
// m-2 (port groups up to m-4), and from the legal groups on the port in cycles m-3,
// m-2 and m-1, which sit in the decode register and two delayed copies of it.
// A memory-ordering flush holds the thread stalled and replaying until its rpl_last.
module dtb_stall (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_next,
  input  logic [55:0] occ_rows,
  input  logic [7:0]  enq_valid,
  input  logic [7:0]  fl_valid,
  input  logic [7:0]  fl_replay,
  input  logic        rpl_valid,
  input  logic        rpl_last,
  input  logic [2:0]  rpl_thread,
  input  logic [7:0]  enable,
  input  logic [6:0]  watermark,
  output logic [7:0]  dec_stall,
  output logic [7:0]  replaying
);

  import dtb_pkg::*;

  logic [6:0] occupancy [8];
  logic [7:0] enq_late;
  logic [7:0] enq_later;
  logic [7:0] replay_hold;
  logic [7:0] replay_next;
  logic [7:0] release_last;
  logic [7:0] full;
  logic [ROW_BITS-1:0] threshold;
  logic [7:0] stall_next;

  // occupancy and groups in flight
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      occupancy[t] <= occ_rows[7*t +: 7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_late <= '0;
      enq_later <= '0;
    end else begin
      enq_late <= enq_valid;
      enq_later <= enq_late;
    end
  end

  // The watermark comes from the east end, so the occupancy at which a thread stalls is
  // registered here first. A watermark of ROWS or more gives 0, which stalls for good.
  always_ff @(posedge clk) begin
    if ({1'b0, watermark} >= 8'(ROWS)) begin
      threshold <= '0;
    end else begin
      threshold <= ROW_BITS'(8'(ROWS) - {1'b0, watermark});
    end
  end

  // free rows at or below the watermark
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      full[t] = ({1'b0, occupancy[t]} + 8'(enq_valid[t]) + 8'(enq_late[t]) + 8'(enq_later[t])) >= 8'(threshold);
    end
  end

  // The flush register holds a flush of the previous port cycle, so it decides both
  // the replaying state of this cycle and the stall of the next. An rpl_last in the
  // same cycle belongs to the replay that this flush ended and releases nothing.
  assign release_last = (rpl_valid & rpl_last) ? (8'd1 << rpl_thread) : 8'd0;
  assign replaying = (fl_valid & fl_replay) | (~fl_valid & replay_hold);
  assign replay_next = (fl_valid & fl_replay) | (~fl_valid & replay_hold & ~release_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_hold <= '0;
    end else begin
      replay_hold <= replay_next;
    end
  end

  // Low while dec_ready is low, so that a group in the first ready cycle is legal.
  assign stall_next = {8{ready_next}} & (~enable | replay_next | full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_stall <= '0;
    end else begin
      dec_stall <= stall_next;
    end
  end

endmodule
