#!/usr/bin/env bash
# ============================================================================
# reset_x_sim.sh
# Four-state reset simulation of RTL and netlist
# ============================================================================
#
# scripts/reset_x_sim.sh OUT_DIR RTL_DIR TOP_NETLIST PARTITION_NETLIST
# The netlists are the synthesized ones; pass "none" for both to run the RTL
# alone, which then fails the check.

set -u -o pipefail

out_dir=${1:-}
rtl_dir=${2:-}
top_netlist=${3:-}
partition_netlist=${4:-}
time_limit=${RESET_TIME_LIMIT:-600}
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/cases/reset_x_tb.sv
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

verdict() {
  echo "RESET X $1: $2"
  [ "$1" = PASS ]
  exit $?
}

[ -n "$out_dir" ] || verdict FAIL "no output folder given"
[ -d "$rtl_dir" ] && [ -f "$rtl_dir/anther_pkg.sv" ] || verdict FAIL "no RTL in '$rtl_dir'"
[ -f "$bench" ] || verdict FAIL "missing testbench $bench"
rm -rf "$out_dir"
mkdir -p "$out_dir"

# ----------------------------------------------------------------------------
# One simulation: name, then sources
# ----------------------------------------------------------------------------

results=()
failed=0
simulate() {
  local name=$1
  shift
  if ! iverilog -g2012 -o "$out_dir/$name.vvp" -s reset_x_tb "$@" "$bench" > "$out_dir/$name.compile.log" 2>&1; then
    results+=("$name: iverilog failed, see $out_dir/$name.compile.log")
    failed=1
    return
  fi
  timeout "$time_limit" vvp -n "$out_dir/$name.vvp" > "$out_dir/$name.log" 2>&1
  local status=$?
  sed "s/^/$name  /" "$out_dir/$name.log" | grep 'RESET X'
  local done_line
  done_line=$(grep '^RESET X DONE' "$out_dir/$name.log")
  if [ $status -ne 0 ] || [ -z "$done_line" ]; then
    results+=("$name: vvp stopped with status $status and no result")
    failed=1
    return
  fi
  local unknown
  unknown=$(sed -n 's/^RESET X FAIL \([a-z_]*\) .*/\1/p' "$out_dir/$name.log" | paste -sd, - | sed 's/,/, /g')
  local watched
  watched=$(echo "$done_line" | sed 's/^RESET X DONE //')
  if [ -n "$unknown" ]; then
    results+=("$name unknown: $unknown")
    failed=1
  elif ! echo "$done_line" | grep -q '^RESET X DONE 0 outputs unknown'; then
    results+=("$name: unparsed result '$done_line'")
    failed=1
  else
    results+=("$name: $watched")
  fi
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

rtl_files=("$rtl_dir/anther_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = anther_pkg.sv ] || rtl_files+=("$file")
done
simulate rtl "${rtl_files[@]}" "$root"/models/*.v

# ----------------------------------------------------------------------------
# Synthesized netlists
# ----------------------------------------------------------------------------

# The kit ships Verilog for its RVT cells only; LVT and SLVT cells get
# renamed copies. The SRAMs start unknown in their models.
if [ "$top_netlist" = none ] && [ "$partition_netlist" = none ]; then
  results+=("netlist: not simulated")
  failed=1
elif [ ! -f "$top_netlist" ] || [ ! -f "$partition_netlist" ]; then
  results+=("netlist: missing '$top_netlist' or '$partition_netlist'")
  failed=1
else
  kit=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v "$stdcell/empty.v")
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "${kit[@]}" > "$out_dir/cells_${vt}.v"
  done
  simulate netlist "$top_netlist" "$partition_netlist" "${kit[@]}" "$out_dir/cells_L.v" "$out_dir/cells_SL.v" \
    "$root/models/fakeram_256x128.v" "$root/models/fakeregfile_128x64.v"
fi

summary=$(printf '%s; ' "${results[@]}")
summary="${summary%; }; not watched: enq_desc, enq_priority, s_axi_rdata (qualified by a valid), scan_out"
[ $failed -eq 0 ] && verdict PASS "$summary"
verdict FAIL "$summary"
