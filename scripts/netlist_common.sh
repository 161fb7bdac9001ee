# ----------------------------------------------------------------------------
# netlist_common.sh    step timer and netlist writer of the netlist runs
# ----------------------------------------------------------------------------
# Sourced by scan_shift.sh and latency_gate.sh, which set script_name first.

# Step times go to the terminal even when a step's output is redirected.
exec 3>&1
step() {
  local name=$1 start=$SECONDS status=0
  shift
  "$@" || status=$?
  echo "$script_name: $name took $((SECONDS - start)) s" >&3
  return $status
}

# Netlist of a database, written by OpenROAD
# Taps, fillers and decaps have no function and no model, so they are left out.
write_netlist() {
  local design=$1 netlist=$2 threads=$3 script=${2%.v}_write.tcl
  cat > "$script" <<TCL
read_db {$design}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    set type [\$master getType]
    if {\$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* \$type]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical {$netlist}
TCL
  timeout 900 openroad -no_init -no_splash -threads "$threads" -exit "$script" > "${script%.tcl}.log" 2>&1 \
    || { cat "${script%.tcl}.log"; echo "$script_name: netlist not written" >&2; return 1; }
}
