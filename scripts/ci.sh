#!/bin/bash
# usage: scripts/ci.sh [TARGET...]
# Runs every CI target, or only those named, four at a time, and fails on any
# failure that is not listed in tests/known_misses.txt.
set -uo pipefail
build=${BUILD:-build}
out=$build/ci
mkdir -p "$out"

# Every unit test a make fragment adds to "test", then the top level
targets="$(sed -n 's/^test: *//p' mk/*.mk | tr '\n' ' ') tb-top-short lint pack faults"
if [ $# -gt 0 ]; then targets="$*"; fi

# The longest targets start first, so that none of them starts late and
# runs alone at the end. The others follow in the order found.
longest="tb-top-short faults pack test-bufqm test-tb"
order=""
for target in $longest; do
  case " $targets " in *" $target "*) order="$order $target" ;; esac
done
for target in $targets; do
  case " $order " in *" $target "*) ;; *) order="$order $target" ;; esac
done

# Each target gets three make jobs of its own rather than a share of the
# caller's jobserver, which leaves no slot free while four targets run.
export MAKEFLAGS=$(printf '%s' "${MAKEFLAGS:-}" | sed -E 's/(^| )-j[0-9]*//; s/ ?--jobserver-(auth|fds)=[^ ]*//')

# The testbench runs are the longest part of CI and the other targets end
# well before them, so ten run at a time instead of two.
export TB_JOBS=${TB_JOBS:-10}

# The CPU time beside the wall time shows how much a slow stage owes to a
# busy machine.
run_target() {
  local target=$1 start=$(date +%s) TIMEFORMAT='%U %S'
  { time make --no-print-directory -j 3 "$target" > "$out/$target.log" 2>&1; } 2> "$out/$target.cpu"
  echo $? > "$out/$target.rc"
  echo "$target $(( $(date +%s) - start )) s, cpu $(awk '{ printf "%d", $1 + $2 }' "$out/$target.cpu") s" \
    >> "$out/times.txt"
}
export -f run_target
export out

: > "$out/times.txt"
start=$(date +%s)

# The C++ model library goes first because several targets link it, and
# their makes would otherwise write it at the same time.
run_target cmodel

echo $order | tr ' ' '\n' | grep . | xargs -P 4 -I{} bash -c 'run_target {}'

echo "ci: $(( $(date +%s) - start )) s, longest targets:"
sort -k2 -rn "$out/times.txt" | head -5 | sed 's/^/  /'
python3 scripts/ci_gate.py "$out" tests/known_misses.txt cmodel $order
