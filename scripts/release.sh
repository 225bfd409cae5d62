#!/bin/bash
# usage: scripts/release.sh
# Builds a release from a clean checkout into an empty build folder and
# writes BUILD/release/record.md.
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}
out=$build/release
export BUILD=$build TMPDIR=/tmp

# CLEAN CHECKOUT AND EMPTY BUILD FOLDER
if [ -n "$(git status --porcelain)" ]; then
  echo "release: the checkout has changes, a release needs a clean one" >&2
  git status --short >&2
  exit 1
fi
if [ -n "$(ls -A "$build" 2>/dev/null)" ]; then
  echo "release: $build is not empty" >&2
  exit 1
fi
mkdir -p "$out"
commit=$(git rev-parse HEAD)
start_all=$(date +%s)

# TOOLS
{
  echo "yosys: $(yosys -V)"
  echo "nextpnr-ecp5: $(nextpnr-ecp5 --version 2>&1 | head -1)"
  echo "ecppack: $( (ecppack --help 2>&1 || true) | grep -m1 -i 'version' || echo 'prints no version')"
  echo "verilator: $(verilator --version)"
  echo "iverilog: $(iverilog -V 2>&1 | head -1)"
  echo "python3: $(python3 --version)"
  echo "g++: $(g++ --version | head -1)"
} > "$out/tools.txt"

# Each stage runs make and leaves its exit status and wall time
stage() {
  local name=$1 begin
  shift
  begin=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.rc"
  echo "$name $(( $(date +%s) - begin ))" > "$out/$name.time"
}

# SYNTHESIS
stage synth make --no-print-directory synth

# PLACEMENT, SIMULATION AND THE SECOND BUILD
# The product image is the committed seed of grade 7, which also serves
# grade-8 parts. The second build synthesizes the same commit again in a
# build folder of its own and places that seed again, to compare bitstreams.
rebuild() {
  local dir=$out/rebuild
  make --no-print-directory BUILD="$dir" synth || return 1
  PNR_OTHER_SEEDS= scripts/release_pnr.sh 7 "$dir/grade7" "$dir/synth/hornfels_top.json"
  [ -s "$dir/grade7/seed1/hornfels_top.bit" ]
}

# The simulation models are built one after another while the placements
# run, because two Verilator builds beside nine placements ran the machine
# out of memory. The C++ model library is built first, since several of
# them link it.
models() {
  make --no-print-directory cmodel \
    && make --no-print-directory "$build/netlist/obj/tb_netlist" \
    && make --no-print-directory coverage-model \
    && make --no-print-directory "$build/tb/top/tb_top" "$build/tb/xcheck/sim"
}

# Only the netlist smoke test reaches the synthesis stamp through make, so
# no two makes write it at once.
netlist=$build/synth/hornfels_top.json
stage pnr-grade8 scripts/release_pnr.sh 8 "$build/pnr/grade8" "$netlist" &
stage pnr-grade7 scripts/release_pnr.sh 7 "$build/pnr/grade7" "$netlist" &
stage rebuild rebuild &
stage units make --no-print-directory units &
stage models models
if [ "$(cat "$out/models.rc")" = 0 ]; then
  stage netlist-smoke make --no-print-directory netlist-smoke &
  stage coverage make --no-print-directory coverage COVERAGE_JOBS=3 &
  TB_JOBS=8 stage tb-top-full make --no-print-directory tb-top-full &
fi
wait
python3 scripts/pnr_summary.py --out "$build/pnr/summary.md" "$build/pnr/grade8" "$build/pnr/grade7" \
  > /dev/null 2>&1

# LINK AND MDIO BUDGETS
# From the routed pin delays of the committed seed, grade 8 and both models
# of the grade 7 placement.
budgets() {
  local status=0 file
  for file in grade8/seed1/io_delays_g8.json grade7/seed1/io_delays_g7.json grade7/seed1/io_delays_g8.json; do
    echo "== $file"
    python3 scripts/link_budget.py "$build/pnr/$file" || status=1
  done
  return $status
}
stage budgets budgets

# BITSTREAMS
bit=$build/pnr/grade7/seed1/hornfels_top.bit
again=$out/rebuild/grade7/seed1/hornfels_top.bit
sha=$(sha256sum "$bit" 2>/dev/null | cut -d' ' -f1)
sha_again=$(sha256sum "$again" 2>/dev/null | cut -d' ' -f1)
sha8=$(sha256sum "$build/pnr/grade8/seed1/hornfels_top.bit" 2>/dev/null | cut -d' ' -f1)
if [ -n "$sha" ] && [ "$sha" = "$sha_again" ]; then same=yes; else same=no; fi

# RECORD
{
  echo "# Release build"
  echo
  echo "Written by scripts/release.sh."
  echo
  echo "Commit $commit, BUILD_ID $(cat "$build/synth/build_id.txt" 2>/dev/null || echo missing)."
  echo
  echo "| Stage | Wall time | Result |"
  echo "|---|---|---|"
  for name in synth pnr-grade8 pnr-grade7 rebuild units budgets models netlist-smoke coverage tb-top-full; do
    seconds=$(cut -d' ' -f2 "$out/$name.time" 2>/dev/null || echo "?")
    rc=$(cat "$out/$name.rc" 2>/dev/null || echo missing)
    echo "| $name | $seconds s | $([ "$rc" = 0 ] && echo pass || echo "FAIL ($rc)") |"
  done
  echo
  echo "Total wall time $(( $(date +%s) - start_all )) s."
  echo
  echo "Product image, grade 7 committed seed: SHA-256 ${sha:-missing}."
  echo "Second build of the same commit: SHA-256 ${sha_again:-missing}, identical: $same."
  echo "Grade 8 committed seed, for comparison: SHA-256 ${sha8:-missing}."
  echo
  echo "## Tools"
  echo
  sed 's/^/    /' "$out/tools.txt"
  echo
  echo "## Place and route"
  echo
  cat "$build/pnr/summary.md" 2>/dev/null || echo "no summary"
  echo
  echo "## Pin budgets, grade 8"
  echo
  cat "$build/pnr/grade8/io_budget.md" 2>/dev/null || echo "no pin budget"
  echo
  echo "## Pin budgets, grade 7 with the grade 7 and grade 8 models"
  echo
  cat "$build/pnr/grade7/io_budget.md" 2>/dev/null || echo "no pin budget"
  echo
  echo "## Unit growth against release 1.0"
  echo
  grep -vE '^(make|scripts/)' "$out/units.log" 2>/dev/null | tail -20 || echo "no result"
  echo
  echo "## Link and MDIO budgets"
  echo
  grep -E "^(== |PASS|FAIL)" "$out/budgets.log" 2>/dev/null || echo "no result"
  echo
  echo "## Coverage"
  echo
  grep -E "^(PASS|FAIL|line coverage|total)" "$out/coverage.log" 2>/dev/null | tail -5 || echo "no result"
  echo
  echo "## Netlist smoke test"
  echo
  grep -E "^(PASS|FAIL)|passed|failed" "$out/netlist-smoke.log" 2>/dev/null | tail -5 || echo "no result"
  echo
  echo "## Full-length runs"
  echo
  grep -E "^(PASS|FAIL)|passed, " "$out/tb-top-full.log" 2>/dev/null || echo "no result"
  echo
  grep -h "^random part" "$build"/tb/top/full/random_part_*.log 2>/dev/null || echo "no random part reported its frames"
} > "$out/record.md"
cat "$out/record.md"

# Both grades decide the release
status=0
for name in synth pnr-grade8 pnr-grade7 rebuild units budgets models netlist-smoke coverage tb-top-full; do
  [ "$(cat "$out/$name.rc" 2>/dev/null)" = 0 ] || status=1
done
[ "$same" = yes ] || status=1
exit $status
