// Trace buffer top level with its eight thread partitions
module dtb_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         dec_valid,
  input  logic [2:0]   dec_thread,
  input  logic [3:0]   dec_mask,
  input  logic [11:0]  dec_tag,
  input  logic [511:0] dec_uop,
  output logic         dec_ready,
  output logic [7:0]   dec_stall,
  input  logic [7:0]   fl_valid,
  input  logic [7:0]   fl_replay,
  input  logic [95:0]  fl_tag,
  input  logic [15:0]  fl_slot,
  input  logic         ret_valid,
  input  logic [2:0]   ret_thread,
  output logic         rpl_valid,
  output logic [2:0]   rpl_thread,
  output logic [3:0]   rpl_mask,
  output logic         rpl_first,
  output logic         rpl_last,
  output logic [11:0]  rpl_tag,
  output logic [1:0]   rpl_slot,
  output logic [511:0] rpl_uop,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [33:0]  scan_out
);

  // resets
  logic       rst_n;
  logic [7:0] partition_rst_n;
  logic       ready_next;

  // decode broadcast and occupancy
  logic [7:0]   enq_valid;
  logic [3:0]   enq_mask;
  logic [11:0]  enq_tag;
  logic [511:0] enq_uop;
  logic [7:0]   drop;
  logic [55:0]  occ_rows;
  logic [7:0]   replaying;

  // flush and retirement
  logic [7:0]  thread_fl_valid;
  logic [7:0]  thread_fl_replay;
  logic [95:0] thread_fl_tag;
  logic [15:0] thread_fl_slot;
  logic [7:0]  thread_ret_valid;
  logic [7:0]  fl_nomatch;
  logic [7:0]  ret_empty;

  // replay return
  logic [7:0]    rpl_req;
  logic [7:0]    rpl_more;
  logic [7:0]    rpl_first_new;
  logic [7:0]    rpl_empty;
  logic [7:0]    rpl_gnt;
  logic [7:0]    arb_grant;
  logic [7:0]    arb_grant_next;
  logic [7:0]    part_first;
  logic [7:0]    part_last;
  logic [31:0]   part_mask;
  logic [95:0]   part_tag;
  logic [15:0]   part_slot;
  logic [4095:0] part_uop;
  logic [7:0]    part_empty;

  // configuration and counters
  logic [7:0]  enable;
  logic [6:0]  watermark;
  logic        core_flag;
  logic        config_ready;
  logic        config_busy;
  logic        config_done;
  logic        config_start;
  logic [7:0]  config_enable;
  logic [6:0]  config_watermark;
  logic        snap_ready;
  logic        snap_done;
  logic        snap_start;
  logic [13:0] snap_select;
  logic [31:0] snap_count;
  logic [13:0] read_select;
  logic [31:0] read_count;

  // the top's own chains are stitched in the layout
  assign scan_out[33:32] = 2'b00;

  dtb_reset_ctrl u_reset_ctrl (
    .clk             (core_clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .ready_next      (ready_next),
    .ready           (dec_ready)
  );

  dtb_decode_in u_decode_in (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ready      (dec_ready),
    .dec_valid  (dec_valid),
    .dec_thread (dec_thread),
    .dec_mask   (dec_mask),
    .dec_tag    (dec_tag),
    .dec_uop    (dec_uop),
    .stall      (dec_stall),
    .replaying  (replaying),
    .enq_valid  (enq_valid),
    .enq_mask   (enq_mask),
    .enq_tag    (enq_tag),
    .enq_uop    (enq_uop),
    .drop       (drop)
  );

  dtb_stall u_stall (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .ready_next (ready_next),
    .occ_rows   (occ_rows),
    .enq_valid  (enq_valid),
    .fl_valid   (thread_fl_valid),
    .fl_replay  (thread_fl_replay),
    .rpl_valid  (rpl_valid),
    .rpl_last   (rpl_last),
    .rpl_thread (rpl_thread),
    .enable     (enable),
    .watermark  (watermark),
    .dec_stall  (dec_stall),
    .replaying  (replaying)
  );

  dtb_flush_dist u_flush_dist (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ready            (dec_ready),
    .fl_valid         (fl_valid),
    .fl_replay        (fl_replay),
    .fl_tag           (fl_tag),
    .fl_slot          (fl_slot),
    .ret_valid        (ret_valid),
    .ret_thread       (ret_thread),
    .thread_fl_valid  (thread_fl_valid),
    .thread_fl_replay (thread_fl_replay),
    .thread_fl_tag    (thread_fl_tag),
    .thread_fl_slot   (thread_fl_slot),
    .thread_ret_valid (thread_ret_valid)
  );

  // stage registers that hold an empty group
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      part_empty[t] = part_mask[4*t +: 4] == 4'd0;
    end
  end

  dtb_replay_arb u_replay_arb (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .request   (rpl_req),
    .more      (rpl_more),
    .first_new (rpl_first_new),
    .empty     (rpl_empty),
    .stage_first (part_first),
    .stage_empty (part_empty),
    .flush     (thread_fl_valid),
    .grant     (arb_grant),
    .grant_next (arb_grant_next)
  );

  dtb_replay_return u_replay_return (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .grant      (arb_grant),
    .grant_next (arb_grant_next),
    .flush      (thread_fl_valid),
    .part_grant (rpl_gnt),
    .part_first (part_first),
    .part_last  (part_last),
    .part_mask  (part_mask),
    .part_tag   (part_tag),
    .part_slot  (part_slot),
    .part_uop   (part_uop),
    .rpl_valid  (rpl_valid),
    .rpl_thread (rpl_thread),
    .rpl_mask   (rpl_mask),
    .rpl_first  (rpl_first),
    .rpl_last   (rpl_last),
    .rpl_tag    (rpl_tag),
    .rpl_slot   (rpl_slot),
    .rpl_uop    (rpl_uop)
  );

  dtb_ahb_regs u_ahb_regs (
    .clk              (fab_clk),
    .rst_n            (fab_rst_n),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .core_flag        (core_flag),
    .config_ready     (config_ready),
    .config_busy      (config_busy),
    .config_done      (config_done),
    .snap_ready       (snap_ready),
    .snap_done        (snap_done),
    .snap_count       (snap_count),
    .config_start     (config_start),
    .config_enable    (config_enable),
    .config_watermark (config_watermark),
    .snap_start       (snap_start),
    .snap_select      (snap_select)
  );

  dtb_config_cdc u_config_cdc (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .scan_en          (scan_en),
    .config_start     (config_start),
    .config_enable    (config_enable),
    .config_watermark (config_watermark),
    .snap_start       (snap_start),
    .snap_select      (snap_select),
    .core_flag        (core_flag),
    .config_ready     (config_ready),
    .config_busy      (config_busy),
    .config_done      (config_done),
    .snap_ready       (snap_ready),
    .snap_done        (snap_done),
    .snap_count       (snap_count),
    .enable           (enable),
    .watermark        (watermark),
    .read_select      (read_select),
    .read_count       (read_count)
  );

  dtb_counters u_counters (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enq_valid  (enq_valid),
    .drop       (drop),
    .fl_valid   (thread_fl_valid),
    .fl_replay  (thread_fl_replay),
    .rpl_valid  (rpl_valid),
    .rpl_thread (rpl_thread),
    .fl_nomatch (fl_nomatch),
    .ret_empty  (ret_empty),
    .read_select (read_select),
    .read_count (read_count)
  );

  // partitions, thread 0 at the west end

  dtb_thread u_thread_0 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n[0]),
    .enq_valid     (enq_valid[0]),
    .enq_mask      (enq_mask),
    .enq_tag       (enq_tag),
    .enq_uop       (enq_uop),
    .occ_rows      (occ_rows[6:0]),
    .fl_valid      (thread_fl_valid[0]),
    .fl_replay     (thread_fl_replay[0]),
    .fl_tag        (thread_fl_tag[11:0]),
    .fl_slot       (thread_fl_slot[1:0]),
    .ret_valid     (thread_ret_valid[0]),
    .fl_nomatch    (fl_nomatch[0]),
    .ret_empty     (ret_empty[0]),
    .rpl_req       (rpl_req[0]),
    .rpl_more      (rpl_more[0]),
    .rpl_first_new (rpl_first_new[0]),
    .rpl_empty     (rpl_empty[0]),
    .rpl_gnt       (rpl_gnt[0]),
    .rpl_first     (part_first[0]),
    .rpl_last      (part_last[0]),
    .rpl_mask      (part_mask[3:0]),
    .rpl_tag       (part_tag[11:0]),
    .rpl_slot      (part_slot[1:0]),
    .rpl_uop       (part_uop[511:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  dtb_thread u_thread_1 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n[1]),
    .enq_valid     (enq_valid[1]),
    .enq_mask      (enq_mask),
    .enq_tag       (enq_tag),
    .enq_uop       (enq_uop),
    .occ_rows      (occ_rows[13:7]),
    .fl_valid      (thread_fl_valid[1]),
    .fl_replay     (thread_fl_replay[1]),
    .fl_tag        (thread_fl_tag[23:12]),
    .fl_slot       (thread_fl_slot[3:2]),
    .ret_valid     (thread_ret_valid[1]),
    .fl_nomatch    (fl_nomatch[1]),
    .ret_empty     (ret_empty[1]),
    .rpl_req       (rpl_req[1]),
    .rpl_more      (rpl_more[1]),
    .rpl_first_new (rpl_first_new[1]),
    .rpl_empty     (rpl_empty[1]),
    .rpl_gnt       (rpl_gnt[1]),
    .rpl_first     (part_first[1]),
    .rpl_last      (part_last[1]),
    .rpl_mask      (part_mask[7:4]),
    .rpl_tag       (part_tag[23:12]),
    .rpl_slot      (part_slot[3:2]),
    .rpl_uop       (part_uop[1023:512]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  dtb_thread u_thread_2 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n[2]),
    .enq_valid     (enq_valid[2]),
    .enq_mask      (enq_mask),
    .enq_tag       (enq_tag),
    .enq_uop       (enq_uop),
    .occ_rows      (occ_rows[20:14]),
    .fl_valid      (thread_fl_valid[2]),
    .fl_replay     (thread_fl_replay[2]),
    .fl_tag        (thread_fl_tag[35:24]),
    .fl_slot       (thread_fl_slot[5:4]),
    .ret_valid     (thread_ret_valid[2]),
    .fl_nomatch    (fl_nomatch[2]),
    .ret_empty     (ret_empty[2]),
    .rpl_req       (rpl_req[2]),
    .rpl_more      (rpl_more[2]),
    .rpl_first_new (rpl_first_new[2]),
    .rpl_empty     (rpl_empty[2]),
    .rpl_gnt       (rpl_gnt[2]),
    .rpl_first     (part_first[2]),
    .rpl_last      (part_last[2]),
    .rpl_mask      (part_mask[11:8]),
    .rpl_tag       (part_tag[35:24]),
    .rpl_slot      (part_slot[5:4]),
    .rpl_uop       (part_uop[1535:1024]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  dtb_thread u_thread_3 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n[3]),
    .enq_valid     (enq_valid[3]),
    .enq_mask      (enq_mask),
    .enq_tag       (enq_tag),
    .enq_uop       (enq_uop),
    .occ_rows      (occ_rows[27:21]),
    .fl_valid      (thread_fl_valid[3]),
    .fl_replay     (thread_fl_replay[3]),
    .fl_tag        (thread_fl_tag[47:36]),
    .fl_slot       (thread_fl_slot[7:6]),
    .ret_valid     (thread_ret_valid[3]),
    .fl_nomatch    (fl_nomatch[3]),
    .ret_empty     (ret_empty[3]),
    .rpl_req       (rpl_req[3]),
    .rpl_more      (rpl_more[3]),
    .rpl_first_new (rpl_first_new[3]),
    .rpl_empty     (rpl_empty[3]),
    .rpl_gnt       (rpl_gnt[3]),
    .rpl_first     (part_first[3]),
    .rpl_last      (part_last[3]),
    .rpl_mask      (part_mask[15:12]),
    .rpl_tag       (part_tag[47:36]),
    .rpl_slot      (part_slot[7:6]),
    .rpl_uop       (part_uop[2047:1536]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  dtb_thread u_thread_4 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n[4]),
    .enq_valid     (enq_valid[4]),
    .enq_mask      (enq_mask),
    .enq_tag       (enq_tag),
    .enq_uop       (enq_uop),
    .occ_rows      (occ_rows[34:28]),
    .fl_valid      (thread_fl_valid[4]),
    .fl_replay     (thread_fl_replay[4]),
    .fl_tag        (thread_fl_tag[59:48]),
    .fl_slot       (thread_fl_slot[9:8]),
    .ret_valid     (thread_ret_valid[4]),
    .fl_nomatch    (fl_nomatch[4]),
    .ret_empty     (ret_empty[4]),
    .rpl_req       (rpl_req[4]),
    .rpl_more      (rpl_more[4]),
    .rpl_first_new (rpl_first_new[4]),
    .rpl_empty     (rpl_empty[4]),
    .rpl_gnt       (rpl_gnt[4]),
    .rpl_first     (part_first[4]),
    .rpl_last      (part_last[4]),
    .rpl_mask      (part_mask[19:16]),
    .rpl_tag       (part_tag[59:48]),
    .rpl_slot      (part_slot[9:8]),
    .rpl_uop       (part_uop[2559:2048]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  dtb_thread u_thread_5 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n[5]),
    .enq_valid     (enq_valid[5]),
    .enq_mask      (enq_mask),
    .enq_tag       (enq_tag),
    .enq_uop       (enq_uop),
    .occ_rows      (occ_rows[41:35]),
    .fl_valid      (thread_fl_valid[5]),
    .fl_replay     (thread_fl_replay[5]),
    .fl_tag        (thread_fl_tag[71:60]),
    .fl_slot       (thread_fl_slot[11:10]),
    .ret_valid     (thread_ret_valid[5]),
    .fl_nomatch    (fl_nomatch[5]),
    .ret_empty     (ret_empty[5]),
    .rpl_req       (rpl_req[5]),
    .rpl_more      (rpl_more[5]),
    .rpl_first_new (rpl_first_new[5]),
    .rpl_empty     (rpl_empty[5]),
    .rpl_gnt       (rpl_gnt[5]),
    .rpl_first     (part_first[5]),
    .rpl_last      (part_last[5]),
    .rpl_mask      (part_mask[23:20]),
    .rpl_tag       (part_tag[71:60]),
    .rpl_slot      (part_slot[11:10]),
    .rpl_uop       (part_uop[3071:2560]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  dtb_thread u_thread_6 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n[6]),
    .enq_valid     (enq_valid[6]),
    .enq_mask      (enq_mask),
    .enq_tag       (enq_tag),
    .enq_uop       (enq_uop),
    .occ_rows      (occ_rows[48:42]),
    .fl_valid      (thread_fl_valid[6]),
    .fl_replay     (thread_fl_replay[6]),
    .fl_tag        (thread_fl_tag[83:72]),
    .fl_slot       (thread_fl_slot[13:12]),
    .ret_valid     (thread_ret_valid[6]),
    .fl_nomatch    (fl_nomatch[6]),
    .ret_empty     (ret_empty[6]),
    .rpl_req       (rpl_req[6]),
    .rpl_more      (rpl_more[6]),
    .rpl_first_new (rpl_first_new[6]),
    .rpl_empty     (rpl_empty[6]),
    .rpl_gnt       (rpl_gnt[6]),
    .rpl_first     (part_first[6]),
    .rpl_last      (part_last[6]),
    .rpl_mask      (part_mask[27:24]),
    .rpl_tag       (part_tag[83:72]),
    .rpl_slot      (part_slot[13:12]),
    .rpl_uop       (part_uop[3583:3072]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  dtb_thread u_thread_7 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n[7]),
    .enq_valid     (enq_valid[7]),
    .enq_mask      (enq_mask),
    .enq_tag       (enq_tag),
    .enq_uop       (enq_uop),
    .occ_rows      (occ_rows[55:49]),
    .fl_valid      (thread_fl_valid[7]),
    .fl_replay     (thread_fl_replay[7]),
    .fl_tag        (thread_fl_tag[95:84]),
    .fl_slot       (thread_fl_slot[15:14]),
    .ret_valid     (thread_ret_valid[7]),
    .fl_nomatch    (fl_nomatch[7]),
    .ret_empty     (ret_empty[7]),
    .rpl_req       (rpl_req[7]),
    .rpl_more      (rpl_more[7]),
    .rpl_first_new (rpl_first_new[7]),
    .rpl_empty     (rpl_empty[7]),
    .rpl_gnt       (rpl_gnt[7]),
    .rpl_first     (part_first[7]),
    .rpl_last      (part_last[7]),
    .rpl_mask      (part_mask[31:28]),
    .rpl_tag       (part_tag[95:84]),
    .rpl_slot      (part_slot[15:14]),
    .rpl_uop       (part_uop[4095:3584]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // checks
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

  ready_out_of_reset : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) !dec_ready || (partition_rst_n == 8'hFF))
    else $error("dec_ready high while a partition is in reset");

  no_replay_in_reset : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) dec_ready || !rpl_valid)
    else $error("rpl_valid high while the block is in reset");

endmodule
