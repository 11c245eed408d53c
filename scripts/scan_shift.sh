#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level=${LEVEL:-spy_lane}
database=${SCAN_DB:-build/$level/stitched.odb}
chain_file=${SCAN_CHAIN_FILE:-build/$level/reports/scan_chains.txt}
work=${SCAN_DIR:-build/scan_shift/$level}
clocks=${SCAN_CLOCKS:-core_clk lnk_clk}
extra_netlists=${SCAN_NETLISTS:-}
partitions=${SCAN_PARTITIONS:-}
macro_libs=${SCAN_MACRO_LIBS:-}
iverilog=${IVERILOG:-/usr/local/bin/iverilog}
vvp=${VVP:-$(dirname "$iverilog")/vvp}
liberty_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Runs one step with its log and adds its wall time to the summary.
timings=""
step() {
  local name=$1
  shift
  local begin=$SECONDS
  if ! "$@" >"$work/$name.log" 2>&1; then
    tail -20 "$work/$name.log"
    fail "$name failed (log in $work/$name.log)"
  fi
  timings="$timings $name $((SECONDS - begin)) s,"
}

# INPUTS
[ -f "$database" ] || fail "missing database $database"
[ -f "$chain_file" ] || fail "missing chain file $chain_file"
[ -n "${FLOW_HOME:-}" ] && [ -d "$liberty_dir" ] || fail "no ASAP7 Liberty under \$FLOW_HOME"
for tool in openroad yosys "$iverilog" "$vvp"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for netlist in $extra_netlists; do
  [ -f "$netlist" ] || fail "missing netlist $netlist"
done
for partition in $partitions; do
  [ -f "${partition#*=}" ] || fail "missing chain file ${partition#*=} of ${partition%%=*}"
done
for library in $macro_libs; do
  [ -f "$library" ] || fail "missing macro Liberty $library"
done
mkdir -p "$work"
started=$SECONDS

# CHAIN LENGTHS
# Positions must run from 0 without a gap, and the inversion column must follow them.
chain_lengths() {
  awk '
  /^#/ || NF == 0 { next }
  NF != 5 { print "line " NR " has " NF " fields"; bad = 1; exit }
  $2 != count[$1] + 0 { print "chain " $1 " position " $2 " out of order at line " NR; bad = 1; exit }
  $5 != $2 % 2 { print "chain " $1 " position " $2 " has inversion " $5; bad = 1; exit }
  { count[$1]++; if ($1 + 1 > chains) chains = $1 + 1 }
  END {
    if (bad) exit 1
    if (!chains) { print "no chains"; exit 1 }
    for (chain = 0; chain < chains; chain++) {
      if (!count[chain]) { print "chain " chain " is empty"; exit 1 }
      print chain, count[chain]
    }
  }' "$1"
}
lengths=$(chain_lengths "$chain_file") || fail "chain file $chain_file: $lengths"
chain_count=$(wc -l <<<"$lengths")

# NETLIST
netlist=$work/netlist.v
rm -f "$netlist"
step netlist env NETLIST_DB="$database" NETLIST_OUT="$netlist" openroad -no_init -exit scripts/write_netlist.tcl
[ -s "$netlist" ] || fail "no netlist written from $database"
top=$(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$netlist")
scan_width=$(sed -nE 's/^ *input \[([0-9]+):0\] scan_in;/\1/p' "$netlist" | head -1)
[ -n "$scan_width" ] && [ $((scan_width + 1)) -eq "$chain_count" ] \
  || fail "$top has scan_in[${scan_width:-?}:0], the chain file $chain_count chains"

# PARTITIONS
# Chain k of the level runs through chain k of every instance of a hardened partition, so each instance adds that
# chain's length from the partition's own chain file. The chain file lists the level's own flops only.
for partition in $partitions; do
  module=${partition%%=*}
  file=${partition#*=}
  instances=$(grep -cE "^ *$module +[^ ]+ +\(" "$netlist")
  [ "$instances" -gt 0 ] || fail "$top has no instance of $module"
  partition_lengths=$(chain_lengths "$file") || fail "chain file $file: $partition_lengths"
  [ "$(wc -l <<<"$partition_lengths")" -eq "$chain_count" ] \
    || fail "$file has $(wc -l <<<"$partition_lengths") chains, $top $chain_count"
  echo "$instances x $module, chains from $file: $(awk '{ printf "%d ", $2 }' <<<"$partition_lengths")"
  lengths=$(awk -v count="$instances" 'NR == FNR { added[$1] = $2; next } { print $1, $2 + count * added[$1] }' \
    <(echo "$partition_lengths") <(echo "$lengths"))
done
plusargs=$(awk '{ printf "+length%d=%d ", $1, $2 }' <<<"$lengths")

# Every scalar input that matches one of the scan clock patterns is driven by the one scan clock.
clock_ports=""
for pattern in $clocks; do
  matched=0
  for port in $(sed -nE 's/^ *input ([A-Za-z_][A-Za-z0-9_]*);/\1/p' "$netlist"); do
    if [[ $port == $pattern ]]; then
      clock_ports="$clock_ports .$port(scan_clock),"
      matched=1
    fi
  done
  [ $matched -eq 1 ] || fail "$top has no clock input $pattern"
done

# CELL MODELS
# Combinational cells come from the typical Liberty through Yosys. The few sequential families are written here,
# with 10 ps from clock to output, so that a flop behind a clock gate or buffer never takes its neighbour's new
# value in a zero-delay simulation.
cells=$work/cells.v
read_commands=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    for library in "$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*; do
      [ -f "$library" ] || fail "no $group $vt Liberty in $liberty_dir"
      read_commands="$read_commands read_liberty $library;"
    done
  done
done
step cells yosys -q -p "$read_commands write_verilog -noattr $cells"

# Macros are empty modules from their Liberty, so their outputs float, which the scan enable masks.
macros=$work/macros.v
read_commands=""
for library in $macro_libs; do
  read_commands="$read_commands read_liberty -lib $library;"
done
rm -f "$macros"
touch "$macros"
[ -z "$read_commands" ] || step macros yosys -q -p "$read_commands write_verilog -noattr -blackboxes $macros"

sequential=$work/sequential.v
(
  echo '`timescale 1ns/1ps'
  for master in $(grep -ohE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" $extra_netlists | sort -u); do
    grep -q "^module $master(" "$cells" && continue
    case $master in
      SDFH*) printf 'module %s (input CLK, input D, input SE, input SI, output QN);\n  reg state;\n  always @(posedge CLK) state <= #0.01 SE ? SI : D;\n  assign QN = ~state;\nendmodule\n' "$master" ;;
      SDFL*) printf 'module %s (input CLK, input D, input SE, input SI, output QN);\n  reg state;\n  always @(negedge CLK) state <= #0.01 SE ? SI : D;\n  assign QN = ~state;\nendmodule\n' "$master" ;;
      DFFHQN*) printf 'module %s (input CLK, input D, output QN);\n  reg state;\n  always @(posedge CLK) state <= #0.01 D;\n  assign QN = ~state;\nendmodule\n' "$master" ;;
      DFFLQN*) printf 'module %s (input CLK, input D, output QN);\n  reg state;\n  always @(negedge CLK) state <= #0.01 D;\n  assign QN = ~state;\nendmodule\n' "$master" ;;
      DFFHQ*) printf 'module %s (input CLK, input D, output Q);\n  reg state;\n  always @(posedge CLK) state <= #0.01 D;\n  assign Q = state;\nendmodule\n' "$master" ;;
      DFFLQ*) printf 'module %s (input CLK, input D, output Q);\n  reg state;\n  always @(negedge CLK) state <= #0.01 D;\n  assign Q = state;\nendmodule\n' "$master" ;;
      DLL*) printf 'module %s (input CLK, input D, output reg Q);\n  always @(CLK or D) if (!CLK) Q = D;\nendmodule\n' "$master" ;;
      DHL*) printf 'module %s (input CLK, input D, output reg Q);\n  always @(CLK or D) if (CLK) Q = D;\nendmodule\n' "$master" ;;
      ICG*) printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  reg open;\n  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n' "$master" ;;
      *) echo "no model for $master" >&2; exit 1 ;;
    esac
  done
) >"$sequential" || fail "cell models incomplete"

# COMPILE
step compile "$iverilog" -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  -DSCAN_TOP="$top" -DSCAN_CHAINS="$chain_count" -DSCAN_CLOCK_PORTS="$clock_ports" \
  tests/scan_shift_tb.sv "$cells" "$sequential" "$macros" "$netlist" $extra_netlists

# SIMULATE
begin=$SECONDS
"$vvp" -n "$work/scan_shift.vvp" $plusargs >"$work/simulate.log" 2>&1
status=$?
timings="$timings simulate $((SECONDS - begin)) s"
grep -E '^chain |^SCAN SHIFT' "$work/simulate.log"
echo "scan shift $top from $database:$timings, $((SECONDS - started)) s in all"
passed=$(grep -cE '^chain [0-9]+: .*, PASS$' "$work/simulate.log")
if [ $status -ne 0 ] || ! grep -qx 'SCAN SHIFT PASS' "$work/simulate.log" || grep -q '^SCAN SHIFT FAIL' "$work/simulate.log" \
  || [ "$passed" -ne "$chain_count" ]; then
  grep -q '^SCAN SHIFT FAIL' "$work/simulate.log" || echo "SCAN SHIFT FAIL: simulation ended without a verdict"
  exit 1
fi
