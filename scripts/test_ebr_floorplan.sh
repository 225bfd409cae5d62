#!/bin/bash
# usage: scripts/test_ebr_floorplan.sh OUTDIR
# Places fourteen banks of eight EBRs, named as the packet buffer's, once
# with the floorplan and once without. Every EBR must sit in its row with
# it and not without. The floorplan must also refuse a design without them.
set -uo pipefail
out=$1
cases=tests/cases/ebr_floorplan
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

TMPDIR=/tmp yosys -q -l "$out/synth.log" \
  -p "read_slang -D SYNTHESIS $cells rtl/core/dp16kd_bb.sv $cases/ebr_rows.sv --top ebr_rows; synth_ecp5 -top ebr_rows -json $out/ebr_rows.json" \
  || { echo "FAIL ebr_floorplan: synthesis"; exit 1; }

place() {
  local json=$1
  shift
  nextpnr-ecp5 --85k --package CABGA554 --out-of-context --seed 1 --placer static --json "$json" "$@"
}

status=0
place "$out/ebr_rows.json" --pre-place scripts/ebr_floorplan.py --pre-route "$cases/check.py" \
  > "$out/floorplan.log" 2>&1
rc=$?
if [ $rc -eq 0 ] && grep -q '^ebr_floorplan: 112 buffer EBRs' "$out/floorplan.log" \
    && grep -q '^check: 0 buffer EBRs outside' "$out/floorplan.log"; then
  echo "PASS ebr_floorplan: every bank in its row ($(grep '^check:' "$out/floorplan.log"))"
else
  echo "FAIL ebr_floorplan: with the floorplan (exit $rc, see $out/floorplan.log)"
  status=1
fi

place "$out/ebr_rows.json" --pre-route "$cases/check.py" > "$out/free.log" 2>&1
if grep -qE '^check: [1-9][0-9]* buffer EBRs outside' "$out/free.log"; then
  echo "PASS ebr_floorplan: the check fails without the floorplan ($(grep '^check:' "$out/free.log"))"
else
  echo "FAIL ebr_floorplan: the check passed without the floorplan (see $out/free.log)"
  status=1
fi

TMPDIR=/tmp yosys -q -l "$out/other_synth.log" \
  -p "read_slang tests/cases/ram_tile/ram_tile.sv; synth_ecp5 -top ram_tile -json $out/other.json" \
  || { echo "FAIL ebr_floorplan: synthesis of the design without a buffer"; exit 1; }
place "$out/other.json" --pre-place scripts/ebr_floorplan.py > "$out/other.log" 2>&1
rc=$?
if [ $rc -ne 0 ] && grep -q 'ebr_floorplan: buffer EBRs by bank' "$out/other.log"; then
  echo "PASS ebr_floorplan: a design without the buffer's EBRs is refused"
else
  echo "FAIL ebr_floorplan: a design without the buffer's EBRs was placed (exit $rc)"
  status=1
fi
exit $status
