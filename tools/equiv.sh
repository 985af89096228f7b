#!/usr/bin/env bash
# ===========================================================================
# equiv.sh -- placed netlist against the RTL with eqcheck
# ===========================================================================
#
# tools/equiv.sh TOP RTL_LIST NETLIST STAGES_DIR OUT_DIR

set -euo pipefail

if [ $# -ne 5 ]; then
    echo "usage: $0 TOP RTL_LIST NETLIST STAGES_DIR OUT_DIR" >&2
    exit 2
fi
design=$1
rtl_list=$2
netlist=$3
stages=$4
out_dir=$5

tools_dir=$(cd "$(dirname "$0")" && pwd -P)
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

for file in "$rtl_list" "$netlist" "$stages/hints.lec" "$cell_lib" "$sram_lib"; do
    if [ ! -f "$file" ]; then
        echo "EQUIV FAIL: missing $file"
        exit 1
    fi
done

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved output folder with the inputs below it.
rm -rf "$out_dir"
mkdir -p "$out_dir/inputs"
out_dir=$(cd "$out_dir" && pwd -P)
inputs=$out_dir/inputs

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

# The RTL ties scan_out to zero and the chains drive it only after the
# stitch, so the port leaves both sides of the comparison.
mapfile -t rtl_files < "$rtl_list"
gatesyn ref --top "$design" --lib "$cell_lib" --lib "$sram_lib" \
    --remove-port scan_out --findings "$inputs/reference.findings" \
    -o "$inputs/reference.v" "${rtl_files[@]}" > "$out_dir/reference.log" 2>&1 \
    || { tail -20 "$out_dir/reference.log"; echo "EQUIV FAIL: no reference"; exit 1; }

# ---------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ---------------------------------------------------------------------------

python3 - "$netlist" "$inputs/$design.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("EQUIV FAIL: the netlist has no port scan_out")
kept = ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("EQUIV FAIL: no declaration of scan_out in the netlist")
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$stages" "$inputs/stages"

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

sed -e "s|@DESIGN@|$design|g" -e "s|@CELL_LIB@|$cell_lib|g" -e "s|@SRAM_LIB@|$sram_lib|g" \
    "$tools_dir/equiv.yaml" > "$out_dir/job.yaml"

cd "$out_dir"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))

grep -h "Verdict:" eqcheck.out || tail -5 eqcheck.out
echo "eqcheck exit $status after $elapsed s"

# Exit 2 (no answer, also at the time budget) is a failure as well.
if [ $status -ne 0 ]; then
    echo "EQUIV FAIL"
    exit 1
fi
echo "EQUIV PASS"
