run,record,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-l32,01_synthesis_lanes,synthesis,,,,,,1426499,40164
synth-l16,01_synthesis_lanes,synthesis,0.48,,,,,1396438,39175
place-l16,02_placement,placement,0.625,0.000,-0.576,494,,1537136,
route-l16,03_routing_congestion,routed,0.662,0.000,0.066,0,,1627638,
signoff,05_signoff,signoff,0.662,0.000,0.066,0,0,1627638,50125
clean-signoff,08_clean_signoff,signoff,0.960,0.000,0.046,0,0,1610536,47680
release,09_release,release,0.960,0.000,0.046,0,0,1610536,47680
layout-recovery,12_layout_recovery,routed,0.746,0.000,0.091,152,,1593652,45460
clean-signoff-1.1,14_clean_signoff,signoff,0.337,0.000,0.091,1,0,1591127,42795
release-1.1,15_release,release,0.337,0.000,0.091,1,0,1591127,42795
clean-signoff-1.2,18_clean_signoff,signoff,0.337,0.000,0.091,1,0,1591127,42795
release-1.2,19_release,release,0.337,0.000,0.091,1,0,1591127,42795
clean-signoff-1.3-eco1,20_scan_out_eco,signoff,0.337,0.000,0.091,1,0,1591208,42804
release-1.3,21_release,release,0.337,0.000,0.091,1,0,1591208,42804
grade130-start-1.3,22_grade130_start,place,-0.072,-0.307,,,,,
grade130-start-1.3-groute,22_grade130_start,groute,0.164,0.000,0.100,6,,,
gating-115,23_gating_in_flow,signoff,0.736,0.000,0.091,2,0,862720,42741
strap-density-before,24_strap_density,groute,0.147,0.000,0.100,10,,,
strap-density-after,24_strap_density,groute,0.165,0.000,0.100,0,,,
strap-density-after-130,24_strap_density,signoff-timing,0.176,0.000,0.093,0,0,,
clean-signoff-2.0-115,25_clean_signoff,signoff,1.179,0.000,0.093,0,0,891888,44736
clean-signoff-2.0-130,25_clean_signoff,signoff,0.176,0.000,0.093,0,0,891888,44736
release-2.0-115,26_release,release,1.179,0.000,0.093,0,0,891888,44736
release-2.0-130,26_release,release,0.176,0.000,0.093,0,0,891888,44736
clean-signoff-2.1-115,28_clean_signoff,signoff,1.179,0.000,0.093,0,0,891888,44736
clean-signoff-2.1-130,28_clean_signoff,signoff,0.176,0.000,0.093,0,0,891888,44736
release-2.1-115,29_release,release,1.179,0.000,0.093,0,0,891888,44736
release-2.1-130,29_release,release,0.176,0.000,0.093,0,0,891888,44736
eco-trial-2.2-130,31_eco_trial,eco,0.210,0.000,0.088,,0,,
clean-signoff-2.2-115,32_clean_signoff,signoff,1.213,0.000,0.088,3,0,933527,47466
clean-signoff-2.2-130,32_clean_signoff,signoff,0.210,0.000,0.088,3,0,933527,47466
release-2.2-115,33_release,release,1.213,0.000,0.088,3,0,933527,47466
release-2.2-130,33_release,release,0.210,0.000,0.088,3,0,933527,47466
clean-signoff-2.3-115,36_clean_signoff,signoff,1.218,0.000,0.088,1,0,931680,47416
clean-signoff-2.3-130,36_clean_signoff,signoff,0.215,0.000,0.088,1,0,931680,47416
release-2.3-115,37_release,release,1.218,0.000,0.088,1,0,931680,47416
release-2.3-130,37_release,release,0.215,0.000,0.088,1,0,931680,47416
