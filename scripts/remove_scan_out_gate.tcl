# Copy of the final layout with one test_mode gate of the scan outputs
# removed: the chain's last flop drives the output buffer directly. Both
# configurations' equivalence and RTL checks must fail on it where they
# compare test_scan_out (windhover_bha_130).
#   IN_DB   final database
#   CHAIN   chain whose gate goes
#   OUT_DEF DEF of the copy

read_db $::env(IN_DB)
set block [ord::get_db_block]
set name "scan_out_gate_$::env(CHAIN)"
set gate [$block findInst $name]
if {$gate eq "NULL"} {
  error "remove gate: no instance $name"
}
set chain_net [[$gate findITerm A] getNet]
set gated_net [[$gate findITerm X] getNet]
if {$chain_net eq "NULL" || $gated_net eq "NULL"} {
  error "remove gate: $name has an open input A or output X"
}
set loads {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1} {
  error "remove gate: $name drives [llength $loads] pins, expected the output buffer alone"
}
set load [lindex $loads 0]
$load disconnect
odb::dbInst_destroy $gate
$load connect $chain_net
puts "remove gate: $name removed, [[$load getInst] getName]/[[$load getMTerm] getName] now on [$chain_net getName]"
file mkdir [file dirname $::env(OUT_DEF)]
write_def $::env(OUT_DEF)
