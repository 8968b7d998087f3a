# Windhover-BHA flow constraints

# Leave test_mode and test_scan_en free so that the shift paths get hold
# repair in layout. Sign-off holds them by case analysis in each mode.
set test_pins_free 1
source [file join [file dirname [info script]] func.sdc]
