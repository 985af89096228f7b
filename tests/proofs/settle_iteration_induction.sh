#!/usr/bin/env bash
# ===========================================================================
# settle_iteration_induction.sh -- induction proof of geometry's seed-2 mutant
# ===========================================================================
#
# tests/proofs/settle_iteration_induction.sh OUT_DIR

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 OUT_DIR" >&2
    exit 2
fi

mkdir -p "$1"
out_dir=$(cd "$1" && pwd -P)
budget=${MUTANT_INDUCTION_BUDGET:-1200}
job=geometry_settle_iteration

# ---------------------------------------------------------------------------
# Sources and the patched units
# ---------------------------------------------------------------------------

src=$out_dir/src
rm -rf "$src" "$out_dir/runs" "$out_dir/units"
mkdir -p "$src" "$out_dir/runs"

for file in monoceros_pkg clock_gate gated_register geometry_multiplier geometry; do
    cp "rtl/$file.sv" "$src/"
done
cp tb/clock_gate_cell.sv tests/proofs/transparent_latch.v tests/proofs/geometry_miter.sv "tests/proofs/$job.sby" "$src/"

# The mutant and its control, each renamed to the miter's second copy
for name in "$job" "${job}_reset_one"; do
    copy=$out_dir/units/$name
    mkdir -p "$copy/rtl"
    cp rtl/geometry.sv "$copy/rtl/"
    if ! patch -p1 --no-backup-if-mismatch -d "$copy" < "tests/mutants/$name.patch" > "$copy/patch.log" 2>&1; then
        cat "$copy/patch.log"
        echo "SETTLE ITERATION INDUCTION FAIL: $name does not apply"
        exit 1
    fi
    sed 's/^module geometry$/module geometry_mutant/' "$copy/rtl/geometry.sv" > "$src/$name.sv"
    if ! grep -q '^module geometry_mutant$' "$src/$name.sv"; then
        echo "SETTLE ITERATION INDUCTION FAIL: no module geometry in $name"
        exit 1
    fi
done

# ---------------------------------------------------------------------------
# Proofs and their checks
# ---------------------------------------------------------------------------

# Task and expected status. The control must give a trace from reset (FAIL),
# and the proof without its invariant must fail its induction step
# (UNKNOWN), or a pass of the proof means nothing.
runs=(
    "proof           PASS"
    "control         FAIL"
    "drop_iteration  UNKNOWN"
)

summary=$out_dir/summary.txt
printf '%-28s %-16s %-8s %-8s %6s\n' job task expected outcome seconds > "$summary"
failed=0

for row in "${runs[@]}"; do
    read -r task expected <<< "$row"
    log=$out_dir/runs/${job}_$task.log
    start=$(date +%s)
    status=0
    (cd "$src" && timeout "$budget" sby -f -j 1 --prefix "$out_dir/runs/$job" "$job.sby" "$task") > "$log" 2>&1 || status=$?
    elapsed=$(( $(date +%s) - start ))

    outcome=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
    if [ $status -eq 124 ]; then
        outcome=TIMEOUT
    elif [ -z "$outcome" ]; then
        outcome=ERROR
    fi

    # An undecided run counts only where the induction step itself failed
    if [ "$outcome" = UNKNOWN ] && ! grep -q "returned FAIL for induction" "$log"; then
        outcome=UNDECIDED
    fi

    printf '%-28s %-16s %-8s %-8s %6s\n' "$job" "$task" "$expected" "$outcome" "$elapsed" >> "$summary"
    grep "summary: engine\|failed assertion\|successful proof" "$log" | sed 's/^SBY [0-9:]* \[[^]]*\] summary: */  /' | head -4 || true
    if [ "$outcome" != "$expected" ]; then
        failed=1
    fi
done

cat "$summary"
if [ $failed -ne 0 ]; then
    echo "SETTLE ITERATION INDUCTION FAIL"
    exit 1
fi
echo "SETTLE ITERATION INDUCTION PASS"
