#!/bin/bash
# ----------------------------------------------------------------------------
# wire_rc_compare.sh    global-route estimate against extraction, both RC sets
# ----------------------------------------------------------------------------
# Usage: scripts/wire_rc_compare.sh OUT GRT.odb ROUTED.odb ROUTED.spef [GRT.odb ROUTED.odb ROUTED.spef]
# The SDC written beside GRT.odb is timed too. The optional second triple, another build of the
# design, is timed at the slow corner and both corners only.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "$1")
shift
mkdir -p "$out"
export WIRE_RC_SDC=$root/constraints/func.sdc

session() {
    local name=$1 corner=$2 database=$3 spef=$4 rc_file=$5 sdc=${6:-$WIRE_RC_SDC} order=${7:-}
    (
        export WIRE_RC_DATABASE=$database WIRE_RC_CORNER=$corner WIRE_RC_OUT=$out/$name WIRE_RC_SDC=$sdc
        if [ "$order" = sdc_first ]; then export WIRE_RC_SDC_FIRST=1; fi
        if [ "$spef" != none ]; then export WIRE_RC_SPEF=$spef; fi
        if [ "$rc_file" != none ]; then export WIRE_RC_FILE=$rc_file; fi
        if [ "$corner" = slow ] && [ "$spef" = none ]; then export WIRE_RC_WRITE_SPEF=1; fi
        openroad -exit -no_init -no_splash -threads 2 "$root/scripts/wire_rc_compare.tcl" \
            > "$out/$name.log" 2>&1
    )
}

routes() {
    openroad -python -exit -no_splash "$root/scripts/wire_rc_routes.py" "$1" "$out/routed.csv" \
        > "$out/routes.log" 2>&1
}

layers() {
    WIRE_RC_DATABASE=$1 WIRE_RC_OUT=$out/layers \
        openroad -exit -no_init -no_splash -threads 2 "$root/scripts/wire_rc_layers.tcl" \
        > "$out/layers.log" 2>&1
}

# Queue of sessions, two at a time with two threads each
queue=()
for corner in slow fast both; do
    queue+=("session platform_$corner $corner $1 none none")
    queue+=("session wire_rc_$corner $corner $1 none $root/flow/wire_rc.tcl")
    queue+=("session extracted_$corner $corner $2 $3 none")
done
# The global-route stage's own SDC, whose port budgets keep the reference registers chosen
# at the clock stage
written=${1%.odb}.sdc
queue+=("session platform_written both $1 none none $written")
queue+=("session wire_rc_written both $1 none $root/flow/wire_rc.tcl $written")
queue+=("session extracted_written both $2 $3 none $written")
queue+=("session extracted_sdc_first both $2 $3 none $WIRE_RC_SDC sdc_first")
queue+=("routes $2" "layers $1")
if [ $# -ge 6 ]; then
    for corner in slow both; do
        queue+=("session check_platform_$corner $corner $4 none none")
        queue+=("session check_wire_rc_$corner $corner $4 none $root/flow/wire_rc.tcl")
        queue+=("session check_extracted_$corner $corner $5 $6 none")
    done
fi

running=0
for job in "${queue[@]}"; do
    # shellcheck disable=SC2086
    $job &
    running=$((running + 1))
    if [ $running -ge 2 ]; then
        wait -n
        running=$((running - 1))
    fi
done
while [ $running -gt 0 ]; do
    wait -n
    running=$((running - 1))
done

"$PYTHON_EXE" "$root/scripts/wire_rc_tables.py" "$out" "$3" "$written" | tee "$out/tables.txt"
