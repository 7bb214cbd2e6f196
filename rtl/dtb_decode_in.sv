// Decode input stage at the north middle. The group on dec_ is registered once and
// broadcast to every partition, and the per-thread enq_valid beside it already has
// the drop rules applied. A group is dropped when its thread was stalled in the
// previous cycle or is replaying, or when its mask is not contiguous from slot 0.
module dtb_decode_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ready,
  input  logic         dec_valid,
  input  logic [2:0]   dec_thread,
  input  logic [3:0]   dec_mask,
  input  logic [11:0]  dec_tag,
  input  logic [511:0] dec_uop,
  input  logic [7:0]   stall,
  input  logic [7:0]   replaying,
  output logic [7:0]   enq_valid,
  output logic [3:0]   enq_mask,
  output logic [11:0]  enq_tag,
  output logic [511:0] enq_uop,
  output logic [7:0]   drop
);

  logic [7:0] stall_prev;
  logic       accept;
  logic       mask_legal;
  logic [7:0] thread_hit;
  logic [7:0] blocked;
  logic       group_gclk;

  // stall as the decoder saw it in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_prev <= '0;
    end else begin
      stall_prev <= stall;
    end
  end

  // drop rules
  assign accept = dec_valid & ready;
  assign mask_legal = (dec_mask == 4'b0001) | (dec_mask == 4'b0011) | (dec_mask == 4'b0111) | (dec_mask == 4'b1111);
  assign thread_hit = accept ? (8'd1 << dec_thread) : 8'd0;
  assign blocked = stall_prev | replaying | {8{~mask_legal}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= '0;
      drop <= '0;
    end else begin
      enq_valid <= thread_hit & ~blocked;
      drop <= thread_hit & blocked;
    end
  end

  // decode register
  dtb_clock_gate u_group_gate (
    .clk     (clk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (group_gclk)
  );

  always_ff @(posedge group_gclk) begin
    enq_mask <= dec_mask;
    enq_tag <= dec_tag;
    enq_uop <= dec_uop;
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

  enq_one_thread : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) (enq_valid & (enq_valid - 8'd1)) == 8'd0)
    else $error("enq_valid names more than one thread");

endmodule
