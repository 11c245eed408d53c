# NET NAMES
# The tree stage names each net that it creates after the buffer that drives it (flow/top_cts.tcl). Where an
# instance and a net share a name, OpenSTA's SPEF reader takes NAME:N for a pin of the instance, so those nets lost
# their parasitics (STA-1652 on the second pass's lane branch, delay and gate nets: the lane branch's root read
# 1.7 fF of pins and no wire). After routing, each net that shares its name with an instance is renamed NAME_net.
# Only names change: no wire or cell moves.
source flow/open.tcl
read_stage routed
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} { error "cannot rename net $name: ${name}_net exists" }
    $net rename ${name}_net
    incr renamed
}
set left 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { incr left }
}
if {$left} { error "$left nets still share a name with an instance" }
set channel [open $out/reports/routed.txt a]
puts $channel "renamed_nets       $renamed"
close $channel
puts "renamed_nets $renamed"
write_stage routed
