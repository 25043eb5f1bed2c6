#!/usr/bin/env bash
# Four-state reset simulation in Icarus: the bench's reset runs on the RTL, or with
# NETLIST=build/flow/6_final.v on a gate netlist of the flow
set -euo pipefail
trap 'echo "FAIL  stopped at line $LINENO"' ERR
netlist=${NETLIST:+$(realpath -m "$NETLIST")}
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
build=${RESET_SIM_BUILD:-build/reset_sim}
mkdir -p "$build"

fail() {
  echo "FAIL  $1"
  exit 1
}

mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')

if [[ -z $netlist ]]; then
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  design_files=("${design_files[@]/#rtl\//$rtl_dir/}")
  design="RTL"
else
  [[ -f $netlist ]] || fail "no netlist $netlist"
  design=$(basename "$netlist")

  # Cell models
  # The kit has Verilog models of its RVT cells only, so the LVT and SLVT names are made
  # from them. Flop and latch outputs get a 10 ps delay: the netlist's clock buffers and
  # gates take zero time, and without it a flop late on the tree could sample data that an
  # earlier flop changed on the same edge.
  models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  model_files=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
  for file in "${model_files[@]}"; do
    [[ -f $file ]] || fail "no cell models $file"
  done
  design_files=()
  for vt in L R SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' \
      "${model_files[@]}" > "$build/cells_$vt.v"
    storage=$(grep -cE '^module (DFF|SDF|DHL|DLL)' "$build/cells_$vt.v" || true)
    delayed=$(grep -c 'buf #(0.01) (QN\?, ' "$build/cells_$vt.v" || true)
    ((storage > 0 && delayed == storage)) || fail "$delayed of $storage flop and latch outputs delayed in $build/cells_$vt.v"
    design_files+=("$build/cells_$vt.v")
  done
  design_files+=("$netlist")
fi

iverilog -g2012 -o "$build/uls_rank_tb.vvp" -s uls_rank_tb -s reset_sim_monitor \
  "${design_files[@]}" "${bench_files[@]}" scripts/reset_sim_monitor.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "build"; }

# Runs in parallel, one core each
runs=("+test=reset_bsr +seed=5" "+test=reset_grant +seed=6" "+test=reset_topk +seed=7")
names=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  names+=("$name")
  # shellcheck disable=SC2086
  vvp -n "$build/uls_rank_tb.vvp" $run > "$build/$name.log" 2>&1 &
done
wait

failures=0
for name in "${names[@]}"; do
  if [[ $(grep -v '^\s*$' "$build/$name.log" | grep -v 'finish called' | tail -1) == "BENCH PASS" ]] \
      && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name: $(grep -m1 'BENCH FAIL' "$build/$name.log" || tail -1 "$build/$name.log")"
    failures=$((failures + 1))
  fi
done

if ((failures)); then
  fail "$failures of ${#runs[@]} reset runs on the $design"
fi
echo "PASS  ${#runs[@]} of ${#runs[@]} reset runs on the $design, four-state"
