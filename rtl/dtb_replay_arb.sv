// Replay arbiter near the south register. First groups win over the others: a first
// group that became ready in this cycle, then one still waiting in its stage register,
// non-empty before empty, lowest thread first. Otherwise the partitions take turns after
// the last granted thread. A partition granted in this cycle stays eligible only with
// rpl_more, and one whose flush sits in the west register is skipped.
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
  logic [7:0] fresh;
  logic [7:0] fresh_empty;
  logic [7:0] waiting;
  logic [7:0] waiting_empty;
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

  // priority order
  assign eligible = request & ~(grant & ~more) & ~flush;
  assign fresh = eligible & first_new & ~empty;
  assign fresh_empty = eligible & first_new & empty;

  // A first group that lost to another first group waits in its stage register. Its
  // flush's other first groups may all have been cut by later flushes, so it goes next,
  // or that flush's first micro-op could leave more than eight cycles after it.
  assign waiting = eligible & ~first_new & ~grant & stage_first & ~stage_empty;
  assign waiting_empty = eligible & ~first_new & ~grant & stage_first & stage_empty;
  assign last_granted = (grant != 8'd0) ? grant : last;
  assign after_last = eligible & above(last_granted);

  always_comb begin
    if (fresh != 8'd0) begin
      grant_next = lowest(fresh);
    end else if (waiting != 8'd0) begin
      grant_next = lowest(waiting);
    end else if (fresh_empty != 8'd0) begin
      grant_next = lowest(fresh_empty);
    end else if (waiting_empty != 8'd0) begin
      grant_next = lowest(waiting_empty);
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
  grant_one_hot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant & (grant - 8'd1)) == 8'd0)
    else $error("replay grant is not one-hot");

  grant_requested : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant_next & ~eligible) == 8'd0)
    else $error("replay grant to a partition that is not eligible");

endmodule
