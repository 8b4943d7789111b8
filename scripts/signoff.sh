#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Sign-off runs of both levels and the project's own checks
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
logs=build/signoff_logs
mkdir -p "$logs"
passed=0
failed=0

# A step passes on exit status 0, and a sign-off run only on SIGNOFF PASS
step() {
  local name=$1
  shift
  local started=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  if [[ $name == signoff_* ]] && ! tail -n 1 "$logs/$name.log" | grep -q '^SIGNOFF PASS'; then
    status=1
  fi
  if [ "$status" -eq 0 ]; then
    echo "PASS $name ($((SECONDS - started)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - started)) s): $(tail -n 1 "$logs/$name.log")"
    failed=$((failed + 1))
  fi
}

# Sign-off of the tile first, because the top's levels check reads its run
step signoff_tile signoff run signoff/tess_tile.toml -j "$threads"
step signoff_top  signoff run signoff/tess.toml -j "$threads"

# Own checks
step fourstate      make fourstate
step fourstate_netlist make fourstate-netlist
step scan_tile      make scan-tile SCAN_TILE_DB="$PWD/build/tess_tile/db/13_eco.odb"
step scan_top       make scan-top SCAN_TOP_DB="$PWD/build/tess/db/13_eco.odb"
step tile_floorplan make tile-check
step top_floorplan  make top-check TOP_CHECK_DB="$PWD/build/tess/db/13_eco.odb"
step flat_timing    make flat-timing

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
