#!/bin/bash
# ===========================================================================
# eco.sh   Hold repair of the routed tile
# ===========================================================================
# usage: eco.sh WORK IN_ODB OUT_ODB

set -euo pipefail
if [[ $# -ne 3 ]]; then
    echo "usage: eco.sh WORK IN_ODB OUT_ODB" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
work=$1
odb=$(realpath "$2")
out=$3
if [[ ! -f $odb ]]; then
    echo "eco: no database $odb" >&2
    exit 1
fi
mkdir -p "$work"
work=$(realpath "$work")

# Done before on the same inputs
key=$( (cat "$odb" "$here/eco.sh" "$here/eco_hold.tcl" "$here/../../constraints/mnr_tile.sdc") | sha256sum | cut -d' ' -f1)
if [[ -f $work/key && $(cat "$work/key") == "$key" && -s $work/repaired.odb ]]; then
    echo "eco: inputs as before, $work/repaired.odb kept"
    cp "$work/repaired.odb" "$out"
    exit 0
fi
rm -f "$work"/*.odb "$work"/*.spef "$work/key"

# One openroad session
session() {
    local log=$1
    shift
    if ! timeout 3600 openroad -no_splash -no_init -threads 1 -exit "$@" > "$log" 2>&1; then
        echo "eco: session failed, see $log" >&2
        return 1
    fi
}

# Extracted as the flow's final report does
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cat > "$work/extract.tcl" <<END
read_db $odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $work/routed.spef
END
session "$work/extract.log" "$work/extract.tcl"
if [[ ! -s $work/routed.spef ]]; then
    echo "eco: extraction of $odb wrote no SPEF" >&2
    exit 1
fi

ECO_ODB=$odb ECO_SPEF=$work/routed.spef ECO_OUT=$work/repaired.odb \
    session "$work/repair.log" "$here/eco_hold.tcl"
if [[ ! -s $work/repaired.odb ]]; then
    echo "eco: the repair wrote no database" >&2
    exit 1
fi
grep -E '^eco_hold:' "$work/repair.log" | grep -v 'keeps its flavour' | tail -6
cp "$work/repaired.odb" "$out"
echo "$key" > "$work/key"
