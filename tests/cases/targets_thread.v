// dtb_thread excerpt: 4 of 10 standard cells are SLVT, beside taps and an SRAM
module dtb_thread (core_clk,
    enq_valid,
    occ_rows);
 input core_clk;
 input enq_valid;
 output occ_rows;

 wire _00001_;
 wire _00002_;
 wire \u_row_state.head[0] ;

 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_432 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_433 ();
 fakeregfile_64x64 \u_sram_array.u_sram_0.u_macro  (.wclk(core_clk),
    .rclk(core_clk));
 SDFHx1_ASAP7_75t_R \u_row_state.head[0]$_SDFF_PP0_  (.CLK(core_clk),
    .D(_00001_),
    .QN(\u_row_state.head[0] ));
 INVx1_ASAP7_75t_R _12001_ (.A(enq_valid),
    .Y(_00001_));
 NAND2x1_ASAP7_75t_R _12002_ (.A(_00001_),
    .B(\u_row_state.head[0] ),
    .Y(_00002_));
 BUFx2_ASAP7_75t_L port_buffer1 (.A(_00002_),
    .Y(occ_rows));
 AND2x2_ASAP7_75t_L _12003_ (.A(_00001_),
    .B(_00002_));
 OR2x2_ASAP7_75t_R _12004_ (.A(_00001_),
    .B(_00002_));
 BUFx4f_ASAP7_75t_SL clkbuf_0_core_clk (.A(core_clk));
 BUFx8_ASAP7_75t_SL clkbuf_leaf_0_core_clk (.A(core_clk));
 AO22x1_ASAP7_75t_SL _12005_ (.A1(_00001_),
    .A2(_00002_),
    .B1(_00001_),
    .B2(_00002_));
 XOR2xp5_ASAP7_75t_SL _12006_ (.A(_00001_),
    .B(_00002_));
endmodule
