#!/bin/bash
# ============================================================================
# run.sh
# Builds and runs the top smoke test with Verilator
# ============================================================================

set -euo pipefail

ROOT=$(git rev-parse --show-toplevel)
BUILD=${BUILD:-$ROOT/build/top_rtl/smoke}
mkdir -p "$BUILD"
cd "$ROOT"

# Behavioural clock gate for simulation only
cat > "$BUILD/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

SOURCES="rtl/tess_pkg.sv $(ls rtl/*.sv | grep -v tess_pkg.sv)"

verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tess_top_tb -Mdir "$BUILD/obj" -o sim \
  $SOURCES "$BUILD/icg_model.sv" tests/unit/top/tess_top_tb.sv > "$BUILD/build.log" 2>&1 \
  || { tail -20 "$BUILD/build.log"; exit 1; }

# Case and plusargs of each run
RUNS=(
  "+case=single"
  "+case=quad4_stream"
  "+case=triangles_unused +ready=50 +seed=7"
  "+case=large_behind +stall_every=200"
  "+case=random_mix +ready=60 +valid=70 +seed=3"
  "+case=reset_traffic +ready=80"
  "+case=power_virus"
  "+case=culled_head"
)

failed=0
for run in "${RUNS[@]}"; do
  log="$BUILD/$(echo "$run" | sed 's/[ +=]/_/g').log"
  if timeout 600 "$BUILD/obj/sim" $run > "$log" 2>&1 && tail -n 5 "$log" | grep -q "TEST PASS"; then
    echo "PASS $run $(grep FIGURE "$log" || true)"
  else
    echo "FAIL $run"
    grep -E "ERROR|Error|Assertion" "$log" | head -5 || true
    failed=1
  fi
done
exit $failed
