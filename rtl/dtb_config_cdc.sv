// Configuration and counter snapshots cross between fab_clk and core_clk by four-phase
// handshakes, in which the fabric holds its data from the request until the core's
// acknowledge has returned to zero. The core sets a reset-seen flag on every core reset
// and keeps it until the fabric acknowledges it. The fabric drops both requests on that
// flag, and the core answers none while it is set.
module dtb_config_cdc (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        config_start,
  input  logic [7:0]  config_enable,
  input  logic [6:0]  config_watermark,
  input  logic        snap_start,
  input  logic [13:0] snap_select,
  output logic        core_flag,
  output logic        config_ready,
  output logic        config_busy,
  output logic        config_done,
  output logic        snap_ready,
  output logic        snap_done,
  output logic [31:0] snap_count,
  output logic [7:0]  enable,
  output logic [6:0]  watermark,
  output logic [13:0] read_select,
  input  logic [31:0] read_count
);

  // fabric side
  logic       config_req;
  logic       snap_req;
  logic       flag_ack;
  logic       config_ack_fab;
  logic       snap_ack_fab;
  logic [2:0] settle;
  logic       settled;
  logic [7:0] hold_enable;
  logic [6:0] hold_watermark;
  logic       hold_gclk;

  // core side
  logic        reset_seen;
  logic        config_ack;
  logic        snap_ack;
  logic        config_req_core;
  logic        snap_req_core;
  logic        flag_ack_core;
  logic        config_take;
  logic        snap_take;
  logic        snap_step;
  logic        config_gclk;
  logic        index_gclk;
  logic        snap_gclk;
  logic [31:0] snapshot;

  // synchronizers into fab_clk
  dtb_sync u_flag_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (reset_seen),
    .q     (core_flag)
  );

  dtb_sync u_config_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (config_ack),
    .q     (config_ack_fab)
  );

  dtb_sync u_snap_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_fab)
  );

  // A fabric reset can cut a request that the core is still answering, and its late
  // acknowledge would be taken for the next request. We start no request for seven
  // fab cycles after reset, long enough for such an acknowledge to arrive and be waited out.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 3'd1;
    end
  end

  assign settled = &settle;

  // configuration request
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || core_flag) begin
      config_req <= 1'b0;
    end else if (config_start) begin
      config_req <= 1'b1;
    end else if (config_ack_fab) begin
      config_req <= 1'b0;
    end
  end

  assign config_ready = settled & ~core_flag & ~config_req & ~config_ack_fab;
  assign config_busy = config_req | config_ack_fab;
  assign config_done = config_req & config_ack_fab & ~core_flag;

  dtb_clock_gate u_hold_gate (
    .clk     (fab_clk),
    .en      (config_start),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_enable <= config_enable;
    hold_watermark <= config_watermark;
  end

  // snapshot request
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || core_flag) begin
      snap_req <= 1'b0;
    end else if (snap_start) begin
      snap_req <= 1'b1;
    end else if (snap_ack_fab) begin
      snap_req <= 1'b0;
    end
  end

  assign snap_ready = settled & ~core_flag & ~snap_req & ~snap_ack_fab;
  assign snap_done = snap_req & snap_ack_fab & ~core_flag;
  assign snap_count = snapshot;

  // The flag is acknowledged one cycle after both requests are low, so that the core
  // sees them low before it clears the flag and cannot answer a dropped request.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      flag_ack <= 1'b0;
    end else begin
      flag_ack <= core_flag & ~config_req & ~snap_req;
    end
  end

  // synchronizers into core_clk
  dtb_sync u_config_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (config_req),
    .q     (config_req_core)
  );

  dtb_sync u_snap_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snap_req),
    .q     (snap_req_core)
  );

  dtb_sync u_flag_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (flag_ack),
    .q     (flag_ack_core)
  );

  // reset-seen flag
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else if (flag_ack_core) begin
      reset_seen <= 1'b0;
    end
  end

  // core copies of the configuration
  assign config_take = config_req_core & ~config_ack & ~reset_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_req_core & ~reset_seen;
    end
  end

  dtb_clock_gate u_config_gate (
    .clk     (core_clk),
    .en      (config_take | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (!core_rst_n) begin
      enable <= 8'hFF;
      watermark <= 7'd4;
    end else begin
      enable <= hold_enable;
      watermark <= hold_watermark;
    end
  end

  // The counter select is taken into core_clk first and the counter one cycle later, so
  // that the select logic is timed in core_clk and the crossing is one flop to flop.
  assign snap_take = snap_req_core & ~snap_ack & ~snap_step & ~reset_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snap_step <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      snap_step <= snap_take;
      snap_ack <= snap_req_core & ~reset_seen & (snap_ack | snap_step);
    end
  end

  dtb_clock_gate u_index_gate (
    .clk     (core_clk),
    .en      (snap_take),
    .scan_en (scan_en),
    .gclk    (index_gclk)
  );

  always_ff @(posedge index_gclk) begin
    read_select <= snap_select;
  end

  dtb_clock_gate u_snap_gate (
    .clk     (core_clk),
    .en      (snap_step),
    .scan_en (scan_en),
    .gclk    (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    snapshot <= read_count;
  end

endmodule
