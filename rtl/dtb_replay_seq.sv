// Replay sequencer of one thread, which drives the SRAM reads and the replay request.
// A memory-ordering flush registers its start, the first row is read one cycle later, and
// its group enters the replay stage register the cycle after, when the request rises. The
// next row is then read ahead and waits at the SRAM output, so that every grant reloads the
// stage register at once and the row after it is read in the same cycle.
module dtb_replay_seq
  import dtb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  fl_valid,
  input  logic                  fl_replay,
  input  logic [TAG_BITS-1:0]   fl_tag,

  input  logic [ROW_BITS-1:0]   start_row,
  input  logic [1:0]            start_slot,
  input  logic [SLOTS-2:0]      start_mask,
  input  logic                  start_inside,
  input  logic                  start_at_head,
  input  logic                  start_none,

  output logic [ROW_BITS-1:0]   read_row,
  output logic                  read_enable,
  input  logic [TAG_BITS-1:0]   read_tag,
  input  logic [SLOTS-1:0]      read_valid,
  input  logic [ROW_BITS-1:0]   read_span,
  input  logic                  full,

  output logic [TAG_BITS-1:0]   group_tag,
  output logic [SLOTS-1:0]      group_mask,
  output logic [1:0]            group_shift,
  output logic                  group_first,
  output logic                  group_last,
  output logic                  stage_load,

  input  logic                  rpl_gnt,
  output logic                  rpl_req,
  output logic                  rpl_more,
  output logic                  rpl_first_new,
  output logic                  rpl_empty
);

  function automatic logic [ROW_BITS-1:0] next_row(logic [ROW_BITS-1:0] row);
    if (row == ROW_BITS'(ROWS - 1)) begin
      return '0;
    end
    return row + 1'b1;
  endfunction

  logic                start_pending;
  logic [1:0]          first_slot;
  logic [SLOTS-2:0]    first_mask;
  logic                first_inside;
  logic                first_at_head;
  logic                first_none;
  logic                first_load;
  logic [OCC_BITS-1:0] rows_left;
  logic [OCC_BITS-1:0] groups;
  logic                request;
  logic                more;
  logic                first_new;
  logic                empty_group;

  // replay start from the compare
  always_ff @(posedge clk) begin
    first_slot <= start_slot;
    first_mask <= start_mask;
    first_inside <= start_inside;
    first_at_head <= start_at_head;
    first_none <= start_none;
  end

  // rows of the replay, counted at the first read
  logic                begin_read;
  logic                wrap;
  logic [OCC_BITS-1:0] first_rows;
  logic [OCC_BITS-1:0] rows;

  assign begin_read = start_pending && !fl_valid;
  assign wrap = first_inside || (first_at_head && full);

  always_comb begin
    first_rows = {1'b0, read_span};
    if (read_span == '0 && wrap) begin
      first_rows = OCC_BITS'(ROWS);
    end
    if (first_none) begin
      first_rows = '0;
    end
  end

  assign rows = begin_read ? first_rows : rows_left;
  assign read_enable = !fl_valid && rows != '0 && (begin_read || first_load || rpl_gnt);

  // A flush in the compare ends the replay in progress, and a memory-ordering one starts
  // the next. Every request output is forced low in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      first_load <= 1'b0;
      rows_left <= '0;
      groups <= '0;
      request <= 1'b0;
      more <= 1'b0;
      first_new <= 1'b0;
      empty_group <= 1'b0;
    end else if (fl_valid) begin
      start_pending <= fl_replay;
      first_load <= 1'b0;
      rows_left <= '0;
      groups <= '0;
      request <= 1'b0;
      more <= 1'b0;
      first_new <= 1'b0;
      empty_group <= 1'b0;
    end else begin
      start_pending <= 1'b0;
      first_load <= begin_read;
      rows_left <= rows - OCC_BITS'(read_enable);
      if (begin_read) begin
        groups <= (first_rows == '0) ? OCC_BITS'(1) : first_rows;
      end else if (rpl_gnt) begin
        groups <= groups - 1'b1;
      end
      request <= begin_read || (rpl_gnt ? groups >= 2 : groups >= 1);
      more <= begin_read ? first_rows >= 2 : (rpl_gnt ? groups >= 3 : groups >= 2);
      first_new <= begin_read;
      empty_group <= begin_read && first_rows == '0;
    end
  end

  // SRAM read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row <= '0;
    end else if (fl_valid && fl_replay) begin
      read_row <= start_row;
    end else if (read_enable) begin
      read_row <= next_row(read_row);
    end
  end

  // group waiting at the SRAM output
  logic group_clk;

  dtb_clock_gate u_group_gate (
    .clk     (clk),
    .en      ((fl_valid && fl_replay) || read_enable),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  // A memory-ordering flush first leaves the empty group here. The first read replaces
  // it when the replay has rows.
  always_ff @(posedge group_clk) begin
    if (fl_valid) begin
      group_tag <= fl_tag;
      group_mask <= '0;
      group_shift <= '0;
      group_first <= 1'b1;
      group_last <= 1'b1;
    end else begin
      group_tag <= read_tag;
      group_mask <= (begin_read && first_inside) ? {1'b0, first_mask} : read_valid;
      group_shift <= begin_read ? first_slot : 2'd0;
      group_first <= begin_read;
      group_last <= rows == OCC_BITS'(1);
    end
  end

  assign stage_load = first_load || rpl_gnt;

  // request outputs
  assign rpl_req = request && !fl_valid;
  assign rpl_more = more && !fl_valid;
  assign rpl_first_new = first_new && !fl_valid;
  assign rpl_empty = empty_group && !fl_valid;

  // checks
  logic staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (fl_valid) begin
      staged <= 1'b0;
    end else if (first_load) begin
      staged <= 1'b1;
    end else if (rpl_gnt) begin
      staged <= groups >= 2;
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

  a_grant_staged: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) !rpl_gnt || staged);
  a_grant_after_flush: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) !rpl_gnt || !fl_valid);
  a_request_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_armed) request == (groups != '0) && more == (groups >= 2));

endmodule
