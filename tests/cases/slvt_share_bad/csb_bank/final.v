module csb_bank (clk);
 input clk;

 wire net1;
 wire net2;
 wire net3;

 FILLER_ASAP7_75t_SL FILLER_0_0 ();
 SDFHx1_ASAP7_75t_L \lanes[0].u_lane.write_level[1]$_SDFF_PP0_  (.CLK(clk),
    .D(net3),
    .QN(net1));
 INVx2_ASAP7_75t_SL _27171_ (.A(net1),
    .Y(net2));
 AO32x1_ASAP7_75t_SL _27379_ (.A1(net2),
    .A2(net1),
    .A3(net2),
    .B1(net1),
    .B2(net2),
    .Y(net3));
 BUFx2_ASAP7_75t_R output1 (.A(net3));
 fakeregfile_128x64 \lanes[0].u_memory.u_macro  (.clk(clk));
endmodule
