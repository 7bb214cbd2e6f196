// Replay stage register, with the first group's shift to lane 0 and zeroing of unused lanes
module dtb_replay_align
  import dtb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load,
  input  logic [GROUP_BITS-1:0] read_data,
  input  logic [TAG_BITS-1:0]   group_tag,
  input  logic [SLOTS-1:0]      group_mask,
  input  logic [1:0]            group_shift,
  input  logic                  group_first,
  input  logic                  group_last,

  output logic                  rpl_first,
  output logic                  rpl_last,
  output logic [SLOTS-1:0]      rpl_mask,
  output logic [TAG_BITS-1:0]   rpl_tag,
  output logic [1:0]            rpl_slot,
  output logic [GROUP_BITS-1:0] rpl_uop
);

  logic [SLOTS-1:0]      lane_on;
  logic [GROUP_BITS-1:0] shifted;
  logic [GROUP_BITS-1:0] lanes;

  // Reset clears the whole register through the lane enables, so that unused lanes
  // read zero from the start.
  assign lane_on = group_mask & {SLOTS{rst_n}};
  assign shifted = read_data >> (UOP_BITS * group_shift);

  always_comb begin
    for (int lane = 0; lane < SLOTS; lane++) begin
      lanes[lane*UOP_BITS +: UOP_BITS] = shifted[lane*UOP_BITS +: UOP_BITS] & {UOP_BITS{lane_on[lane]}};
    end
  end

  logic stage_clk;

  dtb_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (load || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    rpl_first <= group_first && rst_n;
    rpl_last <= group_last && rst_n;
    rpl_mask <= lane_on;
    rpl_tag <= group_tag & {TAG_BITS{rst_n}};
    rpl_slot <= group_shift & {2{rst_n}};
    rpl_uop <= lanes;
  end

endmodule
