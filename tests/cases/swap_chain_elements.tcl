read_db $env(ODB)
set block [ord::get_db_block]

# flop 100 of chain 0 and flop 300 of chain 1 trade their SI nets
set channel [open $env(MEMBERS)]
set names {}
while {[gets $channel line] >= 0} {
  lassign $line chain position name
  dict set names "$chain $position" $name
}
close $channel

set first [$block findInst [dict get $names "0 100"]]
set second [$block findInst [dict get $names "1 300"]]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "swapped the SI nets of [$first getName] and [$second getName]"

write_verilog $env(BAD_NETLIST)
