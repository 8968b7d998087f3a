# Windhover-BHA flow constraints

# Leave test_mode and test_scan_en free so that the shift paths get hold
# repair in layout. Sign-off holds them by case analysis in each mode.
set test_pins_free 1

# Layout closes at the faster grade, 130 MHz, and the one layout is signed
# off at both periods
set ::CLK_CORE_PERIOD 7.692
source [file join [file dirname [info script]] func.sdc]

# Sign-off holds test_mode and test_scan_en by case analysis in both modes,
# so no sign-off check times a path from them. Give them the 40 ns tester
# period less the 16 ns port budget of shift mode here, so that repair
# neither rebuilds the scan enable for the 115 MHz budget nor pads it for
# hold.
set_max_delay 24.0 -from [get_ports {test_mode test_scan_en}]
set_false_path -hold -from [get_ports {test_mode test_scan_en}]

# Time the removal of both resets as shift mode does, where test_mode takes
# them from the ports straight to the flops and the synchronizers. The
# functional constraints drop these checks, so layout would never pad the
# APB reset synchronizer. The ports arrive 50 ps early here, which keeps
# the checks that much above the flow's hold margin for the sign-off
# extraction.
unset_path_exceptions -hold -from [get_ports {rst_core_n presetn}]
set_input_delay {*}$core_clock -min -0.05 [get_ports rst_core_n]
set_input_delay {*}$apb_clock -min -0.05 [get_ports presetn]
