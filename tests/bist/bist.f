$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/bist/bist_fault_pkg.sv
tests/bist/faulty_sram.sv
tests/bist/bist_fault_tb.sv
