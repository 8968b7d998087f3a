# Router options beyond OpenROAD's

# Stop repairs from buffering nets against crosstalk, which no limit asks
# for and which can add thousands of buffers to a large block
set_signoff_parts -noise_cures 0

# Bound the clock skew, which the tree builder otherwise spends on timing,
# and build the latencies set on clock pins (the SRAMs' lead) into the tree
if {$layout_stage eq "cts"} {
  lappend tree_options -max_skew $clock_skew_limit -latency_as_skew
}
