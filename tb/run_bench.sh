#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# SOURCES
# RTL_FILES replaces the design's file list, for a netlist for example
if [[ -n ${RTL_FILES:-} ]]; then
  read -r -a rtl <<<"$RTL_FILES"
elif [[ -f design.json ]] && python3 -c 'import json,sys; sys.exit(not json.load(open("design.json")).get("files"))' 2>/dev/null; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  mapfile -t rtl < <(ls rtl/common/*_pkg.sv rtl/partition/*_pkg.sv rtl/top/*_pkg.sv 2>/dev/null || true)
  mapfile -t -O "${#rtl[@]}" rtl < <(ls rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv 2>/dev/null | grep -v '_pkg\.sv$' || true)
fi
if [[ ${#rtl[@]} -eq 0 ]]; then
  echo "no RTL found under rtl/" >&2
  exit 1
fi

models=()
for file in tb/models/*.v tb/models/*.sv; do
  [[ -f $file ]] && models+=("$file")
done
cells=()
for file in "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  cells+=(-v "$file")
done

# RUNS
if [[ $# -gt 0 ]]; then
  runs=()
  for name in "$@"; do runs+=("+test=$name"); done
elif [[ -f design.json ]] && python3 -c 'import json,sys; sys.exit(not json.load(open("design.json")).get("bench",{}).get("plusargs"))' 2>/dev/null; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  runs=(+test=workload +test=idle +test=reset_core +test=reset_dfe +test=reset_lite "+test=reset_all +seed=3"
        +test=reset_sweep +test=axi +test=backpressure +test=overrun +test=framing +test=test_mode)
fi

# BUILD
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --timescale 1ns/1ps -CFLAGS -O1 --top-module urbanax_eq_tb --Mdir "$build/obj" -o urbanax_eq_tb \
  "${rtl[@]}" "${models[@]}" "${cells[@]}" tb/urbanax_eq_tb_pkg.sv tb/urbanax_eq_tb.sv \
  >"$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; echo "0 passed, ${#runs[@]} failed"; exit 1; }

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "$build/obj/urbanax_eq_tb" $plusargs ${BENCH_ARGS:-} +period_ns=1.1111 >"$log" 2>&1 || status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [[ $status -eq 0 && $verdict == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-28s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 -E 'BENCH FAIL|%Error|%Fatal' "$log" || echo "exit $status, no verdict")"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/      /' || true
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
