#!/bin/bash
# Runs testbench simulations, TB_JOBS at a time (two by default), and counts
# their PASS and FAIL lines.
# usage: run_tests.sh BINARY OUTDIR TIMEOUT_S [PLUSARGS] -- SPEC...
# SPEC is a test name, name@K/N (part K of N of that test), either of them
# with :fault (must report FAIL), case=FILE, or badcase=FILE and
# casefault=FILE:fault (both must report FAIL).
set -u
binary=$1; out=$2; limit=$3; shift 3
extra=""
if [ "${1:-}" != "--" ]; then extra=$1; shift; fi
[ "${1:-}" = "--" ] || { echo "run_tests: missing -- before the tests" >&2; exit 2; }
shift
mkdir -p "$out"

run_one() {
  spec=$1
  case "$spec" in
    case=*) file=${spec#case=}; name="case_$(basename "$file" .txt)"; args="+test=case +case=$file" ;;
    badcase=*) file=${spec#badcase=}; name="badcase_$(basename "$file" .txt)"; args="+test=case +case=$file" ;;
    casefault=*) file=${spec#casefault=}; fault=${file##*:}; file=${file%:*}
            name="case_$(basename "$file" .txt)_fault_$fault"; args="+test=case +case=$file +fault=$fault" ;;
    *)      test=${spec%%:*}; name=$test; args=""
            if [[ "$test" == *@*/* ]]; then
              part=${test#*@}; test=${test%%@*}; name="${test}_part_${part%/*}"
              args="+part=${part%/*} +parts=${part#*/}"
            fi
            args="+test=$test $args"
            if [[ "$spec" == *:* ]]; then name="${name}_fault_${spec##*:}"; args="$args +fault=${spec##*:}"; fi ;;
  esac
  log="$out/$name.log"
  timeout "$limit" "$binary" $args $extra > "$log" 2>&1
  status=$?
  line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
  case "$spec" in
    *:*|badcase=*)
      if [[ "$line" == FAIL* ]]; then echo "PASS $name (planted fault caught)"
      else echo "FAIL $name (planted fault not caught, see $log)"; fi ;;
    *)
      if [[ "$line" == PASS* ]] && [ $status -eq 0 ]; then echo "PASS $name"
      elif [ $status -eq 124 ]; then echo "FAIL $name (not finished within $limit s, see $log)"
      elif [ -n "$line" ]; then echo "$line (see $log)"
      else echo "FAIL $name (no result, exit $status, see $log)"; fi ;;
  esac
}
export -f run_one
export binary out limit extra

[ -x "$binary" ] || { echo "FAIL all (no simulator at $binary)"; echo "0 passed, 1 failed"; exit 1; }
printf '%s\n' "$@" | xargs -P "${TB_JOBS:-2}" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/results.txt"
passed=$(grep -c '^PASS' "$out/results.txt")
failed=$(grep -c '^FAIL' "$out/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
