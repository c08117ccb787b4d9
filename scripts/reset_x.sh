#!/bin/bash
# usage: reset_x.sh [SOURCE_ROOT] [OUT]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=${1:-$root}
out=${2:-$root/build/own/reset_x}
mkdir -p "$out" && out=$(cd "$out" && pwd)

fail() {
    echo "FAIL  reset_x  $1"
    exit 1
}

# sources: the design's RTL, the kit's SRAM models (FUNCTIONAL) and its clock gate cell
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source_root/design.json") ||
    fail "cannot read $source_root/design.json"
pdk=${PDK_ROOT:-/opt/pdk}
sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
for file in $models; do
    [ -r "$file" ] || fail "missing $file"
done

started=$SECONDS
(cd "$source_root" && iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x.vvp" \
    "$root/scripts/reset_x_tb.sv" $files $models) > "$out/compile.log" 2>&1 ||
    fail "iverilog failed, see $out/compile.log"

timeout 1800 vvp -n "$out/reset_x.vvp" "+period_ns=${CORE_PERIOD_NS:?the core period of the grade}" > "$out/sim.log" 2>&1
status=$?
grep "^reset_x:" "$out/sim.log"
echo "reset_x: $((SECONDS - started)) s"
[ $status -eq 0 ] || fail "vvp exit $status, see $out/sim.log"
verdict=$(grep "^RESET_X" "$out/sim.log")
[ "$verdict" = "RESET_X PASS" ] || fail "see $out/sim.log"
echo "PASS  reset_x  no unknown control output after the resets"
