#!/bin/bash
# usage: scripts/test_release.sh OUTDIR
# Runs the report scripts of the release flow on small place-and-route runs,
# good and bad, and checks that each bad one is refused.
set -u
out=$1
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp
pass=0
fail=0

check() {
  local name=$1 expected=$2 status=$3
  local ok=0
  [ "$expected" = pass ] && [ "$status" -eq 0 ] && ok=1
  [ "$expected" = fail ] && [ "$status" -ne 0 ] && ok=1
  if [ $ok -eq 1 ]; then
    pass=$((pass + 1)); echo "PASS $name"
  else
    fail=$((fail + 1)); echo "FAIL $name (expected the script to $expected, exit $status)"
  fi
}

report() {
  python3 scripts/pnr_report.py "$@" > "$out/report_$name.txt" 2>&1
}

# PROBE RUNS
# clean and hold use the same LPF, setup asks for 2 GHz of the same netlist
yosys -q -p "read_verilog tests/cases/pnr_probe.v; synth_ecp5 -nowidelut -top pnr_probe -json $out/clean.json"
yosys -q -p "read_verilog -DHOLD_FAULT tests/cases/pnr_probe.v; synth_ecp5 -nowidelut -top pnr_probe -json $out/hold.json"
sed 's/200 MHZ/2000 MHZ/' tests/cases/pnr_probe.lpf > "$out/setup.lpf"

probe() {
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --json "$out/$2.json" --lpf "$3" \
    --report "$out/$1.report.json" --log "$out/$1.log" "${@:4}" > /dev/null 2>&1
}
probe clean clean tests/cases/pnr_probe.lpf --write "$out/placed.json"
probe hold hold tests/cases/pnr_probe.lpf
probe setup clean "$out/setup.lpf"

# PNR_REPORT
name=clean; report "$out/clean.log" "$out/clean.report.json" --json "$out/clean.summary.json"
check "report_clean" pass $?
name=hold; report "$out/hold.log" "$out/hold.report.json" --json "$out/hold.summary.json"
status=$?; grep -q "^FAIL hold: 1 violations" "$out/report_hold.txt" || status=0
check "report_hold_violation" fail $status
name=setup; report "$out/setup.log" "$out/setup.report.json" --json "$out/setup.summary.json"
status=$?; grep -q "setup fails" "$out/report_setup.txt" || status=0
check "report_setup_failure" fail $status

lines=$(wc -l < "$out/clean.log")
head -n $((lines * 2 / 3)) "$out/clean.log" > "$out/truncated.log"
name=truncated; report "$out/truncated.log" "$out/clean.report.json"
check "report_truncated_log" fail $?
head -n $((lines - 2)) "$out/clean.log" > "$out/cut_end.log"
name=cut_end; report "$out/cut_end.log" "$out/clean.report.json"
check "report_log_without_end" fail $?
grep -v "Critical path report for clock" "$out/clean.log" > "$out/no_paths.log"
name=no_paths; report "$out/no_paths.log" "$out/clean.report.json"
check "report_without_path_section" fail $?
grep -v "Max frequency for clock" "$out/clean.log" > "$out/no_fmax.log"
name=no_fmax; report "$out/no_fmax.log" "$out/clean.report.json"
check "report_without_fmax" fail $?
sed '/Info: Routing complete./a Info: something this script does not know' "$out/clean.log" > "$out/unparsed.log"
name=unparsed; report "$out/unparsed.log" "$out/clean.report.json"
check "report_unparsed_line" fail $?
sed "2i Warning: IO 'q' is unconstrained in LPF and will be automatically placed" "$out/clean.log" > "$out/unplaced.log"
name=unplaced; report "$out/unplaced.log" "$out/clean.report.json"
check "report_port_without_pin" fail $?
name=no_json; report "$out/clean.log" "$out/missing.json"
check "report_missing_json" fail $?
name=clocks_ok; report "$out/clean.log" "$out/clean.report.json" --clocks 'clk$TRELLIS_IO_IN'
check "report_expected_clock" pass $?
name=clocks_missing; report "$out/clean.log" "$out/clean.report.json" --clocks 'clk$TRELLIS_IO_IN,core_clk'
check "report_missing_clock" fail $?

# PNR_SUMMARY
# Seeds are assembled from the probe runs. The crossing check is given as
# passed, since the probe has no crossing.
seed_dir() {
  local dir=$out/run/seed$1 run=$2
  mkdir -p "$dir"
  cp "$out/$run.log" "$dir/pnr.log"
  cp "$out/$run.report.json" "$dir/report.json"
  cp "$out/report_$run.txt" "$dir/pnr_report.txt"
  cp "$out/$run.summary.json" "$dir/pnr_report.json"
  python3 -c "import json,sys; sys.exit(0 if json.load(open('$dir/pnr_report.json'))['pass'] else 1)"
  echo $? > "$dir/pnr_report.rc"
  echo 0 > "$dir/nextpnr.rc"
  echo 0 > "$dir/ecppack.rc"
  echo 0 > "$dir/cdc_bounds.rc"
  echo 0 > "$dir/io_budget.rc"
  echo 0 > "$dir/io_delays.rc"
  echo "cdc_bounds: 1 within bound, 0 over" > "$dir/cdc_bounds.txt"
}
mkdir -p "$out/run"
echo 8 > "$out/run/speed"
echo 1 > "$out/run/committed_seed"
echo 0 > "$out/run/check_pins.rc"
echo 0 > "$out/run/io_delays_check.rc"
echo "seed 1 nextpnr 9 s" > "$out/run/timings.txt"
seed_dir 1 clean; seed_dir 2 hold; seed_dir 3 setup; seed_dir 4 clean
cp "$out/placed.json" "$out/run/seed1/"

python3 scripts/pnr_summary.py "$out/run" > "$out/summary_pass.txt" 2>&1
status=$?; grep -q "| 2 | .* | FAIL (1) |" "$out/run/summary.md" || status=1
check "summary_committed_and_one_more" pass $status
echo 2 > "$out/run/committed_seed"
python3 scripts/pnr_summary.py "$out/run" > "$out/summary_committed.txt" 2>&1
check "summary_committed_seed_fails" fail $?
echo 1 > "$out/run/committed_seed"
mv "$out/run/seed4" "$out/seed4"
python3 scripts/pnr_summary.py "$out/run" > "$out/summary_alone.txt" 2>&1
check "summary_only_committed_passes" fail $?
mv "$out/seed4" "$out/run/seed4"
echo 1 > "$out/run/check_pins.rc"
python3 scripts/pnr_summary.py "$out/run" > "$out/summary_pins.txt" 2>&1
check "summary_pin_check_fails" fail $?
echo 0 > "$out/run/check_pins.rc"
echo 1 > "$out/run/io_delays_check.rc"
python3 scripts/pnr_summary.py "$out/run" > "$out/summary_delays.txt" 2>&1
check "summary_delay_check_fails" fail $?
echo 0 > "$out/run/io_delays_check.rc"
echo "stopped after 5400 s: Info:     274000 |    59778     211615 |  509   491 |     40687|" \
  > "$out/run/seed3/unfinished.txt"
python3 scripts/pnr_summary.py "$out/run" > "$out/summary_unfinished.txt" 2>&1
status=$?; grep -q "| 3 | .* | UNFINISHED |" "$out/run/summary.md" || status=1
grep -q "seed 3: unfinished, stopped after 5400 s" "$out/run/summary.md" || status=1
check "summary_unfinished_seed_listed" pass $status
rm "$out/run/seed3/unfinished.txt"

# A second build places the committed seed alone, and passes on it.
mkdir -p "$out/alone"
cp "$out/run/speed" "$out/run/committed_seed" "$out/run/check_pins.rc" "$out/run/io_delays_check.rc" "$out/alone/"
echo > "$out/alone/other_seeds"
cp -r "$out/run/seed1" "$out/alone/"
python3 scripts/pnr_summary.py "$out/alone" > "$out/summary_second_build.txt" 2>&1
status=$?; grep -q "committed seed 1 alone: PASS" "$out/alone/summary.md" || status=1
check "summary_second_build_passes" pass $status
rm -r "$out/alone/seed1"
cp -r "$out/run/seed2" "$out/alone/seed1"
python3 scripts/pnr_summary.py "$out/alone" > "$out/summary_second_build_fails.txt" 2>&1
check "summary_second_build_seed_fails" fail $?
python3 scripts/pnr_summary.py "$out/run" > /dev/null 2>&1

# RUN_RECORD
python3 scripts/run_record.py "$out/run" --runs "$out/runs" > "$out/record.txt" 2>&1
status=$?
size=$(stat -c %s "$out/runs/pnr-grade8/placement.png" 2>/dev/null || echo 999999)
grep -q "^hold: PASS" "$out/runs/pnr-grade8/report_excerpt.txt" 2>/dev/null || status=1
[ "$size" -lt 204800 ] || status=1
grep -aq "Written by scripts/run_record.py" "$out/runs/pnr-grade8/placement.png" || status=1
check "record_written" pass $status
rm "$out/run/summary.md"
python3 scripts/run_record.py "$out/run" --runs "$out/runs" > "$out/record_missing.txt" 2>&1
check "record_without_summary" fail $?

# IO_BUDGET
# The case holds the routed pin delays of one grade 8 seed with the receive
# taps of the RTL. A missing figure, a tap count too small for the routed
# clock delay and mixed grades must each be refused.
budget_case=tests/cases/io_delays_grade8.json
python3 scripts/io_budget.py "1=$budget_case" > "$out/budget_pass.txt" 2>&1
check "budget_closes" pass $?
python3 -c "
import json, sys
data = json.load(open(sys.argv[1]))
del data['rgmii_rx'][6]['pins'][2]['data']
json.dump(data, open(sys.argv[2], 'w'))
data = json.load(open(sys.argv[1]))
for pin in data['rgmii_rx'][7]['pins']:
    pin['taps'] = 0
json.dump(data, open(sys.argv[3], 'w'))
data = json.load(open(sys.argv[1]))
data['speed'] = '7'
json.dump(data, open(sys.argv[4], 'w'))
" "$budget_case" "$out/budget_missing.json" "$out/budget_taps.json" "$out/budget_grade7.json"
python3 scripts/io_budget.py "1=$out/budget_missing.json" > "$out/budget_missing.txt" 2>&1
status=$?; grep -q "no data" "$out/budget_missing.txt" || status=0
check "budget_missing_figure" fail $status
python3 scripts/io_budget.py "1=$out/budget_taps.json" > "$out/budget_taps.txt" 2>&1
status=$?; grep -q "port 7 RX hold margin -" "$out/budget_taps.txt" || status=0
check "budget_taps_too_few" fail $status
python3 scripts/io_budget.py "1=$budget_case,$out/budget_grade7.json" > "$out/budget_grades.txt" 2>&1
status=$?; grep -q "grade 7 and 8" "$out/budget_grades.txt" || status=1
check "budget_both_grade_models" pass $status
python3 scripts/io_budget.py "1=$budget_case,$out/budget_taps.json" > "$out/budget_differ.txt" 2>&1
status=$?; grep -q "different RXD taps" "$out/budget_differ.txt" || status=0
check "budget_models_with_other_taps" fail $status

# COVERAGE
verilator --binary --coverage-line -j 1 --top-module coverage_probe tests/cases/coverage_probe.sv \
  -Mdir "$out/cov_obj" -o probe > "$out/cov_build.log" 2>&1
python3 scripts/coverage.py "$out/cov_obj/probe" "$out/cov_low" 30 --min 50 --prefix tests/cases/ -- one two \
  > "$out/coverage_low.txt" 2>&1
check "coverage_above_minimum" pass $?
python3 scripts/coverage.py "$out/cov_obj/probe" "$out/cov_high" 30 --min 90 --prefix tests/cases/ -- one \
  > "$out/coverage_high.txt" 2>&1
check "coverage_below_minimum" fail $?
python3 scripts/coverage.py "$out/cov_obj/probe" "$out/cov_rtl" 30 --min 50 --prefix rtl/ -- one \
  > "$out/coverage_rtl.txt" 2>&1
check "coverage_no_points_under_prefix" fail $?
python3 scripts/coverage.py "$out/cov_obj/missing" "$out/cov_none" 30 -- one > "$out/coverage_none.txt" 2>&1
check "coverage_without_simulator" fail $?

echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ] && [ "$pass" -gt 0 ]
