#!/usr/bin/env bash
# ===========================================================================
# mutant_equiv.sh -- eqcheck proofs of mutants that change no port
# ===========================================================================
#
# tools/mutant_equiv.sh OUT_DIR

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 OUT_DIR" >&2
    exit 2
fi

# Patch, unit that holds it, claim, expected verdict. The control must be
# found different, or a pass of the others means nothing.
proofs=(
    "tap_decode_last_column   tap_decode  combinational  equivalent"
    "tap_decode_third_column  tap_decode  combinational  different"
    "att_filter_record_type   att_filter  reset          equivalent"
    "geometry_recip_shift     geometry    reset          equivalent"
)
budget=${MUTANT_BUDGET:-600}

root=$(pwd -P)
tools_dir=$(cd "$(dirname "$0")" && pwd -P)
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
tech_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

for file in design.json "$cell_lib" "$sram_lib" "$tech_lef" "$tools_dir/mutant_equiv.yaml"; do
    if [ ! -f "$file" ]; then
        echo "MUTANT PROOFS FAIL: missing $file"
        exit 1
    fi
done

# eqcheck refuses paths through a symbolic link, so everything runs in the
# resolved output folder.
rm -rf "$1"
mkdir -p "$1"
out_dir=$(cd "$1" && pwd -P)
summary=$out_dir/summary.txt
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

printf '%-26s %-12s %-14s %-11s %-11s %6s\n' patch unit claim expected outcome seconds > "$summary"
failed=0

for row in "${proofs[@]}"; do
    read -r name unit claim expected <<< "$row"
    work=$out_dir/$name
    inputs=$work/proof/inputs
    mkdir -p "$work/copy" "$inputs"

    # -----------------------------------------------------------------------
    # Mutated copy of the RTL
    # -----------------------------------------------------------------------

    cp -r rtl "$work/copy/rtl"
    if ! patch -p1 --no-backup-if-mismatch -d "$work/copy" < "tests/mutants/$name.patch" > "$work/patch.log" 2>&1; then
        cat "$work/patch.log"
        printf '%-26s %-12s %-14s %-11s %-11s %6s\n' "$name" "$unit" "$claim" "$expected" "no-patch" - >> "$summary"
        failed=1
        continue
    fi
    mutated_files=("${rtl_files[@]/#/$work/copy/}")

    # -----------------------------------------------------------------------
    # Reference of the unit and synthesis of its mutated copy
    # -----------------------------------------------------------------------

    gatesyn ref --top "$unit" --lib "$cell_lib" --lib "$sram_lib" \
        --findings "$inputs/reference.findings" -o "$inputs/reference.v" \
        "${rtl_files[@]}" > "$work/reference.log" 2>&1 \
        || { tail -20 "$work/reference.log"; echo "MUTANT PROOFS FAIL: no reference of $unit"; exit 1; }

    gatesyn --top "$unit" --lib "$cell_lib" --lib "$sram_lib" --lef "$tech_lef" \
        --registers keep --same-polarity --threads 3 --stages "$inputs/stages" \
        -o "$inputs/$unit.v" "${mutated_files[@]}" > "$work/synth.log" 2>&1 \
        || { tail -20 "$work/synth.log"; echo "MUTANT PROOFS FAIL: no netlist of $name"; exit 1; }

    # -----------------------------------------------------------------------
    # Job and proof
    # -----------------------------------------------------------------------

    sed -e "s|@UNIT@|$unit|g" -e "s|@CELL_LIB@|$cell_lib|g" -e "s|@SRAM_LIB@|$sram_lib|g" \
        -e "s|@BUDGET@|$budget|g" "$tools_dir/mutant_equiv.yaml" > "$work/proof/job.yaml"
    case $claim in
        combinational)
            # No registers: compared register by register from the first frame
            echo "registers:     paired" >> "$work/proof/job.yaml"
            ;;
        reset)
            # Both designs from the core reset on, registers free. The unit's
            # clock gates take scan_en as their test enable.
            cat >> "$work/proof/job.yaml" <<'JOB'
mode:          reset
registers:     free
reset:         {rst_n: 0}
reset_cycles:  2
clock:         ['clk']
constants:     {scan_en: 0}
JOB
            ;;
        *)
            echo "MUTANT PROOFS FAIL: unknown claim $claim"
            exit 1
            ;;
    esac

    cd "$work/proof"
    start=$(date +%s)
    status=0
    eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
    elapsed=$(( $(date +%s) - start ))
    cd "$root"

    echo "$name: $(grep -h "Verdict:" "$work/proof/eqcheck.out" | tail -1 | sed 's/.*Verdict: //' | cut -c1-200)"

    # Exit 0 is equivalent and 1 different. Exit 2 is no answer, which
    # passes neither way.
    case $status in
        0) outcome=equivalent ;;
        1) outcome=different ;;
        2) outcome=undecided ;;
        *) outcome=error-$status ;;
    esac
    printf '%-26s %-12s %-14s %-11s %-11s %6s\n' "$name" "$unit" "$claim" "$expected" "$outcome" "$elapsed" >> "$summary"
    if [ "$outcome" != "$expected" ]; then
        failed=1
    fi
done

cat "$summary"
if [ $failed -ne 0 ]; then
    echo "MUTANT PROOFS FAIL"
    exit 1
fi
echo "MUTANT PROOFS PASS"
