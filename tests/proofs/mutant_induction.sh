#!/usr/bin/env bash
# ===========================================================================
# mutant_induction.sh -- induction proofs of mutants 24 and 26
# ===========================================================================
#
# tests/proofs/mutant_induction.sh OUT_DIR

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 OUT_DIR" >&2
    exit 2
fi

# The job files name the patched units by this path.
mkdir -p "$1"
out_dir=$(cd "$1" && pwd -P)
if [ "$out_dir" != "$(cd build && pwd -P)/mutant_induction" ]; then
    echo "MUTANT INDUCTION FAIL: OUT_DIR must be build/mutant_induction"
    exit 1
fi

budget=${MUTANT_INDUCTION_BUDGET:-600}

# ---------------------------------------------------------------------------
# Patched units
# ---------------------------------------------------------------------------

units=(
    "att_filter_record_type      att_filter"
    "att_filter_record_type_cut  att_filter"
    "geometry_recip_shift        geometry"
    "geometry_recip_shift_29     geometry"
    "geometry_default_shift_29   geometry"
)

rm -rf "$out_dir/units" "$out_dir/runs"
mkdir -p "$out_dir/units" "$out_dir/runs"

for row in "${units[@]}"; do
    read -r name unit <<< "$row"
    copy=$out_dir/units/$name
    mkdir -p "$copy/rtl"
    cp "rtl/$unit.sv" "$copy/rtl/"
    if ! patch -p1 --no-backup-if-mismatch -d "$copy" < "tests/mutants/$name.patch" > "$copy/patch.log" 2>&1; then
        cat "$copy/patch.log"
        echo "MUTANT INDUCTION FAIL: $name does not apply"
        exit 1
    fi
    sed "s/^module $unit\$/module ${unit}_mutant/" "$copy/rtl/$unit.sv" > "$out_dir/units/$name.sv"
    if ! grep -q "^module ${unit}_mutant\$" "$out_dir/units/$name.sv"; then
        echo "MUTANT INDUCTION FAIL: no module $unit in $name"
        exit 1
    fi
done

# ---------------------------------------------------------------------------
# Proofs and their checks
# ---------------------------------------------------------------------------

# Job, task, expected status. A control must give a trace from reset (FAIL),
# and a proof without one of its invariants must fail its induction step
# (UNKNOWN), or a pass of the proofs means nothing.
runs=(
    "att_filter_record_type  proof          PASS"
    "att_filter_record_type  control        FAIL"
    "att_filter_record_type  control_ports  FAIL"
    "att_filter_record_type  drop_type      UNKNOWN"
    "att_filter_record_type  drop_busy      UNKNOWN"
    "geometry_recip_shift    proof          PASS"
    "geometry_recip_shift    control        FAIL"
    "geometry_recip_shift    control_recip  UNKNOWN"
    "geometry_recip_shift    drop_shift     UNKNOWN"
)

summary=$out_dir/summary.txt
printf '%-24s %-14s %-8s %-8s %6s\n' job task expected outcome seconds > "$summary"
failed=0

for row in "${runs[@]}"; do
    read -r job task expected <<< "$row"
    log=$out_dir/runs/${job}_$task.log
    start=$(date +%s)
    status=0
    (cd tests/proofs && timeout "$budget" sby -f -j 1 --prefix "$out_dir/runs/$job" "$job.sby" "$task") > "$log" 2>&1 || status=$?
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

    printf '%-24s %-14s %-8s %-8s %6s\n' "$job" "$task" "$expected" "$outcome" "$elapsed" >> "$summary"
    grep "summary: engine\|failed assertion\|successful proof" "$log" | sed 's/^SBY [0-9:]* \[[^]]*\] summary: */  /' | head -4 || true
    if [ "$outcome" != "$expected" ]; then
        failed=1
    fi
done

cat "$summary"
if [ $failed -ne 0 ]; then
    echo "MUTANT INDUCTION FAIL"
    exit 1
fi
echo "MUTANT INDUCTION PASS"
