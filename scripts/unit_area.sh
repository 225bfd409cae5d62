#!/bin/bash
# usage: scripts/unit_area.sh OUTDIR
# Synthesizes the whole design with its hierarchy kept and lists the cells of
# every unit, so that unit growth can be compared between commits.
set -euo pipefail
out=$1
mkdir -p "$out"
export TMPDIR=/tmp
mapfile -t files < <(echo rtl/hnic_pkg.sv; find rtl -name '*.sv' ! -name hnic_pkg.sv | sort)
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS --best-effort-hierarchy $cells ${files[*]} --top hornfels_top;
  synth_ecp5 -nowidelut -noflatten -top hornfels_top;
  tee -q -o $out/stat.txt stat -top hornfels_top"

python3 scripts/unit_area.py "$out/stat.txt" > "$out/units.txt"
cat "$out/units.txt"
