module csb_bank (clk, scan_en, read_enable, write_enable);
 input clk;
 input scan_en;
 input read_enable;
 input write_enable;
 wire \lanes[0].u_sram.read_clk ;
 wire \lanes[0].u_sram.write_clk ;
 wire \lanes[1].u_sram.write_clk ;
 wire _00001_;

 ICGx1_ASAP7_75t_L \lanes[0].u_sram.u_read_gate.u_icg  (.ENA(read_enable),
    .GCLK(\lanes[0].u_sram.read_clk ),
    .SE(scan_en),
    .CLK(clk));
 ICGx1_ASAP7_75t_L \lanes[0].u_sram.u_write_gate.u_icg  (.ENA(write_enable),
    .GCLK(\lanes[0].u_sram.write_clk ),
    .SE(scan_en),
    .CLK(clk));
 fakeregfile_128x64 \lanes[0].u_sram.u_macro  (.ren_in(read_enable),
    .wen_in(write_enable),
    .rclk(\lanes[0].u_sram.read_clk ),
    .wclk(\lanes[0].u_sram.write_clk ));
 ICGx1_ASAP7_75t_L \lanes[1].u_sram.u_write_gate.u_icg  (.ENA(write_enable),
    .GCLK(\lanes[1].u_sram.write_clk ),
    .SE(scan_en),
    .CLK(clk));
 fakeregfile_128x64 \lanes[1].u_sram.u_macro  (.ren_in(read_enable),
    .wen_in(write_enable),
    .rclk(clk),
    .wclk(\lanes[1].u_sram.write_clk ));
 SDFHx1_ASAP7_75t_L \lanes[1].u_lane.issue$_DFF_P_  (.CLK(\lanes[1].u_sram.write_clk ),
    .D(read_enable),
    .SE(scan_en),
    .SI(read_enable),
    .QN(_00001_));
endmodule
