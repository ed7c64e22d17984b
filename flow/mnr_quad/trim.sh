#!/bin/bash
# ===========================================================================
# trim.sh   Trim the quadrant's clock balance with LVT pads
# ===========================================================================
# usage: trim.sh WORK ODB

set -euo pipefail
if [[ $# -ne 2 ]]; then
    echo "usage: trim.sh WORK ODB" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
work=$1
odb=$(realpath "$2")
if [[ ! -f $odb ]]; then
    echo "trim: no database $odb" >&2
    exit 1
fi
mkdir -p "$work"
work=$(realpath "$work")
spef=$work/mnr_quad.spef
rm -f "$work"/{before,after}_*.tsv "$work"/swaps.tsv "$work"/trimmed.odb "$spef"

# One openroad session
session() {
    local log=$1
    shift
    if ! timeout 1800 openroad -no_splash -no_init -threads 1 -exit "$@" > "$log" 2>&1; then
        echo "trim: session failed, see $log" >&2
        return 1
    fi
}

# One corner's figures
measure() {
    local corner=$1 database=$2 name=$3 steps=$4
    TRIM_CORNER=$corner TRIM_ODB=$database TRIM_SPEF=$spef TRIM_OUT=$work/$name.tsv TRIM_STEPS=$steps \
        session "$work/$name.log" "$here/trim_measure.tcl"
    if ! grep -q '^finished' "$work/$name.tsv"; then
        echo "trim: $work/$name.tsv is incomplete" >&2
        return 1
    fi
    grep '^trim_measure:' "$work/$name.log"
}

# Three corners side by side
measure_corners() {
    local database=$1 prefix=$2 steps=$3
    local pids=() corner corner_steps failed=0
    for corner in SS FF TT; do
        corner_steps=$steps
        if [[ $corner == TT ]]; then
            corner_steps=0
        fi
        measure "$corner" "$database" "${prefix}_$corner" "$corner_steps" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || failed=1
    done
    return $failed
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# Extracted as the flow's final report does, which gives sign-off's SPEF.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cat > "$work/extract.tcl" <<EOF
read_db $odb
source $here/final_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
EOF
session "$work/extract.log" "$work/extract.tcl"
if [[ ! -s $spef ]]; then
    echo "trim: extraction wrote no SPEF" >&2
    exit 1
fi

# ---------------------------------------------------------------------------
# Before the trim
# ---------------------------------------------------------------------------
measure_corners "$odb" before 1

# ---------------------------------------------------------------------------
# Choice
# ---------------------------------------------------------------------------
tclsh "$here/trim_decide.tcl" "$work/before_SS.tsv" "$work/before_FF.tsv" "$work/swaps.tsv" > "$work/decide.log"
grep -E '^trim_decide: ([0-9]+ rounds|link hold|SS|FF|[0-9]+ pads)' "$work/decide.log"

# ---------------------------------------------------------------------------
# Swaps on a copy
# ---------------------------------------------------------------------------
cat > "$work/apply.tcl" <<EOF
read_db $odb
source $here/trim_apply.tcl
write_db $work/trimmed.odb
EOF
TRIM_SWAPS=$work/swaps.tsv session "$work/apply.log" "$work/apply.tcl"
grep '^trim_apply:' "$work/apply.log"

# ---------------------------------------------------------------------------
# After the trim
# ---------------------------------------------------------------------------
# Same SPEF again, since a swap moves no wire.
measure_corners "$work/trimmed.odb" after 0

# ---------------------------------------------------------------------------
# Hold of the clk_core to clk_axi crossings and of single registers
# ---------------------------------------------------------------------------
# The ECO stage leaves these crossings out of its two-corner hold repair,
# since a generated clock's latency mixes the corners there. On run 39 one
# scan path from u_image_ram.ram_write_data[8] straight into
# u_axi_slave.command[0]'s scan input, a wire of two cells' length, missed
# by 20.5, 13.1 and 8.2 ps (slow, typical, fast) after the trim; with both
# registers on their RVT twins, which keep the footprint and the pins,
# the timer read +8.8, +4.3 and +0.8 ps. So where the worst such hold
# falls under TRIM_CROSSING_KEEP ps at any corner (the 5 ps guard band
# and 2 ps between machines, doc/specification.rst, section 9.6), its two
# registers, if LVT, become RVT, and the corners are measured again.
#
# The worst hold of any other path gets the same treatment at its launch
# register alone, where that register's worst setup path at SS has
# TRIM_REGISTER_ROOM ps to spare (a register with no path in the measure's
# window of 150 ps has more). On run 55 the ECO stage's estimate left
# u_distributor.config_data_east[31] into E0's config_data[31] over its
# 10 ps margin, and the extracted route read +1.11 ps at FF after the
# trim; with the register on its RVT twin the same database read +8.63 ps,
# and its setup into E0 stayed at +108.8 ps at SS. Three rounds at most.
crossing_keep=${TRIM_CROSSING_KEEP:-7.5}
register_room=${TRIM_REGISTER_ROOM:-20}
for round in 1 2 3; do
    crossing_regs=$(awk -F'\t' -v keep="$crossing_keep" -v room="$register_room" '
        FILENAME ~ /after_SS/ && $1 == "end" && $2 == "max" && $6 ~ /\// {
            name = $6; sub(/\/[^\/]*$/, "", name)
            if (!(name in setup) || $3 + 0 < setup[name]) { setup[name] = $3 + 0 }
        }
        $1 == "slack" && $2 == "core_axi_hold" && $3 < keep {
            for (i = 4; i <= 5; i++) { name = $i; sub(/\/[^\/]*$/, "", name); crossing[name] = 1 }
        }
        $1 == "slack" && $2 == "hold" && $3 < keep && $4 ~ /\// {
            name = $4; sub(/\/[^\/]*$/, "", name); single[name] = 1
        }
        END {
            for (name in crossing) { print name }
            for (name in single) {
                if (!(name in setup) || setup[name] >= room) { print name }
                else { printf "trim: %s keeps its flavour, setup at SS %s ps\n", name, setup[name] > "/dev/stderr" }
            }
        }' "$work"/after_{SS,FF,TT}.tsv | sort -u)
    if [[ -z $crossing_regs ]]; then
        break
    fi
    {
        echo "read_db $work/trimmed.odb"
        echo "set names {}"
        while read -r name; do
            printf 'lappend names {%s}\n' "$name"
        done <<< "$crossing_regs"
        cat "$here/trim_crossing.tcl"
    } > "$work/crossing.tcl"
    session "$work/crossing_$round.log" "$work/crossing.tcl"
    if ! grep -q '^crossing' "$work/crossing_$round.log"; then
        break
    fi
    awk -F'\t' '$1 == "crossing" { print $2 "\t" $3 "\tcrossing_hold" }' "$work/crossing_$round.log" >> "$work/swaps.tsv"
    echo "trim: round $round, $(grep -c crossing_hold "$work/swaps.tsv" || true) registers to RVT"
    TRIM_SWAPS=$work/swaps.tsv session "$work/apply.log" "$work/apply.tcl"
    grep '^trim_apply:' "$work/apply.log"
    measure_corners "$work/trimmed.odb" after 0
done

# ---------------------------------------------------------------------------
# Setup of paths through hold buffers
# ---------------------------------------------------------------------------
# Hold repair at two corners leaves some paths with chains of RVT buffers
# that are long at the fast corner and short at the slow one: on run 42,
# scan_in_east[3] into tile E0 missed setup at SS by 0.97 ps through five
# of them, with +37 ps of hold at FF. For each endpoint under
# TRIM_SETUP_MARGIN ps at SS, trim_setup.tcl swaps the slowest RVT buffers
# or inverters of its worst path to their LVT twins (at most
# TRIM_SETUP_STEPS an endpoint). Each swapped cell's worst hold path is
# then timed at SS, FF and TT in the functional and scan shift modes, and a
# swap whose hold falls under TRIM_HOLD_KEEP ps anywhere is left out. Both
# bars stand over the 5 ps guard bands (doc/specification.rst, section
# 9.6), by 3 ps of setup and by the 2 ps of hold between machines.
setup_margin=${TRIM_SETUP_MARGIN:-8}
setup_steps=${TRIM_SETUP_STEPS:-4}
hold_keep=${TRIM_HOLD_KEEP:-7.5}
rm -f "$work"/setup_*
awk -F'\t' -v margin="$setup_margin" '$1 == "end" && $2 == "max" && $3 < margin { print $7 }' \
    "$work/after_SS.tsv" | sort -u > "$work/setup_ends.txt"
echo "trim: $(wc -l < "$work/setup_ends.txt") endpoints under ${setup_margin} ps of setup at SS"
if [[ -s $work/setup_ends.txt ]]; then
    TRIM_TASK=choose TRIM_CORNER=SS TRIM_MODE=functional TRIM_ODB=$work/trimmed.odb TRIM_SPEF=$spef \
        TRIM_ENDS=$work/setup_ends.txt TRIM_OUT=$work/setup_choice.tsv \
        TRIM_SETUP_MARGIN=$setup_margin TRIM_SETUP_STEPS=$setup_steps \
        session "$work/setup_choose.log" "$here/trim_setup.tcl"
    if ! grep -q '^finished' "$work/setup_choice.tsv"; then
        echo "trim: $work/setup_choice.tsv is incomplete" >&2
        exit 1
    fi
    if grep -q '^setup' "$work/setup_choice.tsv"; then
        pids=()
        for corner in SS FF TT; do
            for mode in functional scan_shift; do
                TRIM_TASK=check TRIM_CORNER=$corner TRIM_MODE=$mode TRIM_ODB=$work/trimmed.odb \
                    TRIM_SPEF=$spef TRIM_SWAPS=$work/setup_choice.tsv \
                    TRIM_OUT=$work/setup_check_${corner}_$mode.tsv \
                    session "$work/setup_check_${corner}_$mode.log" "$here/trim_setup.tcl" &
                pids+=($!)
            done
        done
        failed=0
        for pid in "${pids[@]}"; do
            wait "$pid" || failed=1
        done
        for check in "$work"/setup_check_*.tsv; do
            if ! grep -q '^finished' "$check"; then
                failed=1
            fi
        done
        if [[ $failed -ne 0 ]]; then
            echo "trim: a hold check of the setup swaps failed" >&2
            exit 1
        fi
        # Worst hold of each swapped cell over the corners and modes
        awk -F'\t' -v keep="$hold_keep" '
            FILENAME ~ /setup_check_/ && $1 == "hold" {
                if ($3 == "none") { next }
                if (!($2 in worst) || $3 + 0 < worst[$2]) { worst[$2] = $3 + 0 }
            }
            FILENAME ~ /setup_choice/ && $1 == "setup" { order[++count] = $2; twin[$2] = $3 }
            END {
                for (i = 1; i <= count; i++) {
                    name = order[i]
                    hold = (name in worst) ? sprintf("%.2f", worst[name]) : "none"
                    if (name in worst && worst[name] < keep) {
                        printf "trim: %s left out, hold %s ps\n", name, hold > "/dev/stderr"
                        continue
                    }
                    printf "%s\t%s\tsetup_path\n", name, twin[name]
                }
            }
        ' "$work"/setup_check_*.tsv "$work/setup_choice.tsv" > "$work/setup_swaps.tsv"
        grep '^trim_setup:' "$work/setup_choose.log" | awk '$4 + 0 < 0' | head -20 || true
        echo "trim: $(grep -c '^setup' "$work/setup_choice.tsv") setup swaps chosen, $(wc -l < "$work/setup_swaps.tsv") kept"
        if [[ -s $work/setup_swaps.tsv ]]; then
            cat "$work/setup_swaps.tsv" >> "$work/swaps.tsv"
            TRIM_SWAPS=$work/swaps.tsv session "$work/apply.log" "$work/apply.tcl"
            grep '^trim_apply:' "$work/apply.log"
            measure_corners "$work/trimmed.odb" after 0
        fi
    fi
fi

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
awk -F'\t' '
    FNR == 1 {
        split(FILENAME, parts, "/")
        split(parts[length(parts)], name, /[_.]/)
        side = name[1]
        corner = name[2]
    }
    $1 == "skew"  { value[side, corner, "skew " $2] = $3 }
    $1 == "slack" { value[side, corner, $2] = $3 }
    END {
        rows = "skew clk_core:SS FF TT|skew clk_axi:SS|setup:SS|hold:SS FF TT|core_axi_hold:SS FF TT|axi_core_hold:SS FF TT"
        label["skew clk_core"] = "Port skew clk_core"
        label["skew clk_axi"]  = "Port skew clk_axi"
        label["setup"]         = "Worst setup"
        label["hold"]          = "Worst hold"
        label["core_axi_hold"] = "Hold clk_core to clk_axi"
        label["axi_core_hold"] = "Hold clk_axi to clk_core"
        printf "%-26s %-6s %9s %9s\n", "Figure (ps)", "Corner", "Before", "After"
        count = split(rows, row, "|")
        for (r = 1; r <= count; r++) {
            split(row[r], part, ":")
            corners = split(part[2], corner_list, " ")
            for (c = 1; c <= corners; c++) {
                before = value["before", corner_list[c], part[1]]
                after = value["after", corner_list[c], part[1]]
                if (before == "" || after == "") {
                    printf "trim: no %s figure at %s\n", part[1], corner_list[c] > "/dev/stderr"
                    missing = 1
                }
                printf "%-26s %-6s %9s %9s\n", label[part[1]], corner_list[c], before, after
            }
        }
        exit missing
    }
' "$work"/before_{SS,FF,TT}.tsv "$work"/after_{SS,FF,TT}.tsv | tee "$work/summary.txt"
