module r2c (chunk_tvalid,
    core_clk,
    page_tvalid,
    scan_en,
    page_tdata);
 output chunk_tvalid;
 input core_clk;
 input page_tvalid;
 input scan_en;
 input [1:0] page_tdata;

 wire clknet_0_core_clk;
 wire gated_clk;
 wire net1;
 wire net2;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire spare_c00_tie0;

 BUFx12f_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 BUFx2_ASAP7_75t_R input1 (.A(page_tvalid),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(page_tdata[0]),
    .Y(net2));
 AND2x2_ASAP7_75t_R _101_ (.A(net1),
    .B(net2),
    .Y(_001_));
 INVx1_ASAP7_75t_R _102_ (.A(_001_),
    .Y(_002_));
 SDFHx1_ASAP7_75t_R \u_ingress.valid$_DFF_P_  (.CLK(clknet_0_core_clk),
    .QN(_003_),
    .D(_002_),
    .SE(scan_en),
    .SI(net2));
 ICGx1_ASAP7_75t_L \u_drain.u_gate.u_icg  (.ENA(_003_),
    .GCLK(gated_clk),
    .SE(scan_en),
    .CLK(clknet_0_core_clk));
 SDFHx1_ASAP7_75t_R \u_drain.out_valid$_DFF_P_  (.CLK(gated_clk),
    .QN(_004_),
    .D(_003_),
    .SE(scan_en),
    .SI(_003_));
 HB1xp67_ASAP7_75t_R hold1 (.A(_004_),
    .Y(_005_));
 BUFx2_ASAP7_75t_R output3 (.A(_005_),
    .Y(chunk_tvalid));
 fakeram7_256x32 \u_column_store.u_valid_sram.u_macro  (.rd_out({_006_}),
    .clk(clknet_0_core_clk),
    .ce_in(_001_),
    .we_in(_002_),
    .addr_in({_002_,
    _001_}),
    .wd_in({_001_}));
 INVx1_ASAP7_75t_R spare_c00_invx1_0 (.A(spare_c00_tie0),
    .Y());
endmodule
