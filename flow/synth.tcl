yosys -import
source flow/platform.tcl

source flow/$::env(LEVEL).tcl
set top $::env(TOP)
set out $::env(BUILD_DIR)
file mkdir $out/reports
set libs [dict get $corner_libs ss]
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }

# CLOCK GATE WRAPPER
# A wrapper that models the gate with a latch is replaced by the kit's ICG, so that no latch is mapped.
set sources {}
foreach file $::env(SOURCES) {
    set text [read [open $file]]
    if {[regexp "module\\s+$clock_gate_module\\M" $text] && ![regexp {ICGx[0-9]+_ASAP7} $text]} {
        set connections [join [lmap {port pin} $clock_gate_pins {string cat ".$pin\($port\)"}] ", "]
        set mapped $out/$clock_gate_module.v
        set channel [open $mapped w]
        puts $channel "module $clock_gate_module ([join [dict keys $clock_gate_pins] ", "]);"
        puts $channel "  input [join [lrange [dict keys $clock_gate_pins] 0 end-1] ", "];"
        puts $channel "  output [lindex [dict keys $clock_gate_pins] end];"
        puts $channel "  $clock_gate_cell u_icg ($connections);"
        puts $channel "endmodule"
        close $channel
        set file $mapped
    }
    lappend sources $file
}

# READ
foreach lib $libs { read_liberty -lib -ignore_miss_func $lib }
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$sources
hierarchy -check -top $top

# GENERIC
# Adders are left to ABC, because the kit's full-adder map was slower at this period. State registers keep their
# RTL encoding: a recoded state machine (the sequencer's replay setup count) left 36 registers whose next state
# differed from the RTL's in the sign-off's comparison.
synth -flatten -top $top -noabc -nofsm
opt_clean -purge

# CLOCK GATES
# SE is tied low here and joined to scan_en in the scan stage.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE
yosys rename -wire {t:$_*DFF*}
opt_clean

# FLOPS
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# GATES
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $buffer_cell 0]"
puts $file "set_load 3.9"
close $file
abc -D $period_ps -constr $constraints {*}$lib_args {*}$dont_use_args
opt_clean -purge

# NETLIST
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge
check -assert -mapped
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# SUMMARY
set cells 0
set flops 0
set gates 0
set area 0.0
set vt_count [dict create L 0 R 0 SL 0]
foreach line [split [read [open $out/reports/synth_stat.txt]] \n] {
    if {![regexp {^\s+([0-9]+)\s+([0-9.Ee+-]+)\s+(\S+_ASAP7_75t_(L|R|SL))$} $line -> count cell_area cell vt]} continue
    incr cells $count
    set area [expr {$area + double($cell_area)}]
    dict incr vt_count $vt $count
    if {[string match DFF* $cell]} { incr flops $count }
    if {[string match ICG* $cell]} { incr gates $count }
}
set summary [open $out/reports/synth.txt w]
puts $summary [format "cells           %d" $cells]
puts $summary [format "flops           %d" $flops]
puts $summary [format "clock_gates     %d" $gates]
puts $summary [format "cell_area_um2   %.1f" $area]
dict for {vt count} $vt_count {
    puts $summary [format "vt_%-12s %d (%.1f%%)" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $summary
