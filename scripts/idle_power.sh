#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
stage=${1:-6_final}      # or 3_place
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME=$flow_home
build=${POWER_BUILD:-build/power/$stage}
reuse=${POWER_REUSE_TRACE:-0}      # 1 reads the windows of an earlier run in this build folder
mkdir -p "$build"
rm -rf "$build"/reports
[[ $reuse == 1 ]] || rm -rf "$build"/idle "$build"/full

fail() {
  echo "FAIL: $*"
  echo "IDLE POWER FAIL"
  exit 1
}

# DATABASES AND NETLISTS
declare -A results odb sdc spef netlist
results[urbanax_eq]=${POWER_RESULTS_TOP:-build/flow/results/asap7/urbanax_eq/base}
results[eq_partition]=${POWER_RESULTS_PARTITION:-build/flow/results/asap7/eq_partition/base}
for level in urbanax_eq eq_partition; do
  folder=${results[$level]}
  odb[$level]=$folder/$stage.odb
  sdc[$level]=$folder/$stage.sdc
  [[ -f ${odb[$level]} ]] || fail "${odb[$level]} not found"
  [[ -f ${sdc[$level]} ]] || fail "${sdc[$level]} not found"
  spef[$level]=""
  [[ -f $folder/$stage.spef ]] && spef[$level]=$folder/$stage.spef
  netlist[$level]=$build/$level.v
  if [[ $reuse == 1 ]]; then
    [[ -f ${netlist[$level]} ]] || fail "no netlist of an earlier run in $build"
  elif [[ -f $folder/$stage.v ]]; then
    cp "$folder/$stage.v" "${netlist[$level]}"
  else
    echo "read_db ${odb[$level]}
write_verilog ${netlist[$level]}" >"$build/write_$level.tcl"
    openroad -exit -no_splash "$build/write_$level.tcl" >"$build/write_$level.log" 2>&1 ||
      fail "could not write ${odb[$level]} as Verilog"
  fi
  echo "$level: ${odb[$level]}, parasitics: ${spef[$level]:-estimated from placement}"
done

if [[ $reuse == 1 ]]; then
  for window in idle full; do
    [[ -f $build/$window/rebased.saif ]] || fail "no $window window of an earlier run in $build"
  done
  echo "windows: read from an earlier run in $build"
else

  # WINDOWS
  # The RTL runs give the windows. The netlist keeps every cycle of the RTL, so
  # the same times hold in the gate-level runs.
  BENCH_BUILD=$build/rtl tb/run_bench.sh workload idle >"$build/rtl.log" 2>&1 ||
    { cat "$build/rtl.log"; fail "RTL bench runs"; }
  figure() {
    local value
    value=$(sed -n "s/^FIGURE $2 \([0-9]*\)$/\1/p" "$build/rtl/run.test=$1.log" | tail -1)
    [[ -n $value ]] || fail "the $1 run printed no $2"
    echo "$value"
  }
  full_start=$(figure workload full_load_start_ns)
  full_end=$(figure workload full_load_end_ns)
  idle_start=$(figure idle idle_start_ns)
  idle_end=$(figure idle idle_end_ns)
  echo "full load: $full_start to $full_end ns, idle: $idle_start to $idle_end ns"

  # GATE-LEVEL SIMULATION
  # Cells are modelled from their Liberty functions, which Verilator builds in
  # a fraction of the time and memory that the kit's gate-level models take.
  # Synthesis names many nets with a leading underscore (_00_), which the
  # trace leaves out unless asked.
  start=$SECONDS
  python3 scripts/power/liberty_models.py --out "$build/cells.v" "${netlist[urbanax_eq]}" "${netlist[eq_partition]}"
  timeout 7200 verilator --cc --exe --timing --trace-saif --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps \
    --top-module urbanax_eq_tb --Mdir "$build/obj" -o window_sim scripts/power/trace.vlt \
    "${netlist[urbanax_eq]}" "${netlist[eq_partition]}" "$build/cells.v" tb/models/fakeram*.sv \
    "$root/tb/urbanax_eq_tb_pkg.sv" "$root/tb/urbanax_eq_tb.sv" scripts/power/window_main.cpp \
    >"$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; fail "Verilator"; }
  # The C++ is compiled after Verilator has exited, so that its memory is free.
  # The trace set-up code is left unoptimized, because at -O1 each of its files
  # takes minutes.
  timeout 7200 make -C "$build/obj" -f Vurbanax_eq_tb.mk -j 4 OPT_FAST=-O1 window_sim >"$build/make.log" 2>&1 ||
    { tail -20 "$build/make.log"; fail "C++ build"; }
  echo "build: $((SECONDS - start)) s"

  start=$SECONDS
  run_window() {
    local name=$1 test=$2 from=$3 to=$4
    mkdir -p "$build/$name"
    timeout 7200 "$build/obj/window_sim" +test="$test" +period_ns=1.1111 +window_start_ns="$from" \
      +window_end_ns="$to" +saif_file="$build/$name/window.saif" >"$build/$name/simulation.log" 2>&1 || return 1
    grep -q "POWER WINDOW END" "$build/$name/simulation.log" || return 1
    ! grep -q "BENCH FAIL" "$build/$name/simulation.log" || return 1
    python3 scripts/power/window_report.py rebase --start-ns "$from" --end-ns "$to" \
      --out "$build/$name/rebased.saif" "$build/$name/window.saif"
  }
  run_window full workload "$full_start" "$full_end" &
  full_job=$!
  run_window idle idle "$idle_start" "$idle_end" &
  idle_job=$!
  full_status=0
  idle_status=0
  wait $full_job || full_status=$?
  wait $idle_job || idle_status=$?
  [[ $full_status == 0 ]] || { tail -5 "$build/full/simulation.log"; fail "gate-level workload run"; }
  [[ $idle_status == 0 ]] || { tail -5 "$build/idle/simulation.log"; fail "gate-level idle run"; }
  echo "simulation: $((SECONDS - start)) s"
fi

# POWER
# Each level is reported on its own database. A partition's activity is read
# four times, once from each instance in the top.
start=$SECONDS
mkdir -p "$build/reports"
dut=$(python3 scripts/power/window_report.py scope "$build/full/rebased.saif") || fail "no design scope in the trace"
libraries=("$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_2*.lib*)
libraries+=("$flow_home"/platforms/asap7/lib/NLDM/{fakeram7_256x256,fakeram_256x128,fakeram_256x64}.lib)
partition_library=${results[eq_partition]}/eq_partition_typ.lib
[[ -f $partition_library ]] || fail "$partition_library not found"
top_libraries=("${libraries[@]}" "$partition_library")

top_runs=""
partition_runs=""
for window in idle full; do
  saif=$build/$window/rebased.saif
  top_runs+="$dut $saif $build/reports/$window.urbanax_eq.json "
  for index in 0 1 2 3; do
    partition_runs+="$dut/u_partition$index $saif $build/reports/$window.u_partition$index.json "
  done
done

POWER_SCRIPTS=$root/scripts/power POWER_PERIOD_NS=1.1111 \
  POWER_LIBS="${top_libraries[*]}" POWER_ODB=${odb[urbanax_eq]} POWER_SDC=${sdc[urbanax_eq]} \
  POWER_SPEF=${spef[urbanax_eq]} POWER_RUNS=$top_runs \
  openroad -exit -no_splash scripts/power/window_power.tcl >"$build/power_top.log" 2>&1 &
top_job=$!
POWER_SCRIPTS=$root/scripts/power POWER_PERIOD_NS=1.1111 \
  POWER_LIBS="${libraries[*]}" POWER_ODB=${odb[eq_partition]} POWER_SDC=${sdc[eq_partition]} \
  POWER_SPEF=${spef[eq_partition]} POWER_RUNS=$partition_runs \
  openroad -exit -no_splash scripts/power/window_power.tcl >"$build/power_partition.log" 2>&1 &
partition_job=$!
top_status=0
partition_status=0
wait $top_job || top_status=$?
wait $partition_job || partition_status=$?
[[ $top_status == 0 ]] || { tail -5 "$build/power_top.log"; fail "OpenSTA on the top"; }
[[ $partition_status == 0 ]] || { tail -5 "$build/power_partition.log"; fail "OpenSTA on the partition"; }
echo "power: $((SECONDS - start)) s"

# VERDICT
python3 scripts/power/window_report.py summary "$build/reports"
