// Replay arbiter near the south register. The first groups of one flush become ready in
// the same cycle, so we treat them as a cohort and serve the oldest cohort without a safe
// grant first, its groups with micro-ops before its empty ones, lowest thread first. A
// cohort keeps that place for three cycles, because a grant in the third is the last to
// reach rpl_ within eight cycles of the flush. First groups left behind then wait below
// the cohorts, and round-robin after the last granted thread comes last.
module dtb_replay_arb (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] request,
  input  logic [7:0] more,
  input  logic [7:0] first_new,
  input  logic [7:0] empty,
  input  logic [7:0] stage_first,
  input  logic [7:0] stage_empty,
  input  logic [7:0] flush,
  output logic [7:0] grant,
  output logic [7:0] grant_next
);

  logic [7:0] eligible;
  logic [7:0] cohort_aged;
  logic [7:0] cohort_due;
  logic [7:0] early_kept;
  logic       aged_met;
  logic       due_met;
  logic [7:0] fresh;
  logic [7:0] aged;
  logic [7:0] due;
  logic [7:0] waiting;
  logic [7:0] last;
  logic [7:0] last_granted;
  logic [7:0] after_last;
  logic       last_gclk;

  // lowest set bit, by a prefix OR from bit 0
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  // every thread above the one-hot last grant
  function automatic logic [7:0] above(input logic [7:0] onehot);
    logic [7:0] mask;
    mask[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      mask[i] = mask[i-1] | onehot[i-1];
    end
    return mask;
  endfunction

  assign eligible = request & ~(grant & ~more) & ~flush;

  // cohort state
  // A grant is lost when its thread is flushed in the cycle of the grant (the south
  // register is cleared) or in the next one (rename drops the group). The aged cohort
  // counts last cycle's grant unless it is cut now. The due cohort counts only a grant
  // from its first cycle that has outlived both flushes, so that a group dropped at
  // rename is granted again while the bound can still be met.
  assign aged_met = (cohort_aged & grant & ~flush) != 8'd0;
  assign due_met = (early_kept & ~flush) != 8'd0;

  assign fresh = eligible & first_new;
  assign aged = cohort_aged & eligible & ~grant & {8{~aged_met}};
  assign due = cohort_due & eligible & ~grant & {8{~due_met}};

  // first groups of cohorts already served, or out of their three cycles
  assign waiting = eligible & ~first_new & ~grant & stage_first;

  assign last_granted = (grant != 8'd0) ? grant : last;
  assign after_last = eligible & above(last_granted);

  // priority order
  always_comb begin
    if ((due & ~stage_empty) != 8'd0) begin
      grant_next = lowest(due & ~stage_empty);
    end else if (due != 8'd0) begin
      grant_next = lowest(due);
    end else if ((aged & ~stage_empty) != 8'd0) begin
      grant_next = lowest(aged & ~stage_empty);
    end else if (aged != 8'd0) begin
      grant_next = lowest(aged);
    end else if ((fresh & ~empty) != 8'd0) begin
      grant_next = lowest(fresh & ~empty);
    end else if (fresh != 8'd0) begin
      grant_next = lowest(fresh);
    end else if ((waiting & ~stage_empty) != 8'd0) begin
      grant_next = lowest(waiting & ~stage_empty);
    end else if (waiting != 8'd0) begin
      grant_next = lowest(waiting);
    end else if (after_last != 8'd0) begin
      grant_next = lowest(after_last);
    end else begin
      grant_next = lowest(eligible);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= grant_next;
    end
  end

  // cohorts one and two cycles after their first groups became ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cohort_aged <= '0;
      cohort_due <= '0;
      early_kept <= '0;
    end else begin
      cohort_aged <= fresh;
      cohort_due <= cohort_aged & eligible & ~grant;
      early_kept <= cohort_aged & grant & ~flush;
    end
  end

  // The last granted thread is kept one-hot and taken from the grant register, so that
  // the turn order adds no logic after the grant is chosen.
  dtb_clock_gate u_last_gate (
    .clk     (clk),
    .en      ((grant != 8'd0) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (last_gclk)
  );

  // reset to thread 7 so that the first turn starts at thread 0
  always_ff @(posedge last_gclk) begin
    if (!rst_n) begin
      last <= 8'h80;
    end else begin
      last <= grant;
    end
  end

  // checks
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

  grant_one_hot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) (grant & (grant - 8'd1)) == 8'd0)
    else $error("replay grant is not one-hot");

  grant_requested : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) (grant_next & ~eligible) == 8'd0)
    else $error("replay grant to a partition that is not eligible");

  due_cohort_served : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) (due == 8'd0) || ((grant_next & due) != 8'd0))
    else $error("cohort in its last cycle passed over");

  due_data_first : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) ((grant_next & due & stage_empty) == 8'd0) || ((due & ~stage_empty) == 8'd0))
    else $error("empty first group of a cohort ahead of one with micro-ops");

  aged_data_first : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) ((grant_next & aged & stage_empty) == 8'd0) || ((aged & ~stage_empty) == 8'd0))
    else $error("empty first group of a cohort ahead of one with micro-ops");

  cohorts_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) ((cohort_aged & cohort_due) == 8'd0) && ((fresh & (cohort_aged | cohort_due)) == 8'd0))
    else $error("thread in two cohorts");

  kept_one_hot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) (early_kept & (early_kept - 8'd1)) == 8'd0)
    else $error("kept grant is not one-hot");

endmodule
