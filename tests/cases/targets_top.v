// dtb_top excerpt: one statement is no instance the check can read
module dtb_top (core_clk,
    dec_valid,
    dec_ready);
 input core_clk;
 input dec_valid;
 output dec_ready;

 wire _00001_;

 dtb_thread u_thread_0 (.core_clk(core_clk));
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
 INVx1_ASAP7_75t_R _20001_ (.A(dec_valid),
    .Y(_00001_));
 BUFx2_ASAP7_75t_SL port_buffer2 (.A(_00001_),
    .Y(dec_ready));
 INVx1_ASAP7_75t_R = _20002_ (.A(dec_valid));
endmodule
