#!/usr/bin/env bash
# Tree trial of the top on its placed database: builds the tree in one
# session, then prints the budget table in func and in shift at SS.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TRIAL_BUILD:-$root/build/tree_trial_top}
work=${TRIAL_WORK:-$root/build/flow}
mkdir -p "$out"

orfs() {
  make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" WORK_HOME="$work" NUM_CORES=${TRIAL_THREADS:-4} BM_UNITS=3 \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*" \
    DESIGN_CONFIG="$root/flow/urbanax_eq/config.mk" "$@" run
}

export TRIAL_ODB=$out/tree.odb TRIAL_SPEF=$out/tree.spef
orfs RUN_SCRIPT="$root/flow/tree_trial/top.tcl" RUN_LOG_NAME_STEM=trial_top_tree \
  TRIAL_BALANCE=${TRIAL_BALANCE:-1} >"$out/tree.log" 2>&1
grep "^Trunk: " "$out/tree.log" || true
for mode in func shift; do
  orfs RUN_SCRIPT="$root/flow/tree_trial/top_stat.tcl" RUN_LOG_NAME_STEM=trial_top_stat_$mode CORNERS=slow \
    TRIAL_MODE=$mode TRIAL_PARTITION_TREE_PS="${TRIAL_PARTITION_TREE_PS:-165 200}" >"$out/stat_$mode.log" 2>&1
  grep "^TRIAL " "$out/stat_$mode.log"
done | tee "$out/table.txt"
