#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=build/flow/results/asap7
flow_home=${FLOW_HOME:-/opt/orfs/flow}
level=${1:-}
shift || true

# LEVEL
case $level in
  eq_partition)
    netlists=("${@:-$results/eq_partition/base/6_final.v}")
    options=(--clock eq_clk --hold scan_en=1 --hold eq_rst_n=1)
    ;;
  urbanax_eq)
    if [[ $# -eq 0 ]]; then
      netlists=("$results/urbanax_eq/base/6_final.v" "$results/eq_partition/base/6_final.v")
    else
      netlists=("$@")
    fi
    options=(--clock scan_clk --hold test_mode=1 --hold scan_en=1
             --hold core_rst_n=1 --hold dfe_rst_n=1 --hold lite_rst_n=1)
    ;;
  *)
    echo "usage: $0 eq_partition [PARTITION_NETLIST]" >&2
    echo "       $0 urbanax_eq [TOP_NETLIST PARTITION_NETLIST]" >&2
    echo "A netlist may be a Verilog file or a database (.odb). Default: the 6_final.v of each level." >&2
    echo "SCAN_CHAINS=1,3 shifts those chains only, and the verdict then names them." >&2
    exit 2
    ;;
esac
for netlist in "${netlists[@]}"; do
  if [[ ! -f $netlist ]]; then
    echo "FAIL: netlist $netlist not found"
    exit 1
  fi
done

build=${SCAN_BUILD:-build/scan/$level}
mkdir -p "$build"
rm -rf "$build"/job* "$build"/from_* "$build/chains.json" "$build/simulation"
echo "netlists: ${netlists[*]}"

# DATABASES
# A database is written out as Verilog, with the stitcher's listing beside it.
for index in "${!netlists[@]}"; do
  database=${netlists[$index]}
  [[ $database == *.odb ]] || continue
  folder=$build/from_$index
  mkdir -p "$folder"
  netlist=$folder/$(basename "$database" .odb).v
  echo "read_db $database
write_verilog $netlist" >"$folder/write.tcl"
  if ! openroad -exit -no_splash "$folder/write.tcl" >"$folder/write.log" 2>&1 || [[ ! -s $netlist ]]; then
    tail -5 "$folder/write.log"
    echo "FAIL: could not write $database as Verilog"
    exit 1
  fi
  listing=$(dirname "$database")/scan_chains.tsv
  [[ -f $listing ]] && ln -sf "$(realpath "$listing")" "$folder/scan_chains.tsv"
  netlists[$index]=$netlist
done

# CHAINS AND BENCH
start=$SECONDS
python3 scripts/scan/scan_bench.py bench --top "$level" "${options[@]}" --jobs "${SCAN_JOBS:-4}" \
  --chains "${SCAN_CHAINS:-}" --out "$build" "${netlists[@]}"
echo "trace: $((SECONDS - start)) s"

# SIMULATION
# The kit's sequential models use ifnone on edge paths, which Icarus reports
# as unsupported and skips. Only the timing is lost, so those lines are dropped.
start=$SECONDS
kit=$flow_home/platforms/asap7/verilog/stdcell
status=0
timeout 3600 iverilog -g2012 -s scan_shift_tb -o "$build/simulation" \
  "$build/scan_shift_tb.v" "${netlists[@]}" "$build/cell_variants.v" tb/models/fakeram*.sv \
  "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$build/sequential.v" "$kit"/empty.v \
  >"$build/compile.log" 2>&1 || status=$?
if [[ $status -ne 0 ]] || grep -v 'sorry: ifnone with an edge-sensitive path' "$build/compile.log" | grep -qi 'error'; then
  grep -v 'sorry: ifnone' "$build/compile.log" | tail -20
  echo "FAIL: Icarus compile (exit $status), see $build/compile.log"
  exit 1
fi
echo "compile: $((SECONDS - start)) s"

# Each job shifts its own chains and holds the others, so the jobs run side by side.
start=$SECONDS
jobs=()
for folder in "$build"/job*/; do
  (cd "$folder" && rm -f shift.record && timeout 7200 vvp -n ../simulation >simulation.log 2>&1) &
  jobs+=($!)
done
failed=0
for job in "${jobs[@]}"; do
  wait "$job" || failed=$((failed + 1))
done
if [[ $failed -ne 0 ]]; then
  tail -5 "$build"/job*/simulation.log
  echo "FAIL: $failed simulation jobs ended with an error, see $build/job*/simulation.log"
  exit 1
fi
echo "simulation: $((SECONDS - start)) s in ${#jobs[@]} jobs"

# VERDICT
python3 scripts/scan/scan_bench.py judge --out "$build"
