`timescale 1ns/1ps

// Self-checking testbench of dtb_top
module dtb_tb;
  import dtb_ref_pkg::*;
  import dtb_bench_pkg::*;

  // clocks and resets
  real core_period = 1.25;
  real fab_period = 2.5;
  real shift_period = 10.0;
  real reset_hold = 0.0;
  logic core_clk;
  logic fab_clk;
  logic core_clk_functional = 1'b0;
  logic fab_clk_functional = 1'b0;
  logic tester_clk = 1'b0;
  bit tester_select = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b0;

  // core_rst_n falls before the first clock edge, so that the asynchronous reset acts at
  // once from any start state, as it does on the chip
  initial #0.1 core_rst_n = 1'b0;

  // decode, flush, retirement
  logic         dec_valid = 1'b0;
  logic [2:0]   dec_thread = '0;
  logic [3:0]   dec_mask = '0;
  logic [11:0]  dec_tag = '0;
  logic [511:0] dec_uop = '0;
  logic         dec_ready;
  logic [7:0]   dec_stall;
  logic [7:0]   fl_valid = '0;
  logic [7:0]   fl_replay = '0;
  logic [95:0]  fl_tag = '0;
  logic [15:0]  fl_slot = '0;
  logic         ret_valid = 1'b0;
  logic [2:0]   ret_thread = '0;

  // replay
  logic         rpl_valid;
  logic [2:0]   rpl_thread;
  logic [3:0]   rpl_mask;
  logic         rpl_first;
  logic         rpl_last;
  logic [11:0]  rpl_tag;
  logic [1:0]   rpl_slot;
  logic [511:0] rpl_uop;

  // AHB-Lite
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // scan
  logic         scan_en = 1'b0;
  logic [33:0]  scan_in = '0;
  logic [33:0]  scan_out;

  // In scan shift both clocks come from one tester clock. The functional clocks keep
  // running underneath, so they come back with the phase they had.
  assign core_clk = tester_select ? tester_clk : core_clk_functional;
  assign fab_clk = tester_select ? tester_clk : fab_clk_functional;

  // a single subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  dtb_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .dec_valid     (dec_valid),
    .dec_thread    (dec_thread),
    .dec_mask      (dec_mask),
    .dec_tag       (dec_tag),
    .dec_uop       (dec_uop),
    .dec_ready     (dec_ready),
    .dec_stall     (dec_stall),
    .fl_valid      (fl_valid),
    .fl_replay     (fl_replay),
    .fl_tag        (fl_tag),
    .fl_slot       (fl_slot),
    .ret_valid     (ret_valid),
    .ret_thread    (ret_thread),
    .rpl_valid     (rpl_valid),
    .rpl_thread    (rpl_thread),
    .rpl_mask      (rpl_mask),
    .rpl_first     (rpl_first),
    .rpl_last      (rpl_last),
    .rpl_tag       (rpl_tag),
    .rpl_slot      (rpl_slot),
    .rpl_uop       (rpl_uop),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  dtb_bench bench;
  bit started = 1'b0;
  bit core_rst_at_edge = 1'b0;
  bit fab_rst_at_edge = 1'b0;

  always @(posedge core_clk) core_rst_at_edge <= core_rst_n;
  always @(posedge fab_clk) fab_rst_at_edge <= fab_rst_n;

  // core side: sample, check and drive at every falling edge of core_clk
  initial begin : core_driver
    port_in_t port;
    replay_port_t seen;

    wait (started);
    forever begin
      @(negedge core_clk);
      seen.valid = rpl_valid;
      seen.thread = rpl_thread;
      seen.mask = rpl_mask;
      seen.first = rpl_first;
      seen.last = rpl_last;
      seen.tag = rpl_tag;
      seen.slot = rpl_slot;
      seen.uop = rpl_uop;
      port = bench.core_step(dec_ready, dec_stall, seen, core_rst_at_edge);
      dec_valid = port.dec_valid;
      dec_thread = port.dec_thread;
      dec_mask = port.dec_mask;
      dec_tag = port.dec_tag;
      dec_uop = port.dec_uop;
      fl_valid = port.fl_valid;
      fl_replay = port.fl_replay;
      fl_tag = port.fl_tag;
      fl_slot = port.fl_slot;
      ret_valid = port.ret_valid;
      ret_thread = port.ret_thread;
      scan_en = bench.scan_enable;
      scan_in = bench.scan_data;
      -> bench.tick;

      // core_rst_n moves between clock edges, as an asynchronous reset may
      if (bench.reset_hold != 0.0) begin
        reset_hold = bench.reset_hold;
        bench.reset_hold = 0.0;
        #(core_period * bench.reset_offset);
        core_rst_n = 1'b0;
        bench.core_reset_asserted();
        if (reset_hold > 0.0) begin
          fork
            begin
              #(reset_hold);
              core_rst_n = 1'b1;
            end
          join_none
        end
      end
      if (bench.reset_release) begin
        bench.reset_release = 1'b0;
        #(core_period * bench.release_offset);
        core_rst_n = 1'b1;
      end
    end
  end

  // fabric side: the AHB-Lite manager and fab_rst_n, at every falling edge of fab_clk
  initial begin : fab_driver
    ahb_pins_t pins;

    wait (started);
    forever begin
      @(negedge fab_clk);
      pins = bench.fab_step(ahb_hreadyout, ahb_hresp, ahb_hrdata, fab_rst_at_edge);
      ahb_hsel = pins.select;
      ahb_haddr = pins.address;
      ahb_htrans = pins.trans;
      ahb_hwrite = pins.write;
      ahb_hsize = pins.size;
      ahb_hburst = pins.burst;
      ahb_hwdata = pins.wdata;
      fab_rst_n = pins.reset_n;
    end
  end

  // Tester clock for scan shift. It is switched in and out only while every clock is low,
  // and the switch back waits half a shift period so that no low phase is cut short.
  initial begin : tester
    wait (started);
    forever begin
      @(negedge core_clk_functional);
      if (!bench.shift_clocks) continue;
      wait (!core_clk_functional && !fab_clk_functional);
      tester_select = 1'b1;
      while (bench.shift_clocks) begin
        #(shift_period / 2.0) tester_clk = 1'b1;
        bench.tester_clock = 1'b1;
        #(shift_period / 2.0) tester_clk = 1'b0;
      end
      bench.tester_clock = 1'b0;
      #(shift_period / 2.0);
      wait (!core_clk_functional && !fab_clk_functional);
      tester_select = 1'b0;
    end
  end

  // run selection, clocks and watchdog
  initial begin : main
    string test_name;
    int unsigned seed;
    real fab_phase;
    real watchdog_ns;

    test_name = "workload";
    seed = 1;
    watchdog_ns = 150000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    bench = new(test_name, seed, core_period);
    bench.model.trace = $test$plusargs("trace");

    // fabric clock: odd phase against the core clock, varied by seed
    fab_phase = 0.101 + 0.002 * real'(bench.rng.below(200));
    $display("test %s seed %0d: core period %0.3f ns, fabric phase %0.3f ns", test_name, seed, core_period, fab_phase);

    fork
      forever #(core_period / 2.0) core_clk_functional = ~core_clk_functional;
      begin
        #(fab_phase);
        forever #(fab_period / 2.0) fab_clk_functional = ~fab_clk_functional;
      end
      begin
        #(watchdog_ns);
        $display("watchdog: run %s stopped at %0t", test_name, $realtime);
        bench.model.errors++;
        bench.finish_run();
      end
    join_none

    started = 1'b1;
    bench.run();
  end

endmodule
