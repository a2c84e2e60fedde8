#!/usr/bin/env bash
# Clock tree trials on the placed partition: each variant builds its tree on
# 3_place.odb in a session of its own and reports every sink's latency.
# Usage: run.sh [variant...], planned by default; the others are inverters,
# stock, large, trunk4 and trunk6.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TRIAL_BUILD:-$root/build/tree_trial}
mkdir -p "$out"
buffers="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"
large="$buffers BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L"

# Variants run one after another on 4 threads unless TRIAL_THREADS says
# otherwise.
orfs() {
  make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" WORK_HOME="$root/build/flow" LOG_DIR="$out/logs" NUM_CORES=${TRIAL_THREADS:-4} BM_UNITS=3 \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*" \
    DESIGN_CONFIG="$root/flow/eq_partition/config.mk" "$@" run
}

variant() {
  local name=$1 pre=$2 arguments=$3
  shift 3
  (
    export "$@" TRIAL_PRE="$pre" TRIAL_CTS_ARGS="$arguments" TRIAL_ODB="$out/$name.odb"
    orfs RUN_SCRIPT="$root/flow/tree_trial/tree.tcl" RUN_LOG_NAME_STEM="trial_tree_$name" >"$out/$name.log" 2>&1
  )
  TRIAL_NAME=$name TRIAL_ODB="$out/$name.odb" \
    orfs RUN_SCRIPT="$root/flow/tree_trial/stat.tcl" RUN_LOG_NAME_STEM="trial_stat_$name" >"$out/$name.stat" 2>&1
  grep "^TRIAL $name " "$out/$name.stat"
}

# A planned tree goes on through the post-tree hook and global route, and
# is read at the slow and the typical corner on those parasitics. The wires
# are the same at every corner, so the slow corner's file serves both. The
# settings that follow the name are those of the flow's configuration.
planned() {
  local name=$1
  shift
  (
    export "$@"
    TRIAL_PRE="$root/flow/eq_partition/clock_tree.tcl" TRIAL_CTS_ARGS="" TRIAL_ODB="$out/$name.odb" \
      TRIAL_SPEF="$out/$name.spef" orfs RUN_SCRIPT="$root/flow/tree_trial/tree.tcl" \
      RUN_LOG_NAME_STEM=trial_tree_$name >"$out/$name.log" 2>&1
  ) || { echo "run.sh: the $name tree failed, see $out/$name.log" >&2; exit 1; }
  grep "^Tree:" "$out/$name.log"
  # Latency and skew are judged at the slow corner with 20 ps kept for
  # routing, slew at the typical corner. Each corner must give a verdict.
  local failed=0
  for corner in slow typ; do
    limits="180 40 -"
    if [ $corner = typ ]; then
      limits="- - 60"
    fi
    TRIAL_NAME=$name TRIAL_ODB="$out/$name.odb" TRIAL_SPEF="$out/${name}_slow.spef" TRIAL_LIMITS="$limits" \
      orfs CORNERS=$corner RUN_SCRIPT="$root/flow/tree_trial/stat.tcl" \
      RUN_LOG_NAME_STEM=trial_stat_${name}_$corner >"$out/${name}_$corner.stat" 2>&1
    grep "^TRIAL $name " "$out/${name}_$corner.stat"
    grep -q "^TRIAL $name verdict PASS" "$out/${name}_$corner.stat" || failed=1
  done
  return $failed
}

pre=$root/flow/clock_pre.tcl
trunk=$root/flow/tree_trial/trunk.tcl
clusters="-sink_clustering_enable -sink_clustering_size 50 -sink_clustering_max_diameter 100 -repair_clock_nets"
# A planned variant that misses a limit lets the others run, and the script
# then ends with a failure.
status=0
for name in "${@:-planned}"; do
  case $name in
    planned)
      planned planned TREE_ROOT_CELL=BUFx24_ASAP7_75t_L TREE_TAP_CELL=BUFx24_ASAP7_75t_L \
        TREE_GATE_CELL=ICGx5_ASAP7_75t_L TREE_LOCAL_CELL=BUFx12_ASAP7_75t_L TREE_GROUP_SINKS=100 \
        TREE_LEAF_SINKS=30 TREE_LEAF_DIAMETER=50 TREE_LEAF_BUFFERS=BUFx12_ASAP7_75t_L || status=1 ;;
    inverters)
      planned inverters TREE_ROOT_CELL=INVx13_ASAP7_75t_L TREE_TAP_CELL=INVx13_ASAP7_75t_L \
        TREE_GATE_CELL=ICGx5_ASAP7_75t_L TREE_LOCAL_CELL=INVx13_ASAP7_75t_L TREE_GROUP_SINKS=256 \
        TREE_GROUP_DIAMETER=40 TREE_LEAF_SINKS=32 TREE_LEAF_DIAMETER=30 TREE_LEAF_CELL=INVx8_ASAP7_75t_L \
        TREE_GATE_LEAF_CELL=BUFx24_ASAP7_75t_L || status=1 ;;
    stock) variant stock "$pre" "-sink_clustering_enable -repair_clock_nets -buf_list {$buffers}" ;;
    large) variant large "$pre" "$clusters -buf_list {$large}" ;;
    trunk4|trunk6)
      variant "$name" "$trunk" "" PARTITION_TRUNK_TAPS=${name#trunk} TRUNK_ROOT_CELL=BUFx24_ASAP7_75t_L \
        TRUNK_TAP_CELL=BUFx16f_ASAP7_75t_L TRUNK_CTS_BUF_LIST="$buffers BUFx16f_ASAP7_75t_L" ;;
    *) echo "run.sh: no variant $name" >&2; exit 1 ;;
  esac
done
exit $status
