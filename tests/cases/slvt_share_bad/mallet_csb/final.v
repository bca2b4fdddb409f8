module mallet_csb (clk,
    enq0_valid,
    enq0_ready);
 input clk;
 input enq0_valid;
 output enq0_ready;

 wire net1;
 wire net2;

 TAPCELL_ASAP7_75t_R PHY_TAPCELL_ROW_0_0 ();
 BUFx2_ASAP7_75t_R input1 (.A(enq0_valid),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \u_enq_link0.event_valid$_SDFF_PP0_  (.CLK(clk),
    .D(net1),
    .QN(net2));
 INVx1_ASAP7_75t_L _101_ (.A(net2),
    .Y(enq0_ready));
 csb_bank u_bank0 (.clk(clk));
 csb_bank u_bank1 (.clk(clk));
 csb_bank u_bank2 (.clk(clk));
 csb_bank u_bank3 (.clk(clk));
 csb_bcast u_bcast (.clk(clk));
endmodule
