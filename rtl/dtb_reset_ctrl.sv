// Core reset synchronizer, partition reset registers and dec_ready
module dtb_reset_ctrl (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       rst_n,
  output logic [7:0] partition_rst_n,
  output logic       ready_next,
  output logic       ready
);

  dtb_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (rst_n)
  );

  // one register per partition, placed next to its rst_n pin
  always_ff @(posedge clk) begin
    partition_rst_n <= {8{rst_n}};
  end

  // ready once the top logic and every partition are out of reset
  assign ready_next = rst_n & (&partition_rst_n);

  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

endmodule
