#!/usr/bin/env bash
# ===========================================================================
# mbist_status_induction.sh -- two-clock induction proof of the seed-2 mutant
# ===========================================================================
#
# tests/proofs/mbist_status_induction.sh OUT_DIR

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 OUT_DIR" >&2
    exit 2
fi

mkdir -p "$1"
out_dir=$(cd "$1" && pwd -P)
budget=${MUTANT_INDUCTION_BUDGET:-600}
job=mbist_ctrl_clear_bit1

# ---------------------------------------------------------------------------
# Sources, tie cells and the patched sequencer
# ---------------------------------------------------------------------------

src=$out_dir/src
rm -rf "$src" "$out_dir/runs" "$out_dir/mutant"
mkdir -p "$src" "$out_dir/runs" "$out_dir/mutant/rtl"

for file in monoceros_pkg sync_2ff reset_sync clock_gate revision_cells reg_file reg_port mbist_ctrl; do
    cp "rtl/$file.sv" "$src/"
done
cp tb/clock_gate_cell.sv tests/proofs/transparent_latch.v tests/proofs/mbist_status_miter.sv "tests/proofs/$job.sby" "$src/"

# The revision field's tie cells are read from the kit's own models.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sed -n '/^module sg13g2_tiehi\b/,/^endmodule/p;/^module sg13g2_tielo\b/,/^endmodule/p' "$cells" > "$src/tie_cells.v"
if [ "$(grep -c '^module' "$src/tie_cells.v")" -ne 2 ]; then
    echo "MBIST STATUS INDUCTION FAIL: no tie cell models in $cells"
    exit 1
fi

cp rtl/mbist_ctrl.sv "$out_dir/mutant/rtl/"
if ! patch -p1 --no-backup-if-mismatch -d "$out_dir/mutant" < "tests/mutants/$job.patch" > "$out_dir/mutant/patch.log" 2>&1; then
    cat "$out_dir/mutant/patch.log"
    echo "MBIST STATUS INDUCTION FAIL: $job does not apply"
    exit 1
fi
sed 's/^module mbist_ctrl$/module mbist_ctrl_mutant/' "$out_dir/mutant/rtl/mbist_ctrl.sv" > "$src/mbist_ctrl_mutant.sv"
if ! grep -q '^module mbist_ctrl_mutant$' "$src/mbist_ctrl_mutant.sv"; then
    echo "MBIST STATUS INDUCTION FAIL: no module mbist_ctrl in $job"
    exit 1
fi

# ---------------------------------------------------------------------------
# Proofs and their checks
# ---------------------------------------------------------------------------

# Task and expected status. The control must give a trace from reset (FAIL),
# an accepted start must be reachable in function mode (FAIL), and a proof
# without one of its invariants must fail its induction step (UNKNOWN), or a
# pass of the proofs means nothing.
runs=(
    "proof            PASS"
    "proof_test       PASS"
    "control_short    FAIL"
    "reach_start      FAIL"
    "drop_start       UNKNOWN"
    "drop_phase       UNKNOWN"
    "drop_sync_fill   UNKNOWN"
    "drop_core_reset  UNKNOWN"
)

summary=$out_dir/summary.txt
printf '%-24s %-16s %-8s %-8s %6s\n' job task expected outcome seconds > "$summary"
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

    printf '%-24s %-16s %-8s %-8s %6s\n' "$job" "$task" "$expected" "$outcome" "$elapsed" >> "$summary"
    grep "summary: engine\|failed assertion\|successful proof" "$log" | sed 's/^SBY [0-9:]* \[[^]]*\] summary: */  /' | head -4 || true
    if [ "$outcome" != "$expected" ]; then
        failed=1
    fi
done

cat "$summary"
if [ $failed -ne 0 ]; then
    echo "MBIST STATUS INDUCTION FAIL"
    exit 1
fi
echo "MBIST STATUS INDUCTION PASS"
