// Per-thread event counters at the east end. The events are registered here first,
// because they come from the north, west and south registers and from the partitions,
// and each 32-bit counter then counts behind its own clock gate and wraps.
// The snapshot select is one-hot, thread in [7:0] and kind in [13:8].
module dtb_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  enq_valid,
  input  logic [7:0]  drop,
  input  logic [7:0]  fl_valid,
  input  logic [7:0]  fl_replay,
  input  logic        rpl_valid,
  input  logic [2:0]  rpl_thread,
  input  logic [7:0]  fl_nomatch,
  input  logic [7:0]  ret_empty,
  input  logic [13:0] read_select,
  output logic [31:0] read_count
);

  import dtb_pkg::*;

  localparam int KINDS = 6;

  logic [7:0]  enq_event;
  logic [7:0]  drop_event;
  logic [7:0]  flush_event;
  logic [7:0]  replay_flush_event;
  logic        rpl_event;
  logic [2:0]  rpl_event_thread;
  logic [7:0]  nomatch_event;
  logic [7:0]  ret_empty_event;
  logic [7:0]  replayed;
  logic [KINDS-1:0] count_enable [THREADS];
  logic [31:0] count [THREADS][KINDS];

  // event register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_event <= '0;
      drop_event <= '0;
      flush_event <= '0;
      replay_flush_event <= '0;
      rpl_event <= 1'b0;
      rpl_event_thread <= '0;
      nomatch_event <= '0;
      ret_empty_event <= '0;
    end else begin
      enq_event <= enq_valid;
      drop_event <= drop;
      flush_event <= fl_valid;
      replay_flush_event <= fl_replay;
      rpl_event <= rpl_valid;
      rpl_event_thread <= rpl_thread;
      nomatch_event <= fl_nomatch;
      ret_empty_event <= ret_empty;
    end
  end

  assign replayed = rpl_event ? (8'd1 << rpl_event_thread) : 8'd0;

  // A legal group meeting a misprediction flush of its thread in the same port cycle
  // is discarded by the partition, so it is not counted as enqueued.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      count_enable[t][0] = enq_event[t] & ~(flush_event[t] & ~replay_flush_event[t]);
      count_enable[t][1] = drop_event[t];
      count_enable[t][2] = flush_event[t];
      count_enable[t][3] = replayed[t];
      count_enable[t][4] = nomatch_event[t];
      count_enable[t][5] = ret_empty_event[t];
    end
  end

  // counters
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar k = 0; k < KINDS; k++) begin : g_kind
      logic        count_gclk;
      logic [31:0] value;

      dtb_clock_gate u_count_gate (
        .clk     (clk),
        .en      (count_enable[t][k] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (count_gclk)
      );

      always_ff @(posedge count_gclk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= value + 32'd1;
        end
      end

      assign count[t][k] = value;
    end
  end

  // snapshot select
  always_comb begin
    read_count = '0;
    for (int t = 0; t < THREADS; t++) begin
      for (int k = 0; k < KINDS; k++) begin
        read_count = read_count | (count[t][k] & {32{read_select[t] & read_select[8 + k]}});
      end
    end
  end

endmodule
