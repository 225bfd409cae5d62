#!/bin/bash
set -euo pipefail
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/unit_area.sh OUTDIR [SOURCE]" >&2
  exit 2
fi
out=$1
mkdir -p "$out"
export TMPDIR=/tmp

# A tree unpacked by git archive has no history, so its commit is given as SOURCE
if [ $# -eq 2 ]; then
  source=$2
elif commit=$(git rev-parse --short=7 HEAD 2>/dev/null); then
  source="commit $commit"
  if [ -n "$(git status --porcelain -- rtl)" ]; then source="$source with uncommitted RTL changes"; fi
else
  echo "FAIL unit_area: not a git checkout, so SOURCE must be given" >&2
  exit 1
fi

mapfile -t files < <(echo rtl/hnic_pkg.sv; find rtl -name '*.sv' ! -name hnic_pkg.sv | sort)
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS --best-effort-hierarchy $cells ${files[*]} --top hornfels_top;
  synth_ecp5 -nowidelut -noflatten -top hornfels_top;
  tee -q -o $out/stat.txt stat -top hornfels_top;
  write_json -compat-int $out/netlist.json"

python3 scripts/unit_area.py --json "$out/units.json" --source "$source" \
  "$out/netlist.json" "$out/stat.txt" > "$out/units.txt"
cat "$out/units.txt"
