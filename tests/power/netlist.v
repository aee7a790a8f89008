module rpe (clk,
    ring_clk,
    ring_din_valid,
    ring_dout_valid,
    scan_en,
    scan_in,
    scan_out,
    start);
 input clk;
 input ring_clk;
 input ring_din_valid;
 output ring_dout_valid;
 input scan_en;
 input scan_in;
 output scan_out;
 input start;

 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire _007_;
 wire clknet_0_clk;
 wire clknet_0_ring_clk;
 wire clknet_leaf_0_clk;
 wire net1;

 BUFx24_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx12_ASAP7_75t_L clkbuf_0_ring_clk (.A(ring_clk),
    .Y(clknet_0_ring_clk));
 BUFx12_ASAP7_75t_L clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 ICGx1_ASAP7_75t_R \u_agg.u_beat_gate.u_icg  (.ENA(_001_),
    .GCLK(_002_),
    .SE(scan_en),
    .CLK(clknet_leaf_0_clk));
 SDFHx1_ASAP7_75t_R \u_agg.complete[0]$_DFFE_PP_  (.CLK(clknet_leaf_0_clk),
    .QN(_003_),
    .D(_004_),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_R \u_agg.complete[1]$_DFFE_PP_  (.CLK(_002_),
    .QN(_005_),
    .D(_003_),
    .SE(scan_en),
    .SI(_003_));
 SDFHx1_ASAP7_75t_R \u_feat.end_stage_valid[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(scan_out),
    .D(_006_),
    .SE(scan_en),
    .SI(_005_));
 DFFHQNx1_ASAP7_75t_L \u_ring.din_valid$_DFF_P_  (.CLK(clknet_0_ring_clk),
    .QN(ring_dout_valid),
    .D(ring_din_valid));
 fakeregfile_64x64 \u_agg.g_bank[0].u_bank.u_macro  (.rclk(_002_),
    .ren_in(_001_),
    .wclk(_002_),
    .wen_in(_007_));
 BUFx2_ASAP7_75t_R hold1 (.A(scan_in),
    .Y(net1));
 NAND2xp33_ASAP7_75t_R _101_ (.A(_003_),
    .B(_005_),
    .Y(_004_));
 INVx1_ASAP7_75t_R _102_ (.A(start),
    .Y(_001_));
 INVx1_ASAP7_75t_R _103_ (.A(scan_out),
    .Y(_006_));
 TIELOx1_ASAP7_75t_L _104_ (.L(_007_));
endmodule
