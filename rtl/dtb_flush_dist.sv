// West flush and retirement register, one field set per partition
module dtb_flush_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,
  input  logic [7:0]  fl_valid,
  input  logic [7:0]  fl_replay,
  input  logic [95:0] fl_tag,
  input  logic [15:0] fl_slot,
  input  logic        ret_valid,
  input  logic [2:0]  ret_thread,
  output logic [7:0]  thread_fl_valid,
  output logic [7:0]  thread_fl_replay,
  output logic [95:0] thread_fl_tag,
  output logic [15:0] thread_fl_slot,
  output logic [7:0]  thread_ret_valid
);

  logic [7:0] flush_gclk;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thread_fl_valid <= '0;
      thread_ret_valid <= '0;
    end else begin
      thread_fl_valid <= ready ? fl_valid : 8'd0;
      thread_ret_valid <= (ready & ret_valid) ? (8'd1 << ret_thread) : 8'd0;
    end
  end

  // flush fields, loaded only with their thread's flush
  for (genvar t = 0; t < 8; t++) begin : g_thread
    logic        replay;
    logic [11:0] tag;
    logic [1:0]  slot;

    dtb_clock_gate u_flush_gate (
      .clk     (clk),
      .en      (fl_valid[t] & ready),
      .scan_en (scan_en),
      .gclk    (flush_gclk[t])
    );

    always_ff @(posedge flush_gclk[t]) begin
      replay <= fl_replay[t];
      tag <= fl_tag[12*t +: 12];
      slot <= fl_slot[2*t +: 2];
    end

    assign thread_fl_replay[t] = replay;
    assign thread_fl_tag[12*t +: 12] = tag;
    assign thread_fl_slot[2*t +: 2] = slot;
  end

endmodule
