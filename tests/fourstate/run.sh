#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state Icarus run of the unit or its netlist after reset
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-good}
case $mode in
  good)    build=${OWNSIM_BUILD:-$root/build/ownsim}/fourstate ;;
  bad)     build=${OWNSIM_BUILD:-$root/build/ownsim}/fourstate_bad ;;
  netlist) build=${OWNSIM_BUILD:-$root/build/ownsim}/fourstate_netlist ;;
  *)       echo "usage: run.sh [good|bad|netlist]"; exit 2 ;;
esac
threads=${OWNSIM_THREADS:-2}
platform=${FLOW_HOME:-}/platforms/asap7
cell_folder=$platform/verilog/stdcell
cells=$cell_folder/asap7sc7p5t_SEQ_RVT_TT_220101.v
netlist=${OWNSIM_NETLIST:-$root/build/tess/results/asap7/tess/base/1_2_yosys.v}

fail() {
  echo "FAIL $1"
  echo "fourstate: FAIL"
  echo "0 passed, 1 failed"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"
cd "$root"
test -f "$cells" || fail "no platform cell models at $cells"
if [ "$mode" = netlist ]; then
  test -f "$netlist" || fail "no synthesized netlist at $netlist"
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json unreadable"

# The broken copy drops the reset term from the enable of the gate in front
# of rec_keep and rec_last, which is the masked reset of a clock gate.
if [ "$mode" = bad ]; then
  broken=$build/tess_drain.sv
  python3 - rtl/tess_drain.sv "$broken" <<'EDIT' || fail "broken copy not made"
import re, sys
text = open(sys.argv[1]).read()
pattern = r"(u_output_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\([^|()]*) \|\| !rst_n\)"
text, count = re.subn(pattern, r"\1)", text)
if count != 1:
    sys.exit("expected one output gate enable, found %d" % count)
open(sys.argv[2], "w").write(text)
EDIT
  sources=${sources/rtl\/tess_drain.sv/$broken}
  echo "broken copy: u_output_gate enable without its reset term"
fi

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Icarus cannot index the RTL's multi-dimensional packed arrays with loop
# variables, so Yosys elaborates the RTL and Icarus runs its Verilog output,
# without optimization. The RTL's assertions are dropped, because Yosys
# turns them into immediate ones that sample inside the clock edge.
cat > "$build/icg_blackbox.v" <<'STUB'
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
STUB

# The synthesized top keeps the tiles and queue banks as macros, so their
# RTL is elaborated in the same way and put in their place. The units that the
# netlist keeps apart are flattened too, so that every clock gate has a
# name in one module.
if [ "$mode" = netlist ]; then
  echo "netlist: $netlist"
  libraries=""
  for library in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_TT_nldm_*.lib*; do
    libraries+="read_liberty -lib $library; "
  done
  yosys -q -l "$build/yosys.log" -p "
    $libraries
    read_slang --threads $threads --top tess_tile --top fakeregfile_128x64 $sources
    proc
    read_verilog $netlist
    hierarchy -top tess
    setattr -mod -unset keep_hierarchy
    flatten
    bwmuxmap
    chformal -remove
    write_verilog -noattr $build/tess_elab.v
  " > /dev/null 2>&1 || fail "netlist with the macros' RTL, see $build/yosys.log"

  # The kit has models of its RVT cells only. The netlist also uses LVT and
  # SLVT cells of the same functions, which get renamed copies.
  mkdir -p "$build/cells"
  for flavour in L SL; do
    for model in "$cell_folder"/asap7sc7p5t_*_RVT_TT_*.v; do
      sed -E "s/(_ASAP7_75t_)R\b/\1$flavour/g" "$model" \
        > "$build/cells/$(basename "$model" | sed "s/_RVT_/_${flavour}VT_/")"
    done
  done
  cells="$cell_folder/asap7sc7p5t_*_RVT_TT_*.v $build/cells/*.v"
else
  yosys -q -l "$build/yosys.log" -p "
    read_verilog $build/icg_blackbox.v
    read_slang --threads $threads --top tess $sources
    hierarchy -top tess
    proc
    flatten
    bwmuxmap
    chformal -remove
    opt_clean
    write_verilog -noattr $build/tess_elab.v
  " > /dev/null 2>&1 || fail "elaboration, see $build/yosys.log"
fi

# Every if and case of the RTL is now a mux, and an unknown select would
# merge both inputs. Icarus takes the else branch of an if on an unknown
# condition, so each mux is rewritten to take its false input, as the RTL
# run would. OWNSIM_SELECT=merge keeps the merging muxes.
python3 - "$build/tess_elab.v" "$build/tess_rtl.v" "${OWNSIM_SELECT:-else}" <<'SELECT' || fail "mux rewrite"
import re, sys
mux = re.compile(r"^(\s*assign .+? = )(.+?) \? (.+) : (.+);$")
count = 0
with open(sys.argv[2], "w") as out:
    for line in open(sys.argv[1]):
        match = mux.match(line.rstrip("\n"))
        if match:
            count += 1
            if sys.argv[3] != "merge":
                line = "%s(%s) === 1'b1 ? %s : %s;\n" % match.groups()
        elif " ? " in line:
            sys.exit("unparsed select: " + line.strip())
        out.write(line)
if count == 0:
    sys.exit("no mux found")
print("%d muxes, select mode %s" % (count, sys.argv[3]))
SELECT

# Every clock gate's enable, in netlist order
grep -oE '^  ICGx1_ASAP7_75t_R \\\S+' "$build/tess_elab.v" | sed 's/^  ICGx1_ASAP7_75t_R \\//' > "$build/gates.txt"
gates=$(wc -l < "$build/gates.txt")
test "$gates" -gt 0 || fail "no clock gate in the elaborated netlist"
{
  echo "localparam int GATE_COUNT = $gates;"
  echo "wire [GATE_COUNT-1:0] gate_enable;"
  awk '{ printf "assign gate_enable[%d] = dut.\\%s .ENA;\n", NR - 1, $1 }' "$build/gates.txt"
} > "$build/gate_enables.svh"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -s fourstate_tb -I "$build" -o "$build/sim.vvp" \
  tests/fourstate/fourstate_tb.sv "$build/tess_rtl.v" $cells > "$build/iverilog.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$build/iverilog.log" | head -20; fail "Icarus build, see $build/iverilog.log"; }

# After the first access of each reset the testbench waits apb_gap idle
# cycles. Access phases come every third pclk edge while the crossing
# answers with apb_slverr, so the three gaps between them meet every edge
# of the crossing's exit.
start=$(date +%s)
rm -f "$build/sim.log"
for gap in 0 1 2; do
  log=$build/sim_gap$gap.log
  timeout 1800 vvp -n "$build/sim.vvp" +apb_gap=$gap > "$log" 2>&1
  status=$?
  test $status -eq 0 || { tail -20 "$log"; fail "simulation with gap $gap exit $status"; }
  grep -q '^END$' "$log" || { tail -20 "$log"; fail "simulation with gap $gap ended early"; }

  grep -E '^(PASS|FAIL) ' "$log" | sed -E "s/^(PASS|FAIL) /\1 gap $gap: /"
  first=$(sed -n 's/^first unknown clock gate enable: //p' "$log")
  if [ -n "$first" ]; then
    echo "gap $gap: first unknown clock gate enable: $(sed -n "$((first + 1))p" "$build/gates.txt")"
  fi
  echo "gap $gap: $(grep '^clk edges' "$log")"
  cat "$log" >> "$build/sim.log"
done
seconds=$(( $(date +%s) - start ))
echo "$gates clock gates, three runs simulated in $seconds s"

passed=$(grep -c '^PASS ' "$build/sim.log")
failed=$(grep -c '^FAIL ' "$build/sim.log")
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "fourstate: PASS"
else
  echo "fourstate: FAIL"
fi

# The broken copy must be caught by an unknown output or gate enable
if [ "$mode" = bad ]; then
  if grep -q '^FAIL .* unknown in ' "$build/sim.log"; then
    echo "fourstate-bad: the broken copy is reported as FAIL, as it must be"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "fourstate-bad: the broken copy was not caught"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
