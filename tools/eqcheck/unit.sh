#!/usr/bin/env bash
# Equivalence of one unit of the working tree's RTL with the same unit at BASE
# Usage: tools/eqcheck/unit.sh UNIT BASE BUILD_DIR CLAIM CONTROL_RULE EFFORT THREADS BUDGET_S [PATCH]
# Exit as eqcheck's, 124 on the time-out, and 10 where an input is missing
set -u -o pipefail

if [ $# -lt 8 ]; then
    echo "usage: $0 UNIT BASE BUILD_DIR CLAIM CONTROL_RULE EFFORT THREADS BUDGET_S [PATCH]" >&2
    exit 10
fi

unit=$1
base=$2
build=$3
claim=$4
control_rule=$5
effort=$6
threads=$7
budget=$8
patch=${9:-}

here=$(pwd)
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

fail() {
    echo "eqcheck-unit: $unit: $*" >&2
    mkdir -p "$build"
    printf "%s %s %s: FAIL (%s)\n" "$unit" "$base" "$claim" "$*" > "$build/summary.txt"
    exit 10
}

# Inputs
case $claim in
    paired|replace) ;;
    *) fail "EQ_UNIT_CLAIM is '$claim', not paired or replace" ;;
esac
case $control_rule in
    on|off) ;;
    *) fail "EQ_UNIT_CONTROL_RULE is '$control_rule', not on or off" ;;
esac
for lib in "${libs[@]}"; do
    test -f "$lib" || fail "no library $lib"
done
git rev-parse --verify --quiet "$base^{commit}" > /dev/null || fail "no revision $base"
test -z "$patch" || test -f "$patch" || fail "no patch $patch"
test -f "rtl/$unit.sv" || fail "no rtl/$unit.sv in the working tree"

rm -rf "$build"
mkdir -p "$build/base" "$build/impl" "$build/synth" "$build/run/in"
build=$(realpath "$build")

# Reference: the RTL at BASE, straight from git
git archive "$base" rtl | tar -x -C "$build/base" || fail "git archive of rtl/ at $base failed"
test -f "$build/base/rtl/$unit.sv" || fail "no rtl/$unit.sv at $base"
base_files=$(ls "$build"/base/rtl/*.sv)

# Implementation: a copy of the working tree's RTL, with the patch if given
cp -r rtl "$build/impl/rtl"
if [ -n "$patch" ]; then
    patch -p1 -s -d "$build/impl" < "$patch" || fail "$patch does not apply"
fi
impl_files=$(ls "$build"/impl/rtl/*.sv)

gatesyn ports --top "$unit" -o "$build/base/ports.json" $base_files > "$build/ports.log" 2>&1 \
    || fail "gatesyn ports failed at $base (ports.log)"
gatesyn ref --top "$unit" $(printf -- "--lib %s " "${libs[@]}") \
    --findings "$build/run/in/ref.findings" -o "$build/run/in/ref.v" $base_files > "$build/ref.log" 2>&1 \
    || fail "gatesyn ref failed at $base (ref.log)"

start=$(date +%s%N)
gatesyn --run-record "$build/synth/record.json" "$here/tools/synth_unit.tcl" "$unit" "$build/synth" \
    "$threads" "$effort" $impl_files > "$build/synth.log" 2>&1 \
    || fail "synthesis failed (synth.log)"
synth_ms=$(( ($(date +%s%N) - start) / 1000000 ))
test -f "$build/synth/stages/hints.lec" || fail "synthesis wrote no stages"

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/ below it
cp "$build/synth/$unit.v" "$build/run/in/netlist.v"
cp -r "$build/synth/stages" "$build/run/in/stages"
python3 "$here/tools/eqcheck/unit_job.py" "$build/base/ports.json" --top "$unit" --claim "$claim" \
    --control-rule "$control_rule" \
    $(printf -- "--lib %s " "${libs[@]}") --threads "$threads" --budget "$budget" > "$build/run/job.yaml" \
    || fail "no job file"

# The outer time-out backs up the checker's own budget
cd "$build/run"
start=$(date +%s%N)
timeout --kill-after=30 $(( budget + 120 )) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
check_ms=$(( ($(date +%s%N) - start) / 1000000 ))
verdict=$(grep -o "Verdict: [A-Z-]*" eqcheck.out | tail -1 | cut -d' ' -f2)

case $status in
    0) result=PASS ;;
    1) result="FAIL not equivalent" ;;
    2) result="FAIL no answer" ;;
    124|137) result="FAIL time-out after $(( budget + 120 )) s"; verdict=none ;;
    *) result="FAIL checker exit $status" ;;
esac
revision=$(git -C "$here" rev-parse --short HEAD)
git -C "$here" diff --quiet HEAD -- rtl || revision="$revision+changes"
test -z "$patch" || revision="$revision+$(basename "$patch")"
printf "%s %s..%s %s, control rule %s: %s, verdict %s, exit %d, synthesis %d.%d s, check %d.%d s\n" \
    "$unit" "$base" "$revision" "$claim" "$control_rule" "$result" "${verdict:-none}" "$status" \
    $(( synth_ms / 1000 )) $(( synth_ms % 1000 / 100 )) $(( check_ms / 1000 )) $(( check_ms % 1000 / 100 )) \
    | tee "$build/summary.txt"
grep -E "Verdict|diagnosis" eqcheck.out | cut -c1-400
exit $status
