#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh    shift-mode simulation of every scan chain
# ----------------------------------------------------------------------------
set -euo pipefail

usage="usage: scan_shift.sh [--chains CHAIN_REPORT] [--work DIR] [--netlist-only] DESIGN.odb|NETLIST.v"
chains=""
work=build/scan_shift
netlist_only=0
while [ $# -gt 1 ]; do
  case $1 in
    --chains)       chains=$2; shift 2 ;;
    --work)         work=$2; shift 2 ;;
    --netlist-only) netlist_only=1; shift ;;
    *)              echo "$usage" >&2; exit 2 ;;
  esac
done
design=${1:?$usage}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"
[ -f "$design" ] || { echo "scan_shift: no file $design" >&2; exit 2; }
[ -z "$chains" ] || [ -f "$chains" ] || { echo "scan_shift: no chain report $chains" >&2; exit 2; }

script_name=scan_shift
source "$root/scripts/netlist_common.sh"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

case $design in
  *.odb) step "netlist" write_netlist "$design" "$work/netlist.v" 4; netlist=$work/netlist.v ;;
  *)     netlist=$design ;;
esac
[ "$netlist_only" -eq 0 ] || exit 0

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Kit models exist for the RVT flavour only, so the LVT and SLVT names are made from them by
# renaming. The models have no delays: a flop output is given 20 ps, so a flop behind a longer
# chain of zero-delay clock buffers or gates can never take its neighbour's new value.
make_models() {
  for flavour in R L SL; do
    for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
      sed -E "s/(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$flavour/;
              s/^(\s*buf) \((QN?), (int_fwire_IQN?)\);/\1 #(0.02) (\2, \3);/" "$model"
    done > "$work/cells_$flavour.v"
  done
  grep -q "buf #(0.02) (QN, int_fwire_IQN)" "$work/cells_R.v" \
    || { echo "scan_shift: flop output delay not applied to the kit models" >&2; return 1; }
}
step "models" make_models

# ----------------------------------------------------------------------------
# Trace and simulation
# ----------------------------------------------------------------------------

trace_args=(trace "$netlist" --out "$work/trace.json" --plusargs "$work/plusargs.txt")
[ -z "$chains" ] || trace_args+=(--chains "$chains")
step "trace" python3 "$root/scripts/scan_shift.py" "${trace_args[@]}"

step "compile" iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/scripts/scan_shift_tb.v" "$root/models/fakeram_256x64.v" "$root/models/fakeregfile_64x64.v" \
  "$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v" "$netlist" > "$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; exit 1; }

simulation=0
step "simulation" vvp -n "$work/scan_shift.vvp" $(cat "$work/plusargs.txt") > "$work/simulation.log" 2>&1 \
  || simulation=$?
grep -E "^(SHIFT|ERROR|FATAL)|fatal|error" "$work/simulation.log" | grep -v "^SHIFT chain" || true

verdict=0
python3 "$root/scripts/scan_shift.py" verdict "$work/trace.json" "$work/simulation.log" || verdict=$?
if [ "$simulation" -ne 0 ]; then
  echo "scan_shift: the simulator exited with $simulation"
  exit 1
fi
exit "$verdict"
