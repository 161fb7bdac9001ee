#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# latency_gate.sh    bank-pin to east-port latency on a netlist
# ----------------------------------------------------------------------------
set -euo pipefail

usage="usage: latency_gate.sh [--test RUN] [--seed N] [--work DIR] [--cycles N] [--time-limit SECONDS]
       [--bad-port PORT] [--netlist-only] DESIGN.odb|NETLIST.v"
test_name=latency
seed=""
work=build/latency_gate
cycles=""
time_limit=5400
bad_port=""
netlist_only=0
while [ $# -gt 1 ]; do
  case $1 in
    --test)         test_name=$2; shift 2 ;;
    --seed)         seed=$2; shift 2 ;;
    --work)         work=$2; shift 2 ;;
    --cycles)       cycles=$2; shift 2 ;;
    --time-limit)   time_limit=$2; shift 2 ;;
    --bad-port)     bad_port=$2; shift 2 ;;
    --netlist-only) netlist_only=1; shift ;;
    *)              echo "$usage" >&2; exit 2 ;;
  esac
done
design=${1:?$usage}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"
work=$(cd "$work" && pwd)
[ -f "$design" ] || { echo "latency_gate: no file $design" >&2; exit 2; }
for tool in openroad verilator iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || { echo "latency_gate: $tool not found" >&2; exit 2; }
done

run_name="test=$test_name${seed:+,seed=$seed}"
bench_args=(+test="$test_name" +period_ns=1)
[ -z "$seed" ] || bench_args+=(+seed="$seed")

script_name=latency_gate
source "$root/scripts/netlist_common.sh"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

source_netlist=$design
case $design in
  *.odb) step "netlist" write_netlist "$design" "$work/written.v" 3; source_netlist=$work/written.v ;;
esac
python3 "$root/scripts/latency_gate.py" netlist "$source_netlist" "$work/netlist.v"
netlist=$work/netlist.v
if [ -n "$bad_port" ]; then
  python3 "$root/scripts/latency_gate.py" delay-port --port "$bad_port" "$netlist" "$work/netlist_bad.v"
  netlist=$work/netlist_bad.v
fi
[ "$netlist_only" -eq 0 ] || exit 0

# ----------------------------------------------------------------------------
# RTL run
# ----------------------------------------------------------------------------

# The bench runs unchanged inside a recording top, on the RTL files of design.json.
rtl_files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

build_rtl() {
  (cd "$root" && timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint \
     -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP -j 3 --Mdir "$work/rtl_obj" --top-module latency_gate_record \
     -o record -Irtl models/fakeram_256x64.v models/fakeregfile_64x64.v $rtl_files tb/erigeron_roi_tb.sv \
     scripts/latency_gate_record.sv) > "$work/rtl_build.log" 2>&1 \
    || { tail -30 "$work/rtl_build.log"; echo "latency_gate: RTL build failed" >&2; return 1; }
}

run_rtl() {
  local status=0
  (cd "$root" && timeout 600 "$work/rtl_obj/record" "${bench_args[@]}" +trace="$work/rtl.trace") \
    > "$work/rtl_run.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$work/rtl_run.log" \
       || grep -Eq "BENCH FAIL|Assertion failed|%Error" "$work/rtl_run.log"; then
    tail -20 "$work/rtl_run.log"
    echo "latency_gate: the RTL run $run_name did not pass (exit $status)" >&2
    return 1
  fi
}

step "RTL build" build_rtl
step "RTL run" run_rtl

stimulus_args=(stimulus "$work/rtl.trace" --out "$work/stimulus.txt" --plusargs "$work/plusargs.txt")
[ -z "$cycles" ] || stimulus_args+=(--cycles "$cycles")
python3 "$root/scripts/latency_gate.py" "${stimulus_args[@]}"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Kit models exist for the RVT flavour only, so the LVT and SLVT names are made from them by
# renaming. The models have no delays: a flop output is given 20 ps, so a flop behind a longer
# chain of zero-delay clock buffers or gates can never take its neighbour's new value.
#
# Every flop and latch starts from a known state, as the RTL run does. A four-state start lets
# unknowns that reconverge in the datapath (x & ~x) reach the bank enables, which no real
# circuit does. Flop storage starts at 1 (QN high, the register at zero) and latches closed.
make_models() {
  for flavour in R L SL; do
    for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
      sed -E "s/(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$flavour/;
              s/^(\s*buf) \((QN?), (int_fwire_IQN?)\);/\1 #(0.02) (\2, \3);/" "$model"
    done | awk '
      /^primitive / { name = $2; stored = 0 }
      /^endprimitive/ { name = "" }
      { print }
      /^\treg q;/ && name != "" { stored = 1 }
      /^\tinput / && stored { print (name ~ /(_err|latch)/) ? "\tinitial q = 1'"'"'b0;" : "\tinitial q = 1'"'"'b1;"; stored = 0 }
    ' > "$work/cells_$flavour.v"
  done
  grep -q "buf #(0.02) (QN, int_fwire_IQN)" "$work/cells_R.v" \
    || { echo "latency_gate: flop output delay not applied to the kit models" >&2; return 1; }
  grep -q "initial q = 1'b1;" "$work/cells_R.v" \
    || { echo "latency_gate: flop start state not applied to the kit models" >&2; return 1; }
}
step "models" make_models

# ----------------------------------------------------------------------------
# Netlist run
# ----------------------------------------------------------------------------

compile_netlist() {
  timeout 900 iverilog -g2012 -o "$work/netlist.vvp" -s latency_gate_tb \
    "$root/scripts/latency_gate_tb.v" "$root/models/fakeram_256x64.v" "$root/models/fakeregfile_64x64.v" \
    "$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v" "$netlist" > "$work/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/compile.log" | head -30; echo "latency_gate: netlist not compiled" >&2; return 1; }
}
step "compile" compile_netlist

simulation=0
step "simulation" timeout "$time_limit" vvp -n "$work/netlist.vvp" +stimulus="$work/stimulus.txt" \
  +trace="$work/netlist.trace" $(cat "$work/plusargs.txt") > "$work/simulation.log" 2>&1 || simulation=$?
grep -E "^REPLAY (ERROR|DONE)" "$work/simulation.log" || true
if [ "$simulation" -eq 124 ]; then
  echo "latency_gate: the netlist run passed its time limit of $time_limit s"
elif [ "$simulation" -ne 0 ] || ! grep -q "^REPLAY DONE" "$work/simulation.log"; then
  echo "latency_gate: the netlist run stopped (exit $simulation)"
  [ "$simulation" -ne 0 ] || simulation=1
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict_args=(verdict "$work/rtl.trace" "$work/netlist.trace" --name "$run_name")
[ -z "$cycles" ] || verdict_args+=(--cycles "$cycles")
verdict=0
python3 "$root/scripts/latency_gate.py" "${verdict_args[@]}" | tee "$work/verdict.txt" || verdict=$?
if [ "$simulation" -ne 0 ]; then
  echo "LATENCY GATE FAIL: the netlist run did not finish"
  exit 1
fi
exit "$verdict"
