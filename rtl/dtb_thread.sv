// Trace buffer partition of one thread. Decode groups, flushes and retirements are
// registered at the pins and applied together in the next cycle by the row state, which
// writes the micro-ops into eight SRAMs at the tail row. A memory-ordering flush starts a
// replay that reads the rows back into the replay stage register, one group per grant.
module dtb_thread
  import dtb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  enq_valid,
  input  logic [SLOTS-1:0]      enq_mask,
  input  logic [TAG_BITS-1:0]   enq_tag,
  input  logic [GROUP_BITS-1:0] enq_uop,
  output logic [OCC_BITS-1:0]   occ_rows,
  input  logic                  fl_valid,
  input  logic                  fl_replay,
  input  logic [TAG_BITS-1:0]   fl_tag,
  input  logic [1:0]            fl_slot,
  input  logic                  ret_valid,
  output logic                  fl_nomatch,
  output logic                  ret_empty,
  output logic                  rpl_req,
  output logic                  rpl_more,
  output logic                  rpl_first_new,
  output logic                  rpl_empty,
  input  logic                  rpl_gnt,
  output logic                  rpl_first,
  output logic                  rpl_last,
  output logic [SLOTS-1:0]      rpl_mask,
  output logic [TAG_BITS-1:0]   rpl_tag,
  output logic [1:0]            rpl_slot,
  output logic [GROUP_BITS-1:0] rpl_uop,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  // enqueue input register
  logic                  enq_valid_q;
  logic [SLOTS-1:0]      enq_mask_q;
  logic [TAG_BITS-1:0]   enq_tag_q;
  logic [GROUP_BITS-1:0] enq_uop_q;
  logic                  enq_clk;

  dtb_clock_gate u_enq_gate (
    .clk     (core_clk),
    .en      (enq_valid),
    .scan_en (scan_en),
    .gclk    (enq_clk)
  );

  always_ff @(posedge enq_clk) begin
    enq_mask_q <= enq_mask;
    enq_tag_q <= enq_tag;
    enq_uop_q <= enq_uop;
  end

  // flush and retirement input register
  logic                  fl_valid_q;
  logic                  fl_replay_q;
  logic [TAG_BITS-1:0]   fl_tag_q;
  logic [1:0]            fl_slot_q;
  logic                  ret_valid_q;
  logic                  flush_clk;

  dtb_clock_gate u_flush_gate (
    .clk     (core_clk),
    .en      (fl_valid),
    .scan_en (scan_en),
    .gclk    (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    fl_replay_q <= fl_replay;
    fl_tag_q <= fl_tag;
    fl_slot_q <= fl_slot;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enq_valid_q <= 1'b0;
      fl_valid_q <= 1'b0;
      ret_valid_q <= 1'b0;
    end else begin
      enq_valid_q <= enq_valid;
      fl_valid_q <= fl_valid;
      ret_valid_q <= ret_valid;
    end
  end

  // row state and flush compare
  logic [SLOTS-1:0]      write_slot;
  logic [ROW_BITS-1:0]   write_row;
  logic [ROW_BITS-1:0]   start_row;
  logic [1:0]            start_slot;
  logic [SLOTS-2:0]      start_mask;
  logic                  start_inside;
  logic                  start_at_head;
  logic                  start_none;
  logic [ROW_BITS-1:0]   read_row;
  logic                  read_enable;
  logic [TAG_BITS-1:0]   read_tag;
  logic [SLOTS-1:0]      read_valid;
  logic [ROW_BITS-1:0]   read_span;
  logic                  full;

  dtb_row_state u_row_state (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enq_valid     (enq_valid_q),
    .enq_mask      (enq_mask_q),
    .enq_tag       (enq_tag_q),
    .fl_valid      (fl_valid_q),
    .fl_replay     (fl_replay_q),
    .fl_tag        (fl_tag_q),
    .fl_slot       (fl_slot_q),
    .ret_valid     (ret_valid_q),
    .write_slot    (write_slot),
    .write_row     (write_row),
    .start_row     (start_row),
    .start_slot    (start_slot),
    .start_mask    (start_mask),
    .start_inside  (start_inside),
    .start_at_head (start_at_head),
    .start_none    (start_none),
    .read_row      (read_row),
    .read_tag      (read_tag),
    .read_valid    (read_valid),
    .read_span     (read_span),
    .full          (full),
    .occ_rows      (occ_rows),
    .fl_nomatch    (fl_nomatch),
    .ret_empty     (ret_empty)
  );

  // replay sequencer
  logic [TAG_BITS-1:0]   group_tag;
  logic [SLOTS-1:0]      group_mask;
  logic [1:0]            group_shift;
  logic                  group_first;
  logic                  group_last;
  logic                  stage_load;

  dtb_replay_seq u_replay_seq (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fl_valid      (fl_valid_q),
    .fl_replay     (fl_replay_q),
    .fl_tag        (fl_tag_q),
    .start_row     (start_row),
    .start_slot    (start_slot),
    .start_mask    (start_mask),
    .start_inside  (start_inside),
    .start_at_head (start_at_head),
    .start_none    (start_none),
    .read_row      (read_row),
    .read_enable   (read_enable),
    .read_tag      (read_tag),
    .read_valid    (read_valid),
    .read_span     (read_span),
    .full          (full),
    .group_tag     (group_tag),
    .group_mask    (group_mask),
    .group_shift   (group_shift),
    .group_first   (group_first),
    .group_last    (group_last),
    .stage_load    (stage_load),
    .rpl_gnt       (rpl_gnt),
    .rpl_req       (rpl_req),
    .rpl_more      (rpl_more),
    .rpl_first_new (rpl_first_new),
    .rpl_empty     (rpl_empty)
  );

  // micro-op store
  logic [GROUP_BITS-1:0] read_data;

  dtb_sram_array u_sram_array (
    .clk         (core_clk),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_data),
    .write_slot  (write_slot),
    .write_row   (write_row),
    .write_data  (enq_uop_q)
  );

  // replay stage register
  dtb_replay_align u_replay_align (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (stage_load),
    .read_data   (read_data),
    .group_tag   (group_tag),
    .group_mask  (group_mask),
    .group_shift (group_shift),
    .group_first (group_first),
    .group_last  (group_last),
    .rpl_first   (rpl_first),
    .rpl_last    (rpl_last),
    .rpl_mask    (rpl_mask),
    .rpl_tag     (rpl_tag),
    .rpl_slot    (rpl_slot),
    .rpl_uop     (rpl_uop)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // Checks start at the first reset, so that a start from arbitrary state is not judged. Scan
  // shift opens every clock gate and loads the registers with chain data, so the checks stop
  // while scan_en is high and start again only at the next reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A row is read at least one cycle after it is written, so the macro never returns
  // the unknown data of a same-row read.
  a_read_not_written: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) !read_enable || write_slot == '0 || read_row != write_row);

endmodule
