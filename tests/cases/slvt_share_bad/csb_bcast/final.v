module csb_bcast (clk);
 input clk;

 wire net1;

 SDFHx1_ASAP7_75t_L \u_framer.sequence[0]$_SDFF_PP0_  (.CLK(clk),
    .D(net1),
    .QN(net1));
 BUFx2_ASAP7_75t_R output1 (.A(net1));
endmodule
