// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  output logic              clock,
  output logic              scan_enable,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 10.0;
  localparam int MARGIN = 8;
  localparam int WALK = 17;

  int length [CHAINS];
  bit invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_cycle [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [31:0] lfsr [CHAINS];

  // chain table: index, flops, inversion parity
  task automatic read_chains();
    string path;
    int file, index, flops, parity;
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    while ($fscanf(file, "%d %d %d", index, flops, parity) == 3) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "%s: no chain %0d", path, index);
      length[index] = flops;
      invert[index] = parity[0];
    end
    $fclose(file);
  endtask

  // A walking one while the longest chain fills, then a pseudo-random stream from each chain's own
  // LFSR. The run lasts three fills, so both patterns come out of every chain in full.
  function automatic logic pattern_bit(int chain, int cycle, int fill);
    if (cycle < fill) return (cycle + chain) % WALK == 0;
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int longest, cycles, failed;
    logic expected;
    logic [CHAINS-1:0] stimulus;

    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_cycle[chain] = -1;
    end
    cycles = 3 * longest + MARGIN;

    clock = 0;
    scan_enable = 1;
    scan_in = '0;

    // While the clock is low the output is sampled and the next bit driven, so the bit seen in
    // cycle t went in at cycle t - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 || cycle < length[chain]) continue;
        expected = sent[cycle - length[chain]][chain] ^ invert[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_cycle[chain] = cycle;
            first_expected[chain] = expected;
            first_seen[chain] = scan_out[chain];
          end
          mismatches[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) stimulus[chain] = pattern_bit(chain, cycle, longest);
      sent.push_back(stimulus);
      scan_in = stimulus;
      #(PERIOD / 4) clock = 1;
      #(PERIOD / 2) clock = 0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        failed++;
        $display("chain %0d: failed, no traced length", chain);
      end else if (mismatches[chain] != 0) begin
        failed++;
        $display("chain %0d: failed, %0d flops, %0s, %0d of %0d bits wrong, first in cycle %0d (expected %b, got %b)",
                 chain, length[chain], invert[chain] ? "inverting" : "not inverting", mismatches[chain],
                 compared[chain], first_cycle[chain], first_expected[chain], first_seen[chain]);
      end else begin
        $display("chain %0d: passed, %0d flops, %0s, %0d bits", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", compared[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed in %0d cycles", CHAINS - failed, failed, cycles);
    $finish;
  end

endmodule

module scan_shift_thread_tb;

  logic clock, scan_enable;
  logic [3:0] scan_in, scan_out;

  scan_shift_driver #(.CHAINS(4)) u_driver (.*);

  dtb_thread u_dut (
    .core_clk(clock),
    .rst_n(1'b1),
    .enq_valid(1'b0),
    .enq_mask('0),
    .enq_tag('0),
    .enq_uop('0),
    .occ_rows(),
    .fl_valid(1'b0),
    .fl_replay(1'b0),
    .fl_tag('0),
    .fl_slot('0),
    .ret_valid(1'b0),
    .fl_nomatch(),
    .ret_empty(),
    .rpl_req(),
    .rpl_more(),
    .rpl_first_new(),
    .rpl_empty(),
    .rpl_gnt(1'b0),
    .rpl_first(),
    .rpl_last(),
    .rpl_mask(),
    .rpl_tag(),
    .rpl_slot(),
    .rpl_uop(),
    .scan_en(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

module scan_shift_top_tb;

  logic clock, scan_enable;
  logic [33:0] scan_in, scan_out;

  scan_shift_driver #(.CHAINS(34)) u_driver (.*);

  // Both clocks run in phase in shift mode, and the resets stay released.
  dtb_top u_dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .fab_clk(clock),
    .fab_rst_n(1'b1),
    .dec_valid(1'b0),
    .dec_thread('0),
    .dec_mask('0),
    .dec_tag('0),
    .dec_uop('0),
    .dec_ready(),
    .dec_stall(),
    .fl_valid('0),
    .fl_replay('0),
    .fl_tag('0),
    .fl_slot('0),
    .ret_valid(1'b0),
    .ret_thread('0),
    .rpl_valid(),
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
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .scan_en(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
