#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh
# Scan shift simulation through every chain
# ============================================================================
#
# scripts/scan_shift_sim.sh partition|top OUT_DIR PARTITION_INPUT [TOP_INPUT]
# Inputs are stitched databases (.odb) or netlists (.v).

set -u -o pipefail

level=${1:-}
out_dir=${2:-}
partition_input=${3:-}
top_input=${4:-}
threads=${THREADS:-4}
time_limit=${SCAN_TIME_LIMIT:-3600}
bits=${SCAN_BITS:-64}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
root=$(cd "$(dirname "$0")/.." && pwd)

verdict() {
  echo "SCAN SHIFT $1 $level: $2"
  [ "$1" = PASS ]
  exit $?
}

case $level in
  partition) top=anther_partition; chains=4;  inputs=("$partition_input") ;;
  top)       top=anther_mmu;       chains=20; inputs=("$top_input" "$partition_input") ;;
  *)         level=unknown; verdict FAIL "level must be partition or top" ;;
esac
[ -n "$out_dir" ] || verdict FAIL "no output folder given"
for input in "${inputs[@]}"; do
  [ -n "$input" ] && [ -f "$input" ] || verdict FAIL "missing input '${input}'"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

netlists=()
for input in "${inputs[@]}"; do
  case $input in
    *.odb)
      netlist=$out_dir/$(basename "$input" .odb).v
      printf 'read_db %s\nwrite_verilog %s\n' "$input" "$netlist" > "$out_dir/write_netlist.tcl"
      openroad -exit -no_init -no_splash -threads "$threads" "$out_dir/write_netlist.tcl" \
        > "$out_dir/write_netlist.log" 2>&1 || verdict FAIL "write_verilog failed on $input"
      [ -s "$netlist" ] || verdict FAIL "no netlist written from $input"
      netlists+=("$netlist")
      ;;
    *.v)
      netlists+=("$input")
      ;;
    *)
      verdict FAIL "input $input is neither .odb nor .v"
      ;;
  esac
done

# ----------------------------------------------------------------------------
# Chain trace and testbench
# ----------------------------------------------------------------------------

SCAN_BITS=$bits SCAN_TOP=$top SCAN_NETLISTS="${netlists[*]}" SCAN_CHAINS=$chains SCAN_OUT=$out_dir \
  openroad -exit -no_init -no_splash -threads "$threads" "$root/scripts/scan_shift_tb.tcl" \
  > "$out_dir/trace.log" 2>&1
trace_status=$?
grep '^TRACE' "$out_dir/trace.log"
if [ $trace_status -ne 0 ]; then
  first=$(grep -m1 '^TRACE FAIL' "$out_dir/trace.log" | sed 's/^TRACE FAIL  //')
  verdict FAIL "trace: ${first:-openroad stopped, see $out_dir/trace.log}"
fi
grep -q '^TRACE PASS' "$out_dir/trace.log" || verdict FAIL "trace gave no verdict"

# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------

# The kit ships Verilog for its RVT cells only. LVT and SLVT cells have the
# same function, so the models are renamed for them. The primitives keep
# their include guards and are defined once.
kit=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v "$stdcell/empty.v")
models=("${kit[@]}")
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "${kit[@]}" > "$out_dir/cells_${vt}.v"
  models+=("$out_dir/cells_${vt}.v")
done
models+=("$root/models/fakeram_256x128.v" "$root/models/fakeregfile_128x64.v")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift_tb \
  "$out_dir/scan_shift_tb.sv" "${netlists[@]}" "${models[@]}" > "$out_dir/compile.log" 2>&1 \
  || verdict FAIL "iverilog failed, see $out_dir/compile.log"

timeout "$time_limit" vvp -n "$out_dir/scan_shift.vvp" > "$out_dir/sim.log" 2>&1
sim_status=$?
grep '^CHAIN' "$out_dir/sim.log"
[ $sim_status -eq 0 ] || verdict FAIL "vvp stopped with status $sim_status, see $out_dir/sim.log"

done_line=$(grep '^SHIFT DONE' "$out_dir/sim.log")
passed=$(grep -c '^CHAIN [0-9]* PASS' "$out_dir/sim.log")
failed=$(grep -c '^CHAIN [0-9]* FAIL' "$out_dir/sim.log")
[ -n "$done_line" ] || verdict FAIL "simulation ended without a result"
lengths=$(sed -n 's/^CHAIN [0-9]* [A-Z]* \([0-9]*\) flops.*/\1/p' "$out_dir/sim.log" | sort -n)
range="$(echo "$lengths" | head -1) to $(echo "$lengths" | tail -1) flops"
flops=$(sed -n 's/^TRACE \([0-9]*\) flops on.*/\1/p' "$out_dir/trace.log")
if [ "$failed" -ne 0 ] || [ "$passed" -ne "$chains" ]; then
  first=$(grep -m1 '^CHAIN [0-9]* FAIL' "$out_dir/sim.log")
  verdict FAIL "$passed of $chains chains shift their pattern; first miss: ${first#CHAIN }"
fi
verdict PASS "$chains chains of $range ($flops flops) shift $bits bits each, with scan_en high"
