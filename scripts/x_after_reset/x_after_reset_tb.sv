// Unknown control outputs after reset, from an all-X start
`timescale 1ns / 1ps

// One output: the cycles in which any of its bits is unknown, sampled while enable is high
module x_watch #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             sample,
  input logic             enable,
  input int               cycle,
  input logic [WIDTH-1:0] value
);

  bit unknown_at_start;
  int unknown_cycles = 0;
  int watched_cycles = 0;
  int first = -1;
  int last = -1;
  realtime first_time;
  logic [WIDTH-1:0] unknown_bits = '0;

  // before the first clock edge
  initial #(0.1) unknown_at_start = $isunknown(value);

  always @(posedge sample) begin
    if (enable) begin
      watched_cycles++;
      if ($isunknown(value)) begin
        unknown_cycles++;
        if (first < 0) begin
          first = cycle;
          first_time = $realtime;
        end
        last = cycle;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          if ($isunknown(value[bit_index])) unknown_bits[bit_index] = 1'b1;
        end
      end
    end
  end

  function automatic bit report();
    string bits;
    if (unknown_cycles == 0) begin
      $display("%0s: passed, known in all %0d cycles", NAME, watched_cycles);
      return 0;
    end
    bits = "";
    if (WIDTH > 1) begin
      for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
        if (unknown_bits[bit_index]) bits = {bits, $sformatf(" %0d", bit_index)};
      end
      bits = {", bits", bits};
    end
    $display("%0s: failed, unknown in %0d of %0d cycles, first in cycle %0d (%0.3f ns), last in cycle %0d%0s",
             NAME, unknown_cycles, watched_cycles, first, first_time, last, bits);
    return 1;
  endfunction

endmodule

module x_after_reset_thread_tb;

  localparam real PERIOD = 1.25;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 400;

  logic core_clk = 0;
  logic rst_n = 0;
  logic watching = 0;
  int cycle = 0;

  logic [6:0] occ_rows;
  logic rpl_req, rpl_more, rpl_first_new, rpl_empty, fl_nomatch, ret_empty;

  always #(PERIOD / 2) core_clk = ~core_clk;

  dtb_thread u_dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .enq_valid(1'b0),
    .enq_mask('0),
    .enq_tag('0),
    .enq_uop('0),
    .occ_rows(occ_rows),
    .fl_valid(1'b0),
    .fl_replay(1'b0),
    .fl_tag('0),
    .fl_slot('0),
    .ret_valid(1'b0),
    .fl_nomatch(fl_nomatch),
    .ret_empty(ret_empty),
    .rpl_req(rpl_req),
    .rpl_more(rpl_more),
    .rpl_first_new(rpl_first_new),
    .rpl_empty(rpl_empty),
    .rpl_gnt(1'b0),
    .rpl_first(),
    .rpl_last(),
    .rpl_mask(),
    .rpl_tag(),
    .rpl_slot(),
    .rpl_uop(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // Outputs are sampled at the falling edge, half a cycle after the registers load.
  wire sample = ~core_clk;
  x_watch #(.NAME("occ_rows"), .WIDTH(7)) u_occ_rows (.sample, .enable(watching), .cycle, .value(occ_rows));
  x_watch #(.NAME("rpl_req")) u_rpl_req (.sample, .enable(watching), .cycle, .value(rpl_req));
  x_watch #(.NAME("rpl_more")) u_rpl_more (.sample, .enable(watching), .cycle, .value(rpl_more));
  x_watch #(.NAME("rpl_first_new")) u_rpl_first_new (.sample, .enable(watching), .cycle, .value(rpl_first_new));
  x_watch #(.NAME("rpl_empty")) u_rpl_empty (.sample, .enable(watching), .cycle, .value(rpl_empty));
  x_watch #(.NAME("fl_nomatch")) u_fl_nomatch (.sample, .enable(watching), .cycle, .value(fl_nomatch));
  x_watch #(.NAME("ret_empty")) u_ret_empty (.sample, .enable(watching), .cycle, .value(ret_empty));

  // rst_n is synchronous, so it changes at a falling edge.
  initial begin
    int failed, at_start;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) rst_n = 1;
    repeat (IDLE_CYCLES) begin
      @(posedge core_clk);
      cycle++;
      watching = 1;
    end
    @(posedge core_clk);
    watching = 0;
    at_start = u_occ_rows.unknown_at_start + u_rpl_req.unknown_at_start + u_rpl_more.unknown_at_start
           + u_rpl_first_new.unknown_at_start + u_rpl_empty.unknown_at_start + u_fl_nomatch.unknown_at_start
           + u_ret_empty.unknown_at_start;
    $display("x after reset: %0d of 7 outputs unknown before the first clock edge", at_start);
    failed = u_occ_rows.report() + u_rpl_req.report() + u_rpl_more.report() + u_rpl_first_new.report()
           + u_rpl_empty.report() + u_fl_nomatch.report() + u_ret_empty.report();
    $display("x after reset: %0d passed, %0d failed in %0d cycles after the release of rst_n", 7 - failed, failed,
             IDLE_CYCLES);
    $finish;
  end

endmodule

module x_after_reset_top_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_OFFSET = 0.3;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 400;

  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic watching = 0;
  int cycle = 0;

  logic dec_ready, rpl_valid, ahb_hreadyout, ahb_hresp;
  logic [7:0] dec_stall;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // The fabric clock is offset so that its edges never meet the core clock's falling edge.
  initial begin
    #(FABRIC_OFFSET);
    forever #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;
  end

  dtb_top u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .dec_valid(1'b0),
    .dec_thread('0),
    .dec_mask('0),
    .dec_tag('0),
    .dec_uop('0),
    .dec_ready(dec_ready),
    .dec_stall(dec_stall),
    .fl_valid('0),
    .fl_replay('0),
    .fl_tag('0),
    .fl_slot('0),
    .ret_valid(1'b0),
    .ret_thread('0),
    .rpl_valid(rpl_valid),
    .rpl_thread(),
    .rpl_mask(),
    .rpl_first(),
    .rpl_last(),
    .rpl_tag(),
    .rpl_slot(),
    .rpl_uop(),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hburst('0),
    .ahb_hprot('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  wire sample = ~core_clk;
  x_watch #(.NAME("dec_ready")) u_dec_ready (.sample, .enable(watching), .cycle, .value(dec_ready));
  x_watch #(.NAME("dec_stall"), .WIDTH(8)) u_dec_stall (.sample, .enable(watching), .cycle, .value(dec_stall));
  x_watch #(.NAME("rpl_valid")) u_rpl_valid (.sample, .enable(watching), .cycle, .value(rpl_valid));
  x_watch #(.NAME("ahb_hreadyout")) u_ahb_hreadyout (.sample, .enable(watching), .cycle, .value(ahb_hreadyout));
  x_watch #(.NAME("ahb_hresp")) u_ahb_hresp (.sample, .enable(watching), .cycle, .value(ahb_hresp));

  // core_rst_n is asynchronous and is released between edges; fab_rst_n is synchronous to
  // fab_clk and changes at its falling edge.
  initial begin
    int failed, at_start;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst_n = 1;
      end
      begin
        repeat (RESET_CYCLES / 2) @(posedge fab_clk);
        @(negedge fab_clk) fab_rst_n = 1;
      end
    join
    repeat (IDLE_CYCLES) begin
      @(posedge core_clk);
      cycle++;
      watching = 1;
    end
    @(posedge core_clk);
    watching = 0;
    at_start = u_dec_ready.unknown_at_start + u_dec_stall.unknown_at_start + u_rpl_valid.unknown_at_start
           + u_ahb_hreadyout.unknown_at_start + u_ahb_hresp.unknown_at_start;
    $display("x after reset: %0d of 5 outputs unknown before the first clock edge", at_start);
    failed = u_dec_ready.report() + u_dec_stall.report() + u_rpl_valid.report() + u_ahb_hreadyout.report()
           + u_ahb_hresp.report();
    $display("x after reset: %0d passed, %0d failed in %0d core_clk cycles after the release of both resets",
             5 - failed, failed, IDLE_CYCLES);
    $finish;
  end

endmodule
