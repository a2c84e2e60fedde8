#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$build"

# SOURCES
# RTL_FILES replaces the design's file list, for a doctored copy of one file for example
if [[ -n ${RTL_FILES:-} ]]; then
  read -r -a rtl <<<"$RTL_FILES"
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
if [[ ${#rtl[@]} -eq 0 ]]; then
  echo "XCHECK FAIL: no RTL files" >&2
  exit 1
fi
for file in "${rtl[@]}" tb/xcheck_tb.sv; do
  if [[ ! -f $file ]]; then
    echo "XCHECK FAIL: $file is missing" >&2
    exit 1
  fi
done

# Cell and SRAM models start at X like the registers, because Icarus gives no other value.
models=(tb/models/*.sv)
if [[ ${#models[@]} -eq 0 || ! -f ${models[0]} ]]; then
  echo "XCHECK FAIL: no models in tb/models" >&2
  exit 1
fi

# BUILD
if ! iverilog -g2012 -gsupported-assertions -o "$build/xcheck.vvp" -s xcheck_tb "${rtl[@]}" "${models[@]}" tb/xcheck_tb.sv \
    >"$build/iverilog.log" 2>&1; then
  tail -20 "$build/iverilog.log"
  echo "XCHECK FAIL: Icarus could not build the simulation (see $build/iverilog.log)"
  exit 1
fi

# RUN
status=0
timeout "${XCHECK_TIMEOUT:-600}" vvp -n "$build/xcheck.vvp" "$@" >"$build/xcheck.log" 2>&1 || status=$?
grep -E '^XCHECK|resets released' "$build/xcheck.log" || true
if [[ $status -ne 0 ]]; then
  echo "XCHECK FAIL: the simulation ended with status $status (see $build/xcheck.log)"
  exit 1
fi
verdict=$(grep '^XCHECK' "$build/xcheck.log" | tail -1 || true)
if grep -q '^XCHECK FAIL' "$build/xcheck.log" || [[ $verdict != "XCHECK PASS"* ]]; then
  echo "XCHECK FAIL: see $build/xcheck.log"
  exit 1
fi
