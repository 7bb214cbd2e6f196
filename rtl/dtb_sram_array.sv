// Micro-op store of one thread, with slot i/2 in SRAM i and bits 63:0 in the even ones
module dtb_sram_array
  import dtb_pkg::*;
(
  input  logic                  clk,
  input  logic                  read_enable,
  input  logic [ROW_BITS-1:0]   read_row,
  output logic [GROUP_BITS-1:0] read_data,
  input  logic [SLOTS-1:0]      write_slot,
  input  logic [ROW_BITS-1:0]   write_row,
  input  logic [GROUP_BITS-1:0] write_data
);

  dtb_sram_64x64 u_sram_0 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_data[63:0]),
    .wen   (write_slot[0]),
    .waddr (write_row),
    .wdata (write_data[63:0])
  );

  dtb_sram_64x64 u_sram_1 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_data[127:64]),
    .wen   (write_slot[0]),
    .waddr (write_row),
    .wdata (write_data[127:64])
  );

  dtb_sram_64x64 u_sram_2 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_data[191:128]),
    .wen   (write_slot[1]),
    .waddr (write_row),
    .wdata (write_data[191:128])
  );

  dtb_sram_64x64 u_sram_3 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_data[255:192]),
    .wen   (write_slot[1]),
    .waddr (write_row),
    .wdata (write_data[255:192])
  );

  dtb_sram_64x64 u_sram_4 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_data[319:256]),
    .wen   (write_slot[2]),
    .waddr (write_row),
    .wdata (write_data[319:256])
  );

  dtb_sram_64x64 u_sram_5 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_data[383:320]),
    .wen   (write_slot[2]),
    .waddr (write_row),
    .wdata (write_data[383:320])
  );

  dtb_sram_64x64 u_sram_6 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_data[447:384]),
    .wen   (write_slot[3]),
    .waddr (write_row),
    .wdata (write_data[447:384])
  );

  dtb_sram_64x64 u_sram_7 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_data[511:448]),
    .wen   (write_slot[3]),
    .waddr (write_row),
    .wdata (write_data[511:448])
  );

endmodule
