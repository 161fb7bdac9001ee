#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh    four-state Icarus run of a netlist after reset
# ----------------------------------------------------------------------------
set -euo pipefail

netlist=${1:?usage: xcheck.sh NETLIST [WORKDIR]}
work=${2:-build/xcheck}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Kit models exist for the RVT flavour only, so the LVT and SLVT names are
# made from them by renaming.
for flavour in R L SL; do
  for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -E "s/(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$flavour/; s/^primitive/primitive/" "$model"
  done > "$work/cells_$flavour.v"
done

# UDPs are defined once, in the RVT copy
for flavour in L SL; do
  python3 - "$work/cells_$flavour.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
open(path, "w").write(text)
PY
done

iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
  scripts/xcheck_tb.v models/fakeram_256x64.v models/fakeregfile_64x64.v \
  "$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v" "$netlist"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q "^XCHECK PASS" "$work/xcheck.log"
