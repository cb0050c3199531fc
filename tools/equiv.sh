#!/bin/bash
# Prove a gate netlist equal to the RTL: tools/equiv.sh TOP NETLIST STAGES_DIR WORK_DIR FILE...
# EQUIV_CLOCKS names the clocks, EQUIV_CONSTANTS the inputs held (PORT=VALUE), EQUIV_BLACKBOX the
# modules compared at their pins, and EQUIV_TIED the MODULE/PIN inputs of such boxes that the
# netlist's copy ties low.
set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: tools/equiv.sh TOP NETLIST STAGES_DIR WORK_DIR FILE..." >&2
    exit 2
fi
top=$1
netlist=$2
stages=$3
work=$4
shift 4
root=$(pwd)
tools=$root/tools
: "${SYNTH:=gatesyn}" "${EQUIV:=eqcheck}" "${THREADS:=4}" "${EQUIV_WALL:=1800}" "${EQUIV_CLOCKS:=clk}"
: "${EQUIV_CONSTANTS:=scan_en=0}" "${EQUIV_BLACKBOX:=}" "${EQUIV_TIED:=}"

for input in "$netlist" "$stages" "$@"; do
    [ -e "$input" ] || { echo "equiv: missing $input" >&2; exit 2; }
done

# The checker refuses paths through a symbolic link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# slow corner libraries of every flavour, the SRAM last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)
    done
    libs+=("$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)
done
libs+=("$lib_dir/fakeram7_128x64.lib")
for lib in "${libs[@]}"; do
    [ -f "$lib" ] || { echo "equiv: missing library $lib" >&2; exit 2; }
done

# Reference without the scan outputs, which the RTL ties low and the layout stitches.
ref_libs=()
for lib in "${libs[@]}"; do ref_libs+=(--lib "$lib"); done
for box in $EQUIV_BLACKBOX; do ref_libs+=(--blackbox "$box"); done
"$SYNTH" ref --top "$top" "${ref_libs[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" -I rtl "$@"
python3 "$tools/drop_ports.py" "$netlist" "$work/in/net.v" "$top" scan_out
if [ -n "$EQUIV_TIED" ]; then
    python3 "$tools/tie_pins.py" "$work/in/net.v" "$work/in/net.v" $EQUIV_TIED
fi
cp -r "$stages" "$work/in/stages"

# An x in the RTL (a default arm, an undriven net) may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the reference has x or undriven values, so golden_x is dont_care"
fi

quoted_libs=$(printf "'%s', " "${libs[@]}")
quoted_clocks=$(printf "'%s', " $EQUIV_CLOCKS)
constants=""
for held in $EQUIV_CONSTANTS; do
    name=${held%%=*}
    case $name in *"["*) name="'$name'" ;; esac
    constants+="$name: ${held#*=}, "
done
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${quoted_libs%, }|" -e "s|@CLOCKS@|${quoted_clocks%, }|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$EQUIV_WALL|" \
    -e "s|@CONSTANTS@|${constants%, }|" \
    "$tools/equiv_job.yaml" > "$work/job.yaml"
# Several clocks need the pulse guard off, so glitches and crossings are left to the crossing check.
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# only exit 0 is a proof
cd "$work"
status=0
"$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|differ|refused' run.log | tail -5 || true
if [ $status -ne 0 ]; then
    echo "equiv: FAIL ($top, exit $status, see $work/run.log)" >&2
    exit 1
fi
echo "equiv: PASS ($top)"
