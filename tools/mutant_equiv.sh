#!/bin/bash
# Equivalence of a changed copy of the RTL with the original, one unit at a time.
#   tools/mutant_equiv.sh unit TOP UNIT_DIR FILE...            synthesizes the original unit and proves it
#   tools/mutant_equiv.sh prove TOP UNIT_DIR WORK_DIR FILE...  proves the RTL in FILE... against that netlist
# Both proofs start from a reset of rst_n and compare every output port in every cycle after it.
# Exit code: 0 proved, 1 the designs differ, 2 no answer within the budget, 3 or more the run failed.
set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: tools/mutant_equiv.sh unit TOP UNIT_DIR FILE... | prove TOP UNIT_DIR WORK_DIR FILE..." >&2
    exit 3
fi
command=$1
top=$2
unit=$3
shift 3
: "${SYNTH:=gatesyn}" "${EQUIV:=eqcheck}" "${THREADS:=4}" "${MUTANT_WALL:=900}" "${MUTANT_RESET_CYCLES:=4}"
tools=$(cd "$(dirname "$0")" && pwd)

# slow corner libraries, the SRAM last because the first file sets the time unit
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)
    done
    libs+=("$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)
done
libs+=("$lib_dir/fakeram7_128x64.lib")
lib_options=()
for lib in "${libs[@]}"; do
    [ -f "$lib" ] || { echo "mutant_equiv: missing library $lib" >&2; exit 3; }
    lib_options+=(--lib "$lib")
done

# prove WORK GOLDEN_FILE...: the golden is the RTL given, the candidate the unit's netlist
prove() {
    local work=$1
    shift
    for input in "$unit/net.v" "$unit/stages" "$@"; do
        [ -e "$input" ] || { echo "mutant_equiv: missing $input" >&2; return 3; }
    done

    # The checker refuses paths through a symbolic link and inputs in its working folder.
    mkdir -p "$work"
    work=$(readlink -f "$work")
    rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
    mkdir -p "$work/in"
    "$SYNTH" ref --top "$top" "${lib_options[@]}" --findings "$work/in/findings.txt" -o "$work/in/golden.v" \
        "$@" > "$work/ref.log" 2>&1 || { tail -n 5 "$work/ref.log" >&2; return 3; }
    cp "$unit/net.v" "$work/in/net.v"
    cp -r "$unit/stages" "$work/in/stages"

    # An x in the RTL (a default arm, an undriven net) may take any value in the netlist.
    local golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
        golden_x=dont_care
    fi

    local quoted_libs
    quoted_libs=$(printf "'%s', " "${libs[@]}")
    sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${quoted_libs%, }|" -e "s|@CYCLES@|$MUTANT_RESET_CYCLES|" \
        -e "s|@GOLDEN_X@|$golden_x|" \
        -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$MUTANT_WALL|" \
        "$tools/mutant_equiv_job.yaml" > "$work/job.yaml"

    local status=0
    (cd "$work" && "$EQUIV" --config job.yaml > run.log 2>&1) || status=$?
    grep -E 'Verdict' "$work/run.log" | tail -n 1 | sed 's/^.*\] //'
    return $status
}

case $command in
    unit)
        mkdir -p "$unit"
        unit=$(readlink -f "$unit")
        rm -rf "$unit/stages" "$unit/net.v"
        "$SYNTH" "$tools/mutant_unit.tcl" "$top" "$unit" "$@" > "$unit/synth.log" 2>&1 \
            || { tail -n 5 "$unit/synth.log" >&2; exit 3; }
        prove "$unit/equiv" "$@"
        exit $?
        ;;
    prove)
        work=$1
        shift
        prove "$work" "$@"
        exit $?
        ;;
    *)
        echo "mutant_equiv: unknown command $command" >&2
        exit 3
        ;;
esac
