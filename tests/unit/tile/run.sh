#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds the tile check and runs it on every vector file
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tile_rtl}
cases=${CASES:-$root/tests/cases}
icg_model=${ICG_MODEL:-$build/icg_model.sv}
seed=${SEED:-1}

# The kit's clock gate has no simulation model, so a behavioural one is
# expected in the build folder.
if [ ! -f "$icg_model" ]; then
  echo "FAIL no clock-gate model at $icg_model"
  exit 1
fi

mkdir -p "$build"
verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tile_tb -Mdir "$build/obj" -o tile_tb \
  "$root/rtl/tess_pkg.sv" "$root/rtl/clock_gate.sv" "$icg_model" \
  "$root"/rtl/tile_*.sv "$root/rtl/tess_tile.sv" \
  "$root/tests/unit/tile/tile_tb.sv" > "$build/verilate.log" 2>&1
if [ ! -x "$build/obj/tile_tb" ]; then
  echo "FAIL build, see $build/verilate.log"
  exit 1
fi

status=0
found=0
for patches in "$cases"/*.patches.hex; do
  [ -f "$patches" ] || continue
  found=1
  name=$(basename "$patches" .patches.hex)
  for mode in fast stress reset; do
    log="$build/$name.$mode.log"
    "$build/obj/tile_tb" +case="$name" +dir="$cases" +mode="$mode" +seed="$seed" > "$log" 2>&1
    if grep -q "^PASS $name $mode" "$log"; then
      grep -E "^$name $mode:" "$log"
      echo "PASS $name $mode"
    else
      grep -E "^$name $mode:|ERROR|Assertion" "$log" | head -20
      echo "FAIL $name $mode, see $log"
      status=1
    fi
  done
done

if [ "$found" -eq 0 ]; then
  echo "FAIL no vector files in $cases"
  exit 1
fi
exit $status
