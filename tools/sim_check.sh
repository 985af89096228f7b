#!/usr/bin/env bash
# ===========================================================================
# sim_check.sh -- one self-checking testbench run in poppy
# ===========================================================================
#
# tools/sim_check.sh OUT_DIR TOP FILE... [+PLUSARG...]

set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 OUT_DIR TOP FILE... [+PLUSARG...]" >&2
    exit 2
fi
out_dir=$1
top=$2
shift 2

time_limit=${SIM_TIMEOUT:-1200}
threads=${SIM_THREADS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ---------------------------------------------------------------------------
# File list
# ---------------------------------------------------------------------------

rm -rf "$out_dir"
mkdir -p "$out_dir"
list=$out_dir/files.f
plusargs=()

# The kit's models are read in place: the clock gate cell in the RTL and
# every cell of a netlist, and the SRAM behind its wrapper.
printf '%s\n' "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" > "$list"
for argument in "$@"; do
    case $argument in
        +*) plusargs+=("$argument") ;;
        *)  echo "$argument" >> "$list" ;;
    esac
done
while read -r file; do
    if [ ! -f "$file" ]; then
        echo "SIM FAIL: missing $file"
        exit 1
    fi
done < "$list"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

# Cell models run with zero delay (-nospecify). The kit's timing checks at
# zero delay report every SRAM access as a hold failure.
start=$(date +%s%N)
status=0
timeout "$time_limit" poppy sim -f "$list" --top "$top" -nospecify \
    --threads "$threads" --build-threads "$threads" --seed 1 "${plusargs[@]}" \
    > "$out_dir/sim.log" 2>&1 || status=$?
elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))
elapsed=$(printf '%d.%03d' $((elapsed_ms / 1000)) $((elapsed_ms % 1000)))

grep -v "warning:" "$out_dir/sim.log" | tail -40
echo "poppy exit $status after $elapsed s" | tee "$out_dir/run_time.txt"

if [ $status -eq 124 ]; then
    echo "SIM FAIL: time-out after $time_limit s"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "SIM FAIL: exit $status"
    exit 1
fi

# A run that ends without the bench's own verdict has not checked anything.
if grep -q "FAIL" "$out_dir/sim.log" || ! grep -q "^[A-Z]* PASS" "$out_dir/sim.log"; then
    echo "SIM FAIL: no passing verdict in the log"
    exit 1
fi
