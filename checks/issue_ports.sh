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
command -v yosys > /dev/null || fail "yosys not found"

# Both units are read with one package, so a package change is outside what this proves.
cmp -s "$reference/wfu_pkg.sv" "$changed/wfu_pkg.sv" || fail "wfu_pkg.sv differs between the two versions"

# inputs
mkdir -p "$out" || fail "cannot make $out"
rm -rf "$out/issue_ports" "$out"/issue_ports_*
cp "$changed/wfu_issue.sv" "$changed/wfu_pkg.sv" "$changed/wfu_clock_gate.sv" "$out/" || fail "cannot copy the changed unit"
cp "$cell" "$out/ICGx4_ASAP7_75t_L.sv" || fail "cannot copy $cell"
cp "$here/issue_ports.sv" "$here/issue_ports.sby" "$out/" || fail "cannot copy the check"

# reference renamed
sed -e 's/^module wfu_issue$/module wfu_issue_reference/' \
    -e 's/^module wfu_issue\([^A-Za-z0-9_$]\)/module wfu_issue_reference\1/' \
    "$reference/wfu_issue.sv" > "$out/wfu_issue_reference.sv" || fail "cannot copy the reference unit"
[ "$(grep -cE '^module wfu_issue_reference([^A-Za-z0-9_$]|$)' "$out/wfu_issue_reference.sv")" = 1 ] \
  || fail "cannot rename the reference module"

# ports of both units, as elaborated
# The changed unit may have a one-bit port_gate_off input, which is left free in the proof. Any
# other port that the check does not connect stops it, because an input left open would be
# proved for one value only.
ports() {
  (cd "$out" && rm -f "$1.ports" && timeout -k 30 "$limit" yosys -q -p "read_slang --ignore-assertions --top $1 \
    wfu_pkg.sv ICGx4_ASAP7_75t_L.sv wfu_clock_gate.sv $1.sv; tee -q -o $1.ports portlist $1" > "$1.ports.log" 2>&1) \
    || fail "cannot elaborate $1, see $out/$1.ports.log"
  [ "$(head -1 "$out/$1.ports")" = "module $1" ] || fail "no port list in $out/$1.ports"
  sed -n '2,$p' "$out/$1.ports" | awk '{print $1, $NF}' | sort > "$out/$1.names"
}

same_ports() {
  [ "$(cat "$out/$1.names")" = "$(echo "$2" | tr '|' '\n' | sort)" ] \
    || fail "ports of $1 differ from those the check connects, see $out/$1.ports"
}

known="input clk|input rst|input r_valid|input r_direct|input r_pool|input r_pc|input r_mask|input r_slot\
|input lane_rdata|output lane_ren|output lane_raddr|output iss_valid|output iss_pc|output iss_mask|output iss_slots\
|output ev_lanes|output ev_lanes_valid|output busy"
ports wfu_issue_reference
same_ports wfu_issue_reference "$known"
ports wfu_issue
if grep -qx 'input \[0:0\] port_gate_off' "$out/wfu_issue.ports"; then
  same_ports wfu_issue "$known|input cg_test|input port_gate_off"
  task=gate_off
  echo "issue_ports: port_gate_off found, left free"
else
  same_ports wfu_issue "$known|input cg_test"
  task=gated
fi

# proof
start=$(date +%s)
(cd "$out" && timeout -k 30 "$limit" sby -f issue_ports.sby "$task" > issue_ports.log 2>&1)
rc=$?
seconds=$(($(date +%s) - start))
run="$out/issue_ports_$task"
status=$(cat "$run/status" 2> /dev/null)

case "$rc:$status" in
  0:PASS*)
    echo "issue_ports: PASS in ${seconds} s"
    exit 0
    ;;
  124:* | 137:*)
    fail "no result within ${limit} s"
    ;;
  *:FAIL*)
    trace=$(ls "$run"/engine_*/trace*.vcd 2> /dev/null | head -1)
    fail "FAIL, counterexample in ${trace:-$run}"
    ;;
  *:UNKNOWN*)
    fail "UNKNOWN, induction did not close, see $out/issue_ports.log"
    ;;
  *)
    fail "no verdict (sby exit $rc${status:+, $status}), see $out/issue_ports.log"
    ;;
esac
