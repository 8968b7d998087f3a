$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/unit/r10/whb_freq_estimator_r10.sv
tests/unit/r10/whb_correlator_segment_r10.sv
tests/unit/r10/whb_correlator_r10.sv
tests/unit/correlator_compare_tb.sv
