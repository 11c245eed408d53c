source scripts/read_design.tcl
source scripts/cell_power.tcl

set cells [standard_cells]
set pins [cell_pins $cells]
set idle [cell_power $::env(IDLE_ACTIVITY) $cells $pins]
set workload [cell_power $::env(WORKLOAD_ACTIVITY) $cells $pins]
if {$workload <= 0} { error "the workload draws no standard-cell power" }

# SHARE
set limit $::env(IDLE_LIMIT_PCT)
set share [expr {100.0 * $idle / $workload}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "idle_power %-10s %s %5.1f %% of full load (at most %g) %s, %.3f mW idle, %.3f mW workload, %d cells" \
    $::env(TOP) [string toupper $corner] $share $limit $verdict $idle $workload [llength $cells]]
if {$verdict eq "FAIL"} { error "idle power over its limit" }
