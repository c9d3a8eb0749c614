module tiny (clk,
    start,
    addr);
 input clk;
 input start;
 input [1:0] addr;

 wire clknet_0_clk;
 wire gated_clk;
 wire count_0_n;
 wire count_1_n;
 wire held_n;
 wire access_n;
 wire access;

 BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \u_ctrl.u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(start),
    .SE(1'b0),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_ctrl.count[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(count_0_n),
    .QN(count_0_n),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_ctrl.count[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(count_1_n),
    .QN(count_1_n),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_ctrl.held[0]$_DFFE_PP_  (.CLK(gated_clk),
    .D(held_n),
    .QN(held_n),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_mem.access_q$_SDFF_PP0_  (.CLK(clknet_0_clk),
    .D(start),
    .QN(access_n),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_R u_access_inv (.A(access_n),
    .Y(access));
 fakeram7_256x32 \u_mem.u_ram  (.clk(clknet_0_clk),
    .ce_in(access),
    .we_in(1'b0),
    .addr_in({1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, addr[1], addr[0]}),
    .rd_out());
endmodule
