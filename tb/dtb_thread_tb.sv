`timescale 1ns/1ps

// Partition testbench at the pins of dtb_thread: reset of one cycle with events around it
module dtb_thread_tb;
  import dtb_pkg::*;

  real core_period = 1.25;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  logic                  enq_valid = 1'b0;
  logic [SLOTS-1:0]      enq_mask = '0;
  logic [TAG_BITS-1:0]   enq_tag = '0;
  logic [GROUP_BITS-1:0] enq_uop = '0;
  logic [OCC_BITS-1:0]   occ_rows;
  logic                  fl_valid = 1'b0;
  logic                  fl_replay = 1'b0;
  logic [TAG_BITS-1:0]   fl_tag = '0;
  logic [1:0]            fl_slot = '0;
  logic                  ret_valid = 1'b0;
  logic                  fl_nomatch;
  logic                  ret_empty;
  logic                  rpl_req;
  logic                  rpl_more;
  logic                  rpl_first_new;
  logic                  rpl_empty;
  logic                  rpl_first;
  logic                  rpl_last;
  logic [SLOTS-1:0]      rpl_mask;
  logic [TAG_BITS-1:0]   rpl_tag;
  logic [1:0]            rpl_slot;
  logic [GROUP_BITS-1:0] rpl_uop;
  logic [3:0]            scan_out;

  dtb_thread dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .enq_valid     (enq_valid),
    .enq_mask      (enq_mask),
    .enq_tag       (enq_tag),
    .enq_uop       (enq_uop),
    .occ_rows      (occ_rows),
    .fl_valid      (fl_valid),
    .fl_replay     (fl_replay),
    .fl_tag        (fl_tag),
    .fl_slot       (fl_slot),
    .ret_valid     (ret_valid),
    .fl_nomatch    (fl_nomatch),
    .ret_empty     (ret_empty),
    .rpl_req       (rpl_req),
    .rpl_more      (rpl_more),
    .rpl_first_new (rpl_first_new),
    .rpl_empty     (rpl_empty),
    .rpl_gnt       (1'b0),
    .rpl_first     (rpl_first),
    .rpl_last      (rpl_last),
    .rpl_mask      (rpl_mask),
    .rpl_tag       (rpl_tag),
    .rpl_slot      (rpl_slot),
    .rpl_uop       (rpl_uop),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  int cycle = 0;
  int errors = 0;
  bit [TAG_BITS-1:0] next_tag = 12'h100;

  function void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Inputs change at the falling edge and hold for the cycle that the next rising edge ends.
  task step();
    @(negedge core_clk);
    cycle++;
  endtask

  task idle_pins();
    rst_n = 1'b1;
    enq_valid = 1'b0;
    enq_mask = $urandom();
    enq_tag = $urandom();
    enq_uop = {16{$urandom()}};
    fl_valid = 1'b0;
    fl_replay = $urandom();
    fl_tag = $urandom();
    fl_slot = $urandom();
    ret_valid = 1'b0;
  endtask

  // nothing pulses or requests in the cycles after a reset
  task expect_quiet(int cycles, string what);
    repeat (cycles) begin
      step();
      idle_pins();
      if (fl_nomatch !== 1'b0 || ret_empty !== 1'b0 || rpl_req !== 1'b0 || rpl_first_new !== 1'b0 || occ_rows !== '0)
        fail($sformatf("%s: fl_nomatch %b ret_empty %b rpl_req %b rpl_first_new %b occ_rows %0d after the reset",
                       what, fl_nomatch, ret_empty, rpl_req, rpl_first_new, occ_rows));
    end
  endtask

  // rst_n low for one cycle, with a memory-ordering flush and a retirement on the pins
  task reset_pulse(string what);
    step();
    idle_pins();
    rst_n = 1'b0;
    fl_valid = 1'b1;
    fl_replay = 1'b1;
    ret_valid = 1'b1;
    expect_quiet(3, what);
  endtask

  // A group whose P1 is the reset cycle, at 'row'. The reset empties the buffer, so a flush
  // of its tag afterwards is unmatched and replays one empty group.
  task case_row(int row);
    bit [TAG_BITS-1:0] tag;
    int flush_cycle;

    reset_pulse($sformatf("reset before row %0d", row));

    // tail to 'row' with two rows in use at most
    for (int i = 0; i < row; i++) begin
      if (i >= 2) ret_valid = 1'b1;
      enq_valid = 1'b1;
      enq_mask = 4'b1111;
      enq_tag = next_tag;
      next_tag = next_tag + 12'd1;
      step();
      idle_pins();
    end
    step();
    if (row >= 2 && occ_rows !== OCC_BITS'(2)) fail($sformatf("row %0d: occ_rows %0d, expected 2", row, occ_rows));

    tag = next_tag;
    next_tag = next_tag + 12'd1;
    enq_valid = 1'b1;
    enq_mask = 4'b1111;
    enq_tag = tag;
    step();
    idle_pins();
    rst_n = 1'b0;
    step();
    idle_pins();
    step();
    idle_pins();
    fl_valid = 1'b1;
    fl_replay = 1'b1;
    fl_tag = tag;
    fl_slot = 2'd0;
    flush_cycle = cycle;
    step();
    idle_pins();
    if (fl_nomatch !== 1'b0) fail($sformatf("row %0d: fl_nomatch in the flush's P1", row));
    step();
    if (fl_nomatch !== 1'b1) fail($sformatf("row %0d: the tag written in the reset cycle still matches a row", row));
    step();
    if (rpl_first_new !== 1'b1 || rpl_empty !== 1'b1)
      fail($sformatf("row %0d: rpl_first_new %b rpl_empty %b in P1+2 of the flush of cycle %0d, expected an empty group",
                     row, rpl_first_new, rpl_empty, flush_cycle));
  endtask

  initial begin
    automatic string test_name = "reset_pulse";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name != "reset_pulse") begin
      $display("unknown test %s", test_name);
      $display("BENCH FAIL");
      $error("dtb_thread_tb: unknown test");
      $finish;
    end
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(20000.0);
        $display("watchdog: run stopped at %0t", $realtime);
        $display("BENCH FAIL");
        $error("dtb_thread_tb: watchdog");
        $finish;
      end
    join_none

    // reset from any start state, then the one-cycle resets
    repeat (4) step();
    idle_pins();
    reset_pulse("first reset");
    for (int row = 0; row < ROWS; row++) case_row(row);

    $display("dtb_thread_tb: %0d cycles, %0d rows", cycle, ROWS);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("dtb_thread_tb: %0d errors", errors);
      $display("BENCH FAIL");
      $error("dtb_thread_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
