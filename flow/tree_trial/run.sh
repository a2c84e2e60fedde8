#!/usr/bin/env bash
# Clock tree trials on the placed partition: each variant builds its tree on
# 3_place.odb in a session of its own and reports every flop's latency.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TRIAL_BUILD:-$root/build/tree_trial}
mkdir -p "$out"
buffers="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"
large="$buffers BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L"

orfs() {
  make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" WORK_HOME="$root/build/flow" NUM_CORES=2 BM_UNITS=3 \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*" \
    DESIGN_CONFIG="$root/flow/eq_partition/config.mk" "$@" run
}

variant() {
  local name=$1 pre=$2 arguments=$3
  shift 3
  env "$@" TRIAL_PRE="$pre" TRIAL_CTS_ARGS="$arguments" TRIAL_ODB="$out/$name.odb" \
    orfs RUN_SCRIPT="$root/flow/tree_trial/tree.tcl" RUN_LOG_NAME_STEM="trial_tree_$name" >"$out/$name.log" 2>&1
  TRIAL_NAME=$name TRIAL_ODB="$out/$name.odb" \
    orfs RUN_SCRIPT="$root/flow/tree_trial/stat.tcl" RUN_LOG_NAME_STEM="trial_stat_$name" >"$out/$name.stat" 2>&1
  grep "^TRIAL $name " "$out/$name.stat"
}

pre=$root/flow/clock_pre.tcl
trunk=$root/flow/tree_trial/trunk.tcl
clusters="-sink_clustering_enable -sink_clustering_size 50 -sink_clustering_max_diameter 100 -repair_clock_nets"
variant stock "$pre" "-sink_clustering_enable -repair_clock_nets -buf_list {$buffers}" &
variant large "$pre" "$clusters -buf_list {$large}" &
variant trunk4 "$trunk" "" PARTITION_TRUNK_TAPS=4 TRUNK_ROOT_CELL=BUFx24_ASAP7_75t_L \
  TRUNK_TAP_CELL=BUFx16f_ASAP7_75t_L TRUNK_CTS_BUF_LIST="$buffers BUFx16f_ASAP7_75t_L" &
variant trunk6 "$trunk" "" PARTITION_TRUNK_TAPS=6 TRUNK_ROOT_CELL=BUFx24_ASAP7_75t_L \
  TRUNK_TAP_CELL=BUFx16f_ASAP7_75t_L TRUNK_CTS_BUF_LIST="$buffers BUFx16f_ASAP7_75t_L" &
failed=0
for job in $(jobs -p); do
  wait "$job" || failed=1
done
exit $failed
