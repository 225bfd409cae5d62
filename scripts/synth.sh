#!/bin/bash
# usage: scripts/synth.sh OUTDIR [FILES...]
#        scripts/synth.sh --build-id [FILES...]
# Without FILES every SystemVerilog file under rtl/ is read.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd -P)
out=$1
shift
files=("$@")
if [ ${#files[@]} -eq 0 ]; then
  mapfile -t files < <(echo rtl/hnic_pkg.sv; find rtl -name '*.sv' ! -name hnic_pkg.sv | sort)
fi

# BUILD IDENTIFIER
# A tree exported with git archive has no .git, so its commit comes from
# HNIC_BUILD_ID. In a checkout the commit comes from git, and a different
# HNIC_BUILD_ID is an error rather than a silent choice.
if [ -e "$root/.git" ]; then
  if [ "$(git -C "$root" rev-parse --show-toplevel)" != "$root" ]; then
    echo "synth.sh: $root is not the top of its git checkout" >&2
    exit 1
  fi
  commit=$(git -C "$root" rev-parse --verify HEAD)
  if [ -n "${HNIC_BUILD_ID:-}" ] && [ "${commit:0:8}" != "$(echo "${HNIC_BUILD_ID:0:8}" | tr A-F a-f)" ]; then
    echo "synth.sh: HNIC_BUILD_ID=$HNIC_BUILD_ID but the checkout is at $commit" >&2
    exit 1
  fi

  # Untracked or ignored files count too when synthesis reads them
  changed=$(git -C "$root" status --porcelain --untracked-files=no -- rtl constraints scripts)
  untracked=$(git -C "$root" ls-files --others -- $(realpath "${files[@]}"))
  changed=$(printf '%s\n%s' "$changed" "$untracked" | grep . || true)
  modified=0
  if [ -n "$changed" ]; then modified=1; fi
elif [[ "${HNIC_BUILD_ID:-}" =~ ^[0-9a-fA-F]{8,40}$ ]]; then
  commit=$HNIC_BUILD_ID
  modified=0
else
  echo "synth.sh: $root has no .git, so HNIC_BUILD_ID must hold the commit hash (8 to 40 hex digits)," \
       "got '${HNIC_BUILD_ID:-}'" >&2
  exit 1
fi

build_id=$(printf '%08X' $(( (0x${commit:0:8} & 0x7FFFFFFF) | (modified << 31) )))

if [ "$out" = --build-id ]; then
  echo "$build_id"
  exit 0
fi

mkdir -p "$out"
export TMPDIR=/tmp
echo "$build_id" > "$out/build_id.txt"
if [ "$modified" = 1 ]; then
  echo "synth.sh: BUILD_ID $build_id, modified tree at ${commit:0:8}:" >&2
  echo "$changed" | sed 's/^/  /' >&2
else
  echo "synth.sh: BUILD_ID $build_id, commit ${commit:0:8}" >&2
fi

# The vendor blackboxes are read by slang too, so that parameters on
# primitive instances elaborate.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS $cells ${files[*]} --top hornfels_top -G BUILD_ID=32'h$build_id;
  synth_ecp5 -nowidelut -top hornfels_top -json $out/hornfels_top.json;
  tee -q -o $out/stat.txt stat"
