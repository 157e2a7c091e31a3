#!/bin/bash
# usage: tools/equiv.sh NETLIST STAGES OUT; the make include sets the rest
set -eo pipefail

netlist=$1
stages=$2
out=$(realpath -m "$3")
design=${EQUIV_DESIGN:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
clocks=$(python3 -c 'import json, sys; print(", ".join("%r" % c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ -f "$netlist" ] || { echo "equivalence: no netlist $netlist"; exit 1; }
[ -f "$stages/ladder.txt" ] || { echo "equivalence: no synthesis stages in $stages"; exit 1; }

rm -rf "$out"
mkdir -p "$out/in"

# slow-corner libraries, as synthesis reads them
source tools/equiv_libs.sh
libs=()
kit_libraries "LVT SLVT" "INVBUF SIMPLE AO OA SEQ"
kit_libraries RVT INVBUF

# a netlist whose slack was traded for leakage after routing also holds rvt logic and flops
if grep -qE '^\s*[A-Za-z0-9_]+_ASAP7_75t_R\s' "$netlist"; then
  kit_libraries RVT "SIMPLE AO OA SEQ"
fi
register_file_libraries

# reference from the rtl
gatesyn ref --top "$top" -G SETS="$SETS" ${libs[@]/#/--lib } --remove-port "$EQUIV_REMOVED_PORTS" \
  --findings "$out/in/ref.found" --threads "$THREADS" -o "$out/in/ref.v" $rtl > "$out/ref.log" 2>&1 \
  || { tail -20 "$out/ref.log"; exit 1; }

# netlist copy without the scan outputs, and the stages of synthesis
python3 - "$netlist" "$out/in/net.v" $EQUIV_REMOVED_PORTS <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, in_header = re.subn(r",\s*%s\b|\b%s\s*,\s*" % (port, port), "", header, count=1)
    body, declared = re.subn(r"^(\s*)output\b(.*\b%s;)" % port, r"\1wire\2", body, count=1, flags=re.M)
    if not (in_header and declared):
        sys.exit("%s has no output %s" % (source, port))
open(target, "w").write(header + body)
PYTHON
cp -r "$stages" "$out/in/stages"

# job
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$EQUIV_WALL_S|" tools/equiv.yaml > "$out/job.yaml"

# the checker refuses a path through a link, so it runs in the resolved folder
status=0
(cd "$out" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
verdict=$(grep -o 'Verdict: .*' "$out/eqcheck.out" | tail -1 || true)
echo "equivalence of $netlist with the RTL: ${verdict:-no verdict, exit $status}"
if [ "$status" -ne 0 ]; then
  grep -E 'differ|Found|error' "$out/eqcheck.out" | head -20 || true
  exit 1
fi
