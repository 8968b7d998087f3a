# Rename one cell

read_db $::env(IN_DB)
set inst [[ord::get_db_block] findInst $::env(CELL)]
if {$inst eq "NULL"} {
  error "no cell $::env(CELL) in $::env(IN_DB)"
}
$inst rename $::env(NEW_NAME)
write_db $::env(OUT_DB)
puts "rename cell: $::env(CELL) is $::env(NEW_NAME) in $::env(OUT_DB)"
