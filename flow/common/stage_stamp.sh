#!/bin/bash
# ===========================================================================
# stage_stamp.sh   Rebuild flow stages by input content, not date
# ===========================================================================
# usage: stage_stamp.sh WORK_HOME DESIGN STAGE FILE...
# ORFS decides by file dates, and a fresh checkout dates every file anew.
# A stage whose inputs hash as before is touched, so that make keeps it.
# A stage whose inputs changed loses its results and those of every later
# stage. Call it for stages 1 to 6 in order.

set -euo pipefail

work=$1
design=$2
stage=$3
shift 3

results="$work/results/asap7/$design/base"
logs="$work/logs/asap7/$design/base"
mkdir -p "$results" "$logs"
stamp="$results/.inputs_$stage.sha"
current=$(cat "$@" | sha256sum | cut -d' ' -f1)

if [[ -f "$stamp" && "$(cat "$stamp")" == "$current" ]]; then
    shopt -s nullglob
    # ORFS remakes clock_period.txt from a newer SDC, and synthesis with it.
    extra=()
    if [[ $stage == 1 ]]; then
        extra=("$results"/clock_period.txt)
    fi
    for file in "${extra[@]}" "$results"/${stage}_* "$logs"/${stage}_*; do
        touch "$file"
    done
    exit 0
fi

for number in $(seq "$stage" 6); do
    rm -f "$results"/${number}_* "$logs"/${number}_* "$results"/.inputs_${number}.sha
done
echo "$current" > "$stamp"
echo "stage_stamp: $design stage $stage inputs changed, rebuilding from there"
