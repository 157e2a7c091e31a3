#!/bin/sh
# proves the issue unit of CHANGED_DIR equal at its outputs to that of REFERENCE_DIR; usage:
# checks/issue_ports.sh REFERENCE_DIR CHANGED_DIR OUT_DIR [ICG_MODEL]
here=$(cd "$(dirname "$0")" && pwd)
limit=${ISSUE_PORTS_TIMEOUT:-900}

fail() {
  echo "issue_ports: $*"
  exit 1
}

[ $# -eq 3 ] || [ $# -eq 4 ] || fail "usage: $0 REFERENCE_DIR CHANGED_DIR OUT_DIR [ICG_MODEL]"
reference=$1
changed=$2
out=$3
cell=${4:-${ICG_MODEL:-$here/../tb/cells/ICGx4_ASAP7_75t_L.sv}}

for file in "$reference/wfu_issue.sv" "$reference/wfu_pkg.sv" "$changed/wfu_issue.sv" \
            "$changed/wfu_pkg.sv" "$changed/wfu_clock_gate.sv" "$cell" \
            "$here/issue_ports.sv" "$here/issue_ports.sby"; do
  [ -f "$file" ] || fail "missing $file"
done
command -v sby > /dev/null || fail "sby not found"

# Both units are read with one package, so a package change is outside what this proves.
cmp -s "$reference/wfu_pkg.sv" "$changed/wfu_pkg.sv" || fail "wfu_pkg.sv differs between the two versions"

# inputs
mkdir -p "$out" || fail "cannot make $out"
rm -rf "$out/issue_ports"
cp "$changed/wfu_issue.sv" "$changed/wfu_pkg.sv" "$changed/wfu_clock_gate.sv" "$out/" || fail "cannot copy the changed unit"
cp "$cell" "$out/ICGx4_ASAP7_75t_L.sv" || fail "cannot copy $cell"
cp "$here/issue_ports.sv" "$here/issue_ports.sby" "$out/" || fail "cannot copy the check"

# reference renamed
sed -e 's/^module wfu_issue$/module wfu_issue_reference/' \
    -e 's/^module wfu_issue\([^A-Za-z0-9_$]\)/module wfu_issue_reference\1/' \
    "$reference/wfu_issue.sv" > "$out/wfu_issue_reference.sv" || fail "cannot copy the reference unit"
[ "$(grep -cE '^module wfu_issue_reference([^A-Za-z0-9_$]|$)' "$out/wfu_issue_reference.sv")" = 1 ] \
  || fail "cannot rename the reference module"

# proof
start=$(date +%s)
(cd "$out" && timeout -k 30 "$limit" sby -f issue_ports.sby > issue_ports.log 2>&1)
rc=$?
seconds=$(($(date +%s) - start))
status=$(cat "$out/issue_ports/status" 2> /dev/null)

case "$rc:$status" in
  0:PASS*)
    echo "issue_ports: PASS in ${seconds} s"
    exit 0
    ;;
  124:* | 137:*)
    fail "no result within ${limit} s"
    ;;
  *:FAIL*)
    trace=$(ls "$out"/issue_ports/engine_*/trace*.vcd 2> /dev/null | head -1)
    fail "FAIL, counterexample in ${trace:-$out/issue_ports}"
    ;;
  *:UNKNOWN*)
    fail "UNKNOWN, induction did not close, see $out/issue_ports.log"
    ;;
  *)
    fail "no verdict (sby exit $rc${status:+, $status}), see $out/issue_ports.log"
    ;;
esac
