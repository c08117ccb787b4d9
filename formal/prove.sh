#!/bin/bash
# usage: prove.sh PROOF PATCH OUT TIMEOUT_S [CLAIM]
# prints PASS, CEX or FAIL (undecided, time-out or error) and exits with 0, 1 or 2
set -uo pipefail

proof=$1
patch=$2
out=$3
limit=$4
claim=${5:-equal at the compared outputs}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
mutant=$(basename "$patch" .patch)

report() {
    echo "$1  $mutant  $proof  $2  $((SECONDS - started)) s"
    exit "$3"
}

started=$SECONDS
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate" || report FAIL "cannot create $out" 2
cp "$root"/rtl/*.sv "$out/gold/"
cp "$root"/rtl/*.sv "$out/gate/"
patch -s -d "$out/gate" -p2 < "$patch" > "$out/patch.log" 2>&1 || report FAIL "patch does not apply, see $out/patch.log" 2
cp "$here/$proof.ys" "$here/$proof.sby" "$here"/*.sv "$out/"

cd "$out"
timeout "$limit" yosys -q -l miter.log "$proof.ys" > /dev/null 2>&1 || report FAIL "miter not built, see $out/miter.log" 2
remaining=$((limit - (SECONDS - started)))
[ "$remaining" -gt 0 ] || report FAIL "time-out building the miter" 2
timeout "$remaining" sby -f "$proof.sby" > sby.log 2>&1
status=$?
[ $status -ne 124 ] || report FAIL "time-out after $limit s, undecided" 2

# every task of the .sby must end in its own verdict
verdicts=$(grep -h "DONE (" */logfile.txt 2>/dev/null)
[ -n "$verdicts" ] || report FAIL "no verdict, see $out/sby.log" 2
if grep -q "DONE (PASS, rc=0)" <<< "$verdicts" && ! grep -vq "DONE (PASS, rc=0)" <<< "$verdicts"; then
    tasks=$(grep -c "" <<< "$verdicts")
    report PASS "$claim ($tasks of $tasks tasks passed)" 0
fi
trace=$(grep -h "counterexample trace" */logfile.txt | head -n 1 | sed 's/.*trace[^:]*: //')
[ -z "$trace" ] || report CEX "counterexample $out/$trace" 1
report FAIL "$(head -n 1 <<< "$verdicts" | sed 's/.*DONE/DONE/'), see $out/sby.log" 2
