set "::so::activity(clk)" {2.13448e+09 0.499458}
set "::so::activity(ring_clk)" {1.9999e+08 0.500026}
set "::so::activity(ring_din_valid)" {1.23705e+07 0.00579558}
set "::so::activity(ring_dout_valid)" {1.23705e+07 0.994204}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(scan_in)" {0 0}
set "::so::activity(scan_out)" {6.44297e+06 0.634449}
set "::so::activity(start)" {51543.7 0.000381}
set "::so::activity(_101_.A)" {2.96376e+07 0.312521}
set "::so::activity(_101_.B)" {2.90707e+07 0.0136196}
set "::so::activity(_101_.Y)" {3.1102e+07 0.690182}
set "::so::activity(_102_.A)" {51543.7 0.000381}
set "::so::activity(_102_.Y)" {51543.7 0.999619}
set "::so::activity(_103_.A)" {6.44297e+06 0.634449}
set "::so::activity(_103_.Y)" {6.44297e+06 0.365551}
set "::so::activity(_104_.L)" {0 0}
set "::so::activity(clkbuf_0_clk.A)" {2.13448e+09 0.499458}
set "::so::activity(clkbuf_0_clk.Y)" {2.13448e+09 0.499458}
set "::so::activity(clkbuf_0_ring_clk.A)" {1.9999e+08 0.500026}
set "::so::activity(clkbuf_0_ring_clk.Y)" {1.9999e+08 0.500026}
set "::so::activity(clkbuf_leaf_0_clk.A)" {2.13448e+09 0.499458}
set "::so::activity(clkbuf_leaf_0_clk.Y)" {2.13448e+09 0.499458}
set "::so::activity(hold1.A)" {0 0}
set "::so::activity(hold1.Y)" {0 0}
set "::so::activity(u_agg.complete\[0\]\$_DFFE_PP_.CLK)" {2.13448e+09 0.499458}
set "::so::activity(u_agg.complete\[0\]\$_DFFE_PP_.D)" {3.1102e+07 0.690182}
set "::so::activity(u_agg.complete\[0\]\$_DFFE_PP_.QN)" {2.96376e+07 0.312521}
set "::so::activity(u_agg.complete\[0\]\$_DFFE_PP_.SE)" {0 0}
set "::so::activity(u_agg.complete\[0\]\$_DFFE_PP_.SI)" {0 0}
set "::so::activity(u_agg.complete\[1\]\$_DFFE_PP_.CLK)" {2.13376e+09 0.499289}
set "::so::activity(u_agg.complete\[1\]\$_DFFE_PP_.D)" {2.96376e+07 0.312521}
set "::so::activity(u_agg.complete\[1\]\$_DFFE_PP_.QN)" {2.90707e+07 0.0136196}
set "::so::activity(u_agg.complete\[1\]\$_DFFE_PP_.SE)" {0 0}
set "::so::activity(u_agg.complete\[1\]\$_DFFE_PP_.SI)" {2.96376e+07 0.312521}
set "::so::activity(u_agg.g_bank\[0\].u_bank.u_macro.rclk)" {2.13376e+09 0.499289}
set "::so::activity(u_agg.g_bank\[0\].u_bank.u_macro.ren_in)" {51543.7 0.999619}
set "::so::activity(u_agg.g_bank\[0\].u_bank.u_macro.wclk)" {2.13376e+09 0.499289}
set "::so::activity(u_agg.g_bank\[0\].u_bank.u_macro.wen_in)" {0 0}
set "::so::activity(u_agg.u_beat_gate.u_icg.CLK)" {2.13448e+09 0.499458}
set "::so::activity(u_agg.u_beat_gate.u_icg.ENA)" {51543.7 0.999619}
set "::so::activity(u_agg.u_beat_gate.u_icg.GCLK)" {2.13376e+09 0.499289}
set "::so::activity(u_agg.u_beat_gate.u_icg.SE)" {0 0}
set "::so::activity(u_feat.end_stage_valid\[0\]\$_DFF_P_.CLK)" {2.13448e+09 0.499458}
set "::so::activity(u_feat.end_stage_valid\[0\]\$_DFF_P_.D)" {6.44297e+06 0.365551}
set "::so::activity(u_feat.end_stage_valid\[0\]\$_DFF_P_.QN)" {6.44297e+06 0.634449}
set "::so::activity(u_feat.end_stage_valid\[0\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_feat.end_stage_valid\[0\]\$_DFF_P_.SI)" {2.90707e+07 0.0136196}
set "::so::activity(u_ring.din_valid\$_DFF_P_.CLK)" {1.9999e+08 0.500026}
set "::so::activity(u_ring.din_valid\$_DFF_P_.D)" {1.23705e+07 0.00579558}
set "::so::activity(u_ring.din_valid\$_DFF_P_.QN)" {1.23705e+07 0.994204}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
