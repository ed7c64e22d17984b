#!/bin/bash
# ===========================================================================
# split.sh   Buffers that split long nets, after the detour
# ===========================================================================
# usage: split.sh WORK ODB

set -euo pipefail
if [[ $# -ne 2 ]]; then
    echo "usage: split.sh WORK ODB" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
work=$1
odb=$(realpath "$2")
threads=${SPLIT_THREADS:-8}
if [[ ! -f $odb ]]; then
    echo "split: no database $odb" >&2
    exit 1
fi
mkdir -p "$work"
work=$(realpath "$work")

tile_views=${TILE_VIEWS:-$here/../../build/mnr_tile/views}
key=$( (cat "$odb" "$here/split.sh" "$here/eco_split.tcl" "$here/trim_load.tcl" "$here/final_rc.tcl" \
      "$here/../../constraints/mnr_quad_functional.sdc" "$here/../../constraints/mnr_quad_common.sdc" \
      "$tile_views"/*.lib) | sha256sum | cut -d' ' -f1)
if [[ -f $work/key && $(cat "$work/key") == "$key" && -s $work/split.odb ]]; then
    echo "split: inputs as before, $work/split.odb kept"
    cp "$work/split.odb" "$odb"
    exit 0
fi
rm -f "$work"/*.odb "$work"/*.spef "$work"/*.txt "$work/key"

session() {
    local log=$1
    shift
    if ! timeout 7200 openroad -no_splash -no_init -threads "$threads" -exit "$@" > "$log" 2>&1; then
        echo "split: session failed, see $log" >&2
        return 1
    fi
}

# Extracted as the flow's final report does
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cat > "$work/extract.tcl" <<END
read_db $odb
source $here/final_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $work/routed.spef
END
session "$work/extract.log" "$work/extract.tcl"
if [[ ! -s $work/routed.spef ]]; then
    echo "split: extraction wrote no SPEF for $odb" >&2
    exit 1
fi

# Clock pins at TT, then the buffers at SS
SPLIT_STEP=clock SPLIT_OUT=$work/clock_pins.txt TRIM_CORNER=TT TRIM_ODB=$odb TRIM_SPEF=$work/routed.spef \
    session "$work/clock.log" "$here/eco_split.tcl"
if [[ ! -f $work/clock_pins.txt ]]; then
    echo "split: no list of clock pins" >&2
    exit 1
fi
SPLIT_STEP=insert SPLIT_OUT=$work/split.odb SPLIT_CLOCK_PINS=$work/clock_pins.txt SPLIT_THREADS=$threads \
    TRIM_CORNER=SS TRIM_ODB=$odb TRIM_SPEF=$work/routed.spef session "$work/split.log" "$here/eco_split.tcl"
if [[ ! -s $work/split.odb ]]; then
    echo "split: no database written" >&2
    exit 1
fi
grep -E '^split:|DRT-0199' "$work/split.log" | tail -12
cp "$work/split.odb" "$odb"
echo "$key" > "$work/key"
