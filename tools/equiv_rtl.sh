#!/bin/bash
# usage: tools/equiv_rtl.sh RELEASE_DESIGN PART_DESIGN OUT; the make include sets the rest
# EQUIV_RTL_UNITS lists the modules that must prove equal, EQUIV_RTL_CHANGED those that are
# only compared and reported. A unit is MODULE or MODULE:NAME=VALUE,NAME=VALUE.
set -eo pipefail

release_design=$(realpath "$1")
part_design=$(realpath "$2")
out=$(realpath -m "$3")
for design in "$release_design" "$part_design"; do
  [ -f "$design" ] || { echo "rtl equivalence: no design description $design"; exit 1; }
done
[ -n "$EQUIV_RTL_UNITS" ] || { echo "rtl equivalence: no units given"; exit 1; }

design_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
release_files=$(design_files "$release_design")
part_files=$(design_files "$part_design")
clock_ports=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$release_design")

rm -rf "$out"
mkdir -p "$out"

# slow-corner libraries, as synthesis reads them
source tools/equiv_libs.sh
libs=()
kit_libraries "LVT SLVT" "INVBUF SIMPLE AO OA SEQ"
register_file_libraries
liberty=$(printf "'%s', " "${libs[@]}")

# reference and netlist of one module of one copy
build_copy() {
  local module=$1 folder=$2 files=$3
  shift 3
  mkdir -p "$folder"
  gatesyn ref --top "$module" "$@" ${libs[@]/#/--lib } --findings "$folder/ref.found" \
    --threads "$THREADS" -o "$folder/ref.v" $files > "$folder/ref.log" 2>&1 \
    || { tail -20 "$folder/ref.log"; return 1; }

  # registers keep their names and polarity, so that the proofs stay short
  gatesyn --top "$module" "$@" ${libs[@]/#/--lib } --registers keep --same-polarity \
    --stages "$folder/stages" --threads "$THREADS" -o "$folder/net.v" $files > "$folder/synth.log" 2>&1 \
    || { tail -20 "$folder/synth.log"; return 1; }
}

# clocks of the design that the module has as inputs
module_clocks() {
  local clocks="" port
  for port in $clock_ports; do
    grep -qE "^\s*input\s+(\[[^]]*\]\s*)?$port;" "$1" && clocks+="'$port', "
  done
  echo "${clocks%, }"
}

# one proof: RTL reference of one copy against the netlist of one copy
prove() {
  local module=$1 run=$2 golden=$3 candidate=$4 wall=${5:-$EQUIV_RTL_WALL_S}
  rm -rf "$run"
  mkdir -p "$run/in"
  cp "$golden/ref.v" "$golden/ref.v.boxes" "$run/in/" || return 1
  cp "$candidate/net.v" "$run/in/net.v" || return 1
  cp -r "$candidate/stages" "$run/in/stages" || return 1
  sed -e "s|@TOP@|$module|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$(module_clocks "$golden/ref.v")|" \
      -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$wall|" tools/equiv_rtl.yaml > "$run/job.yaml"

  # the checker refuses a path through a link, so it runs in the resolved folder
  local status=0 start=$SECONDS
  (cd "$run" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
  local verdict
  verdict=$(grep -o 'Verdict: .*' "$run/eqcheck.out" | tail -1 | cut -c1-160 || true)
  printf '  %-16s exit %d, %3d s, %s\n' "${run##*/}" "$status" $((SECONDS - start)) "${verdict:-no verdict}"
  return "$status"
}

# ports and registers that differ between the references, by name, width and clock
compare_references() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys

def group(name):
    return re.sub(r"\[\d+\]", "[*]", name.strip().lstrip("\\").strip())

def read(path):
    text = open(path).read()
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[[^]]*\]\s*)?(\S+);", text, re.M):
        ports[name] = "%s %s" % (direction, (width or "").strip())
    registers = {}
    for settings, body in re.findall(r"\\\$\w*(?:dff|dlatch)\w*\s*#\((.*?)\)\s*\S+\s*\((.*?)\);", text, re.S):
        width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", settings).group(1))
        clock = re.search(r"\.(?:CLK|EN)\(([^)]*)\)", body)
        clock = group(clock.group(1)) if clock else "none"
        output = re.search(r"\.Q\((.*)\)", body, re.S).group(1)
        names = [escaped or plain for escaped, plain in re.findall(r"\\(\S+)|([A-Za-z_][\w$]*)", output)]
        names = [group(name) for name in names if not re.fullmatch(r"_\d+_", name)]
        for name in names:
            bits, clocks = registers.get(name, (0, set()))
            registers[name] = (bits + (width if len(names) == 1 else 0), clocks | {clock})
    return ports, registers

def describe(register):
    if register is None:
        return "none"
    bits, clocks = register
    return "%d bits on %s" % (bits, " ".join(sorted(clocks)))

release_ports, release_registers = read(sys.argv[1])
part_ports, part_registers = read(sys.argv[2])
for name in sorted(set(release_ports) | set(part_ports)):
    if release_ports.get(name) != part_ports.get(name):
        print("  port %s: release %s, part %s" % (name, release_ports.get(name, "none"), part_ports.get(name, "none")))
for name in sorted(set(release_registers) | set(part_registers)):
    if release_registers.get(name) != part_registers.get(name):
        print("  register %s: release %s, part %s" % (name, describe(release_registers.get(name)), describe(part_registers.get(name))))
print("  register bits: release %d, part %d" % (sum(bits for bits, _ in release_registers.values()),
                                              sum(bits for bits, _ in part_registers.values())))
PYTHON
}

# module, parameters and folder of a unit
read_unit() {
  module=${1%%:*}
  parameters=()
  if [ "$1" != "$module" ]; then
    IFS=, read -ra settings <<< "${1#*:}"
    for setting in "${settings[@]}"; do parameters+=(-G "$setting"); done
  fi
  folder=$out/$(echo "$1" | tr ':,=' '_._')
}

# reference and netlist of the unit from both copies
build_both() {
  build_copy "$module" "$folder/copy_release" "$release_files" "${parameters[@]}" \
    && build_copy "$module" "$folder/copy_part" "$part_files" "${parameters[@]}" \
    || { echo "  no reference or netlist"; return 1; }
}

# each copy's netlist against its own RTL and against the other copy's RTL
failed=()
for unit in $EQUIV_RTL_UNITS; do
  read_unit "$unit"
  echo "rtl equivalence of $unit"
  build_both || { failed+=("$unit"); continue; }
  status=0
  prove "$module" "$folder/release" "$folder/copy_release" "$folder/copy_release" || status=1
  prove "$module" "$folder/part" "$folder/copy_part" "$folder/copy_part" || status=1
  prove "$module" "$folder/part_on_release" "$folder/copy_release" "$folder/copy_part" || status=1
  prove "$module" "$folder/release_on_part" "$folder/copy_part" "$folder/copy_release" || status=1
  [ "$status" -eq 0 ] || failed+=("$unit")
done

# changed modules are compared for the record and do not decide the result
for unit in $EQUIV_RTL_CHANGED; do
  read_unit "$unit"
  echo "rtl comparison of changed $unit"
  build_both || continue
  compare_references "$folder/copy_release/ref.v" "$folder/copy_part/ref.v"
  prove "$module" "$folder/part_on_release" "$folder/copy_release" "$folder/copy_part" "$EQUIV_RTL_CHANGED_WALL_S" || true
  grep -hE 'Found difference|diagnosis' "$folder/part_on_release/eqcheck.out" | head -16 | sed 's/^.*\] /    /' || true
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "rtl equivalence: not proved for ${failed[*]}"
  exit 1
fi
echo "rtl equivalence: proved for $(echo $EQUIV_RTL_UNITS | wc -w) units"
