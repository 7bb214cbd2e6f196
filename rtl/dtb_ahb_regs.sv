// AHB-Lite register port on fab_clk. The address phase sets the data phase state,
// from which hreadyout, hresp and hrdata are decoded. A configuration write waits while
// a transfer to the core is pending and then starts the next one, and a counter read
// waits for the core's snapshot. While the core is down counter reads get ERROR and
// configuration writes are only stored, to be sent once the core is back.
module dtb_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        core_flag,
  input  logic        config_ready,
  input  logic        config_busy,
  input  logic        config_done,
  input  logic        snap_ready,
  input  logic        snap_done,
  input  logic [31:0] snap_count,
  output logic        config_start,
  output logic [7:0]  config_enable,
  output logic [6:0]  config_watermark,
  output logic        snap_start,
  output logic [13:0] snap_select
);

  typedef enum logic [3:0] {
    IDLE,
    READ_ENABLE,
    READ_WATERMARK,
    READ_STATUS,
    READ_COUNT,
    WRITE_ENABLE,
    WRITE_WATERMARK,
    WAIT_ENABLE,
    WAIT_WATERMARK,
    WAIT_COUNT,
    ERROR_FIRST,
    ERROR_SECOND
  } phase_t;

  phase_t      phase;
  phase_t      phase_new;
  logic        access;
  logic        word;
  logic        hit_enable;
  logic        hit_watermark;
  logic        hit_status;
  logic        hit_count;
  logic        core_down;
  logic        down;
  logic        send_needed;
  logic        pending;
  logic        commit_enable;
  logic        commit_watermark;
  logic        commit;
  logic        write_waits;
  logic [7:0]  enable_reg;
  logic [6:0]  watermark_reg;
  logic [6:0]  watermark_written;
  logic [31:0] read_data;
  logic        enable_gclk;
  logic        watermark_gclk;
  logic        index_gclk;
  logic        read_gclk;

  // address phase decode
  assign access = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word = ahb_hsize == 3'b010;
  assign hit_enable = ahb_haddr == 12'h000;
  assign hit_watermark = ahb_haddr == 12'h004;
  assign hit_status = ahb_haddr == 12'h008;
  assign hit_count = (ahb_haddr[11:8] == 4'h1) & (ahb_haddr[4:2] < 3'd6) & (ahb_haddr[1:0] == 2'b00);

  // core state as the fabric sees it
  assign down = core_down | core_flag;
  assign pending = send_needed | config_busy;
  assign commit_enable = phase == WRITE_ENABLE;
  assign commit_watermark = phase == WRITE_WATERMARK;
  assign commit = commit_enable | commit_watermark;
  assign write_waits = ~down & (pending | commit);

  always_comb begin
    phase_new = IDLE;
    if (!word) begin
      phase_new = ERROR_FIRST;
    end else if (ahb_hwrite) begin
      if (hit_enable) begin
        phase_new = write_waits ? WAIT_ENABLE : WRITE_ENABLE;
      end else if (hit_watermark) begin
        phase_new = write_waits ? WAIT_WATERMARK : WRITE_WATERMARK;
      end
    end else begin
      if (hit_enable) begin
        phase_new = READ_ENABLE;
      end else if (hit_watermark) begin
        phase_new = READ_WATERMARK;
      end else if (hit_status) begin
        phase_new = READ_STATUS;
      end else if (hit_count) begin
        phase_new = down ? ERROR_FIRST : WAIT_COUNT;
      end
    end
  end

  // data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (ahb_hreadyout) begin
      phase <= access ? phase_new : IDLE;
    end else begin
      case (phase)
        WAIT_ENABLE: begin
          if (down || (config_ready && !send_needed)) begin
            phase <= WRITE_ENABLE;
          end
        end
        WAIT_WATERMARK: begin
          if (down || (config_ready && !send_needed)) begin
            phase <= WRITE_WATERMARK;
          end
        end
        WAIT_COUNT: begin
          if (down) begin
            phase <= ERROR_FIRST;
          end else if (snap_done) begin
            phase <= READ_COUNT;
          end
        end
        // only ERROR_FIRST is left
        default: begin
          phase <= ERROR_SECOND;
        end
      endcase
    end
  end

  assign ahb_hreadyout = (phase != WAIT_ENABLE) & (phase != WAIT_WATERMARK) & (phase != WAIT_COUNT) & (phase != ERROR_FIRST);
  assign ahb_hresp = (phase == ERROR_FIRST) | (phase == ERROR_SECOND);

  always_comb begin
    case (phase)
      READ_ENABLE: ahb_hrdata = {24'd0, enable_reg};
      READ_WATERMARK: ahb_hrdata = {25'd0, watermark_reg};
      READ_STATUS: ahb_hrdata = {30'd0, pending, down};
      READ_COUNT: ahb_hrdata = read_data;
      default: ahb_hrdata = '0;
    endcase
  end

  // configuration registers, written at the end of the data phase
  assign watermark_written = (ahb_hwdata[6:0] < 7'(dtb_pkg::MIN_WATERMARK)) ? 7'(dtb_pkg::MIN_WATERMARK) : ahb_hwdata[6:0];

  dtb_clock_gate u_enable_gate (
    .clk     (clk),
    .en      (commit_enable | ~rst_n),
    .scan_en (scan_en),
    .gclk    (enable_gclk)
  );

  always_ff @(posedge enable_gclk) begin
    if (!rst_n) begin
      enable_reg <= 8'hFF;
    end else begin
      enable_reg <= ahb_hwdata[7:0];
    end
  end

  dtb_clock_gate u_watermark_gate (
    .clk     (clk),
    .en      (commit_watermark | ~rst_n),
    .scan_en (scan_en),
    .gclk    (watermark_gclk)
  );

  always_ff @(posedge watermark_gclk) begin
    if (!rst_n) begin
      watermark_reg <= 7'd4;
    end else begin
      watermark_reg <= watermark_written;
    end
  end

  // transfer to the core, carrying a write that ends in this cycle
  assign config_enable = commit_enable ? ahb_hwdata[7:0] : enable_reg;
  assign config_watermark = commit_watermark ? watermark_written : watermark_reg;
  assign config_start = config_ready & (commit | send_needed);

  // A fabric reset and every core reset leave a transfer to be sent.
  always_ff @(posedge clk) begin
    if (!rst_n || core_flag) begin
      send_needed <= 1'b1;
    end else if (config_start) begin
      send_needed <= 1'b0;
    end else if (commit) begin
      send_needed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_down <= 1'b0;
    end else if (core_flag) begin
      core_down <= 1'b1;
    end else if (config_done) begin
      core_down <= 1'b0;
    end
  end

  // counter snapshot, selected one-hot by kind and thread
  assign snap_start = (phase == WAIT_COUNT) & snap_ready & ~down;

  dtb_clock_gate u_index_gate (
    .clk     (clk),
    .en      (ahb_hreadyout & access & hit_count),
    .scan_en (scan_en),
    .gclk    (index_gclk)
  );

  always_ff @(posedge index_gclk) begin
    snap_select <= {6'd1 << ahb_haddr[4:2], 8'd1 << ahb_haddr[7:5]};
  end

  dtb_clock_gate u_read_gate (
    .clk     (clk),
    .en      ((phase == WAIT_COUNT) & snap_done),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_data <= snap_count;
  end

endmodule
