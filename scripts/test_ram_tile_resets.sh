#!/bin/bash
# usage: scripts/test_ram_tile_resets.sh OUTDIR
# Plants reset flip-flops in a LUT RAM's tile and routes once with the
# pre-route move and once without. The tile check must pass after the move
# and fail without it.
set -uo pipefail
out=$1
cases=tests/cases/ram_tile
mkdir -p "$out"

TMPDIR=/tmp yosys -q -l "$out/synth.log" \
  -p "read_slang $cases/ram_tile.sv; synth_ecp5 -top ram_tile -json $out/ram_tile.json" \
  || { echo "FAIL ram_tile_resets: synthesis"; exit 1; }

place() {
  nextpnr-ecp5 --85k --package CABGA554 --out-of-context --seed 1 --placer static \
    --json "$out/ram_tile.json" --pre-route "$cases/plant.py" "$@"
}

place --pre-route scripts/ram_tile_resets.py --pre-route "$cases/check.py" > "$out/moved.log" 2>&1
moved_rc=$?
place --pre-route "$cases/check.py" > "$out/planted.log" 2>&1
planted_rc=$?

status=0
planted=$(sed -n 's/^plant: \([0-9]*\) .*/\1/p' "$out/moved.log")
moved=$(sed -n 's/^ram_tile_resets: .* moved \([0-9]*\) .*/\1/p' "$out/moved.log")
if [ $moved_rc -ne 0 ] || ! grep -q '^check: 0 ' "$out/moved.log" || [ -z "$planted" ] \
    || [ "${moved:-0}" -lt "$planted" ]; then
  echo "FAIL ram_tile_resets: after the move (exit $moved_rc, $planted planted, ${moved:-no} moved)"
  status=1
else
  echo "PASS ram_tile_resets: $planted planted flip-flops moved out of the RAM tile"
fi
if [ $planted_rc -eq 0 ] || ! grep -qE '^check: [1-9][0-9]* ' "$out/planted.log"; then
  echo "FAIL ram_tile_resets: the check passed without the move (exit $planted_rc)"
  status=1
else
  echo "PASS ram_tile_resets: the check fails without the move ($(grep '^check:' "$out/planted.log"))"
fi
exit $status
