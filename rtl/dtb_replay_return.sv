// Replay return mux and south register. Each partition's group is gated by its grant
// next to its south pins, two OR chains run from the ends of the strip to the middle,
// and the south register loads the result every cycle. A group of a thread whose flush
// sits in the west register is not loaded, so every rpl_ output is zero with rpl_valid.
// The grant register is repeated beside each partition, so that the grant does not
// travel out to the partition and the group back to the middle in one cycle.
module dtb_replay_return (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    grant,
  input  logic [7:0]    grant_next,
  input  logic [7:0]    flush,
  output logic [7:0]    part_grant,
  input  logic [7:0]    part_first,
  input  logic [7:0]    part_last,
  input  logic [31:0]   part_mask,
  input  logic [95:0]   part_tag,
  input  logic [15:0]   part_slot,
  input  logic [4095:0] part_uop,
  output logic          rpl_valid,
  output logic [2:0]    rpl_thread,
  output logic [3:0]    rpl_mask,
  output logic          rpl_first,
  output logic          rpl_last,
  output logic [11:0]   rpl_tag,
  output logic [1:0]    rpl_slot,
  output logic [511:0]  rpl_uop
);

  import dtb_pkg::*;

  localparam int GROUP = 532;

  logic [GROUP-1:0] gated [THREADS];
  logic [GROUP-1:0] west_chain [4];
  logic [GROUP-1:0] east_chain [4];
  logic [GROUP-1:0] merged;
  logic [2:0]       thread;
  logic             clear;

  // grant copies beside each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_grant <= '0;
    end else begin
      part_grant <= grant_next;
    end
  end

  // grant gates beside each partition
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      gated[t] = {part_first[t], part_last[t], part_mask[4*t +: 4], part_tag[12*t +: 12], part_slot[2*t +: 2], part_uop[512*t +: 512]} & {GROUP{part_grant[t]}};
    end
  end

  // chains from the west and east ends
  // Each stage is its own kept module: flattened, synthesis merged the groups of two and
  // three partitions into wide AO gates, which pulled twice the planned wires into the
  // south band.
  assign west_chain[0] = gated[0];
  assign east_chain[0] = gated[7];

  for (genvar i = 1; i < 4; i++) begin : g_stage
    dtb_return_stage u_west (
      .chain_in  (west_chain[i-1]),
      .group     (gated[i]),
      .chain_out (west_chain[i])
    );

    dtb_return_stage u_east (
      .chain_in  (east_chain[i-1]),
      .group     (gated[7-i]),
      .chain_out (east_chain[i])
    );
  end

  assign merged = west_chain[3] | east_chain[3];

  assign thread[2] = |grant[7:4];
  assign thread[1] = |{grant[7:6], grant[3:2]};
  assign thread[0] = |{grant[7], grant[5], grant[3], grant[1]};

  // flush kill and reset share the clear
  assign clear = ~rst_n | ((grant & flush) != 8'd0);

  // south register
  always_ff @(posedge clk) begin
    if (clear) begin
      rpl_valid <= 1'b0;
      rpl_thread <= '0;
      {rpl_first, rpl_last, rpl_mask, rpl_tag, rpl_slot, rpl_uop} <= '0;
    end else begin
      rpl_valid <= grant != 8'd0;
      rpl_thread <= thread;
      {rpl_first, rpl_last, rpl_mask, rpl_tag, rpl_slot, rpl_uop} <= merged;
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

  idle_outputs_zero : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) rpl_valid || (({rpl_thread, rpl_mask, rpl_first, rpl_last, rpl_tag, rpl_slot} == '0) && (rpl_uop == '0)))
    else $error("rpl_ output not zero without rpl_valid");

endmodule
