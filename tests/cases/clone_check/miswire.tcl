# a bad input for scripts/clone_check.tcl: the first copy's D is moved to its neighbour's net
read_db $::env(CLONE_DB)
set block [ord::get_db_block]
set copies [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {_clone[0-9]+$}]
set copy [$block findInst [lindex $copies 0]]
set other [$block findInst [lindex $copies end]]
set pin [$copy findITerm D]
$pin disconnect
$pin connect [[$other findITerm QN] getNet]
puts "miswired: [$copy getName]/D to [[[$other findITerm QN] getNet] getName]"
write_db $::env(CLONE_BAD_DB)
