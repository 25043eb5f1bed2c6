#!/usr/bin/env bash
# Scan shift simulation of a stitched database: a pseudorandom sequence through every chain
set -euo pipefail
trap 'echo "FAIL  stopped at line $LINENO"' ERR
database=$(realpath -m "${1:-$(dirname "$0")/../build/flow/3_4_place.odb}")
cd "$(dirname "$0")/.."

chains_report=${SCAN_CHAINS:-build/flow/reports/scan_chains.txt}
build=${SCAN_SIM_BUILD:-build/scan_sim}
mkdir -p "$build"
export TMPDIR=/tmp

fail() {
  echo "FAIL  $1"
  exit 1
}

[[ -f $database ]] || fail "no database $database"
[[ -f $chains_report ]] || fail "no chain report $chains_report"

# Chain lengths
mapfile -t lengths < <(awk -F'\t' '$1 ~ /^[0-9]+$/ && $2 ~ /_clk$/ && $3 ~ /^[0-9]+$/ && NF == 5 {print $1, $3}' "$chains_report")
((${#lengths[@]} == 12)) || fail "expected 12 chains in $chains_report, found ${#lengths[@]}"
length_args=()
total_length=0
for i in "${!lengths[@]}"; do
  read -r chain length <<< "${lengths[$i]}"
  ((chain == i)) || fail "chain $i out of order in $chains_report"
  length_args+=("+length$i=$length")
  total_length=$((total_length + length))
done

# Netlist
SCAN_SIM_DATABASE=$database SCAN_SIM_NETLIST=$build/uls_rank.v \
  openroad -no_init -no_splash -exit -threads 4 scripts/scan_sim_netlist.tcl \
  > "$build/netlist.log" 2>&1 || { tail -20 "$build/netlist.log"; fail "netlist"; }
flops=$(grep -cE '^ *(SDF|DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL) ' "$build/uls_rank.v" || true)
((flops == total_length)) || fail "$flops flops in the netlist, $total_length in the chains"

# Cell models
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
liberty=()
for vt in LVT RVT SLVT; do
  liberty+=("$platform"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz)
  liberty+=("$platform"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib)
done
yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func ${liberty[*]}; write_verilog -noattr $build/cells.v" \
  > /dev/null 2>&1 || { tail -20 "$build/cells.log"; fail "cell models"; }

# Simulation
iverilog -g2012 -o "$build/scan_sim_tb.vvp" -s scan_sim_tb \
  scripts/scan_sim_tb.sv "$build/cells.v" "$build/uls_rank.v" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "build"; }
status=0
vvp -n "$build/scan_sim_tb.vvp" "${length_args[@]}" > "$build/sim.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)  ' "$build/sim.log" || true
if ((status)) || grep -q '^FAIL' "$build/sim.log" || ! grep -q '^PASS  12 of 12 chains shift' "$build/sim.log"; then
  grep -q '^FAIL' "$build/sim.log" || tail -5 "$build/sim.log"
  fail "scan shift on $database"
fi
