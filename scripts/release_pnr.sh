#!/bin/bash
# usage: scripts/release_pnr.sh SPEED OUTDIR [NETLIST_JSON]
# Places and routes the synthesized design on four seeds, packs each
# bitstream and checks timing, hold and clock crossings of every run.
set -uo pipefail
speed=$1
out=$2
netlist=${3:-${BUILD:-build}/synth/hornfels_top.json}
jobs=${PNR_JOBS:-4}
router=${PNR_ROUTER:-router1}

# A seed still in nextpnr after this many seconds is stopped and recorded as
# unfinished with the router's last progress line.
time_limit=${PNR_TIME_LIMIT:-5400}

# The committed seed is the one a release is built from. The others show
# that closure does not hang on one placement.
committed_seed=1
other_seeds=${PNR_OTHER_SEEDS-2 3 4}

# Clock nets that must each have a timing result. The 240 MHz edge clocks
# drive only IDDRX2F and ODDRX2F, so nextpnr reports no fabric path on them.
clocks=core_clk,tx_clk,lrx_sclk,ltx_sclk
for port in 0 1 2 3 4 5 6 7; do clocks=$clocks,rx_clk[$port]; done

[ -f "$netlist" ] || { echo "release_pnr: no netlist at $netlist" >&2; exit 1; }
rm -rf "$out"/seed*
mkdir -p "$out"
: > "$out/timings.txt"
echo "$speed" > "$out/speed"
echo "$committed_seed" > "$out/committed_seed"
echo "$other_seeds" > "$out/other_seeds"

stamp() { date +%s; }

run_seed() {
  local seed=$1 dir=$out/seed$1 start
  mkdir -p "$dir"

  # PLACE AND ROUTE
  # Timing-driven rip-up lets the router take critical arcs up again. It
  # brought core_clk on grade 7 from 74.35 to 75.29 MHz on a seed whose
  # worst path is four fifths routing. Before routing, the flip-flops of
  # the big resets leave the tiles of distributed RAMs, whose second LSR
  # input carries the write enable. Before placement, each row of
  # packet-buffer banks is held to an EBR row of its own.
  start=$(stamp)
  RAM_TILE_RESETS_OUT=$dir/ram_tile_resets.txt EBR_FLOORPLAN_OUT=$dir/ebr_floorplan.txt \
  timeout "$time_limit" nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --seed "$seed" \
    --placer static --router "$router" --tmg-ripup \
    --pre-place scripts/ebr_floorplan.py --pre-route scripts/ram_tile_resets.py \
    --lpf constraints/hornfels.lpf --json "$netlist" --write "$dir/placed.json" \
    --textcfg "$dir/hornfels_top.config" --report "$dir/report.json" \
    --log "$dir/pnr.log" > "$dir/nextpnr.out" 2>&1
  status=$?
  echo $status > "$dir/nextpnr.rc"
  echo "seed $seed nextpnr $(( $(stamp) - start )) s" >> "$out/timings.txt"
  if [ $status -eq 124 ]; then
    echo "stopped after $time_limit s: $(grep -E '^Info: +[0-9]+ \||iter=[0-9]+ wires=' "$dir/pnr.log" | tail -1)" \
      > "$dir/unfinished.txt"
    rm -f "$dir/placed.json" "$dir/hornfels_top.config"
  fi

  # PIN DELAYS
  # nextpnr loads the routed design again and the script reads the delays
  # of its timing model along each routed pin path. A grade 7 placement is
  # also timed with the grade 8 model, because the same image must work on
  # a faster part.
  models=$speed
  [ "$speed" = 7 ] && models="7 8"
  budget_files=
  for model in $models; do
    IO_DELAYS_SPEED=$model IO_DELAYS_OUT=$dir/io_delays_g$model.json \
    nextpnr-ecp5 --85k --package CABGA554 --speed "$model" --lpf constraints/hornfels.lpf \
      --json "$dir/placed.json" --no-pack --no-place --no-route --run scripts/io_delays.py \
      > "$dir/io_delays_g$model.log" 2>&1
    echo $? > "$dir/io_delays_g$model.rc"
    budget_files=$budget_files${budget_files:+,}$dir/io_delays_g$model.json
  done
  if grep -qv '^0$' "$dir"/io_delays_g*.rc; then echo 1; else echo 0; fi > "$dir/io_delays.rc"
  echo "$budget_files" > "$dir/budget_files"

  # PACK
  start=$(stamp)
  if [ -s "$dir/hornfels_top.config" ]; then
    ecppack --compress "$dir/hornfels_top.config" "$dir/hornfels_top.bit" > "$dir/ecppack.log" 2>&1
    echo $? > "$dir/ecppack.rc"
  else
    echo "no configuration written" > "$dir/ecppack.log"
    echo 1 > "$dir/ecppack.rc"
  fi
  echo "seed $seed ecppack $(( $(stamp) - start )) s" >> "$out/timings.txt"

  # REPORTS
  python3 scripts/pnr_report.py "$dir/pnr.log" "$dir/report.json" --clocks "$clocks" \
    --json "$dir/pnr_report.json" > "$dir/pnr_report.txt" 2>&1
  echo $? > "$dir/pnr_report.rc"
  python3 scripts/cdc_bounds.py "$dir/pnr.log" > "$dir/cdc_bounds.txt" 2>&1
  echo $? > "$dir/cdc_bounds.rc"
  python3 scripts/io_budget.py "$seed=$budget_files" > "$dir/io_budget.txt" 2>&1
  echo $? > "$dir/io_budget.rc"
}

# Pin plan and LPF agree before any run
python3 scripts/pinplan.py --check > "$out/check_pins.txt" 2>&1
echo $? > "$out/check_pins.rc"

running=0
for seed in $committed_seed $other_seeds; do
  run_seed "$seed" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# The delay script must refuse a routed design with one input left
# unrouted, rather than report that pin without its route.
placed=$out/seed$committed_seed/placed.json
status=1
rm -f "$out/unrouted_delays.json"
if [ -s "$placed" ]; then
  python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
top = next(iter(design['modules'].values()))
del top['netnames']['rgmii_rxc[6]\$TRELLIS_IO_IN']['attributes']['ROUTING']
json.dump(design, open(sys.argv[2], 'w'))
" "$placed" "$out/unrouted.json"
  IO_DELAYS_SPEED=$speed IO_DELAYS_OUT=$out/unrouted_delays.json \
  nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --lpf constraints/hornfels.lpf \
    --json "$out/unrouted.json" --no-pack --no-place --no-route --run scripts/io_delays.py \
    > "$out/io_delays_unrouted.log" 2>&1
  [ $? -ne 0 ] && [ ! -e "$out/unrouted_delays.json" ] \
    && grep -q 'rgmii_rxc\[6\]\$TRELLIS_IO_IN: wire .* is neither routed' "$out/io_delays_unrouted.log" \
    && status=0
  rm -f "$out/unrouted.json"
fi
echo $status > "$out/io_delays_check.rc"

# Pin budgets of every finished seed side by side. An unfinished seed is
# listed in the summary and leaves the others' budgets in place.
delays=()
for seed in $committed_seed $other_seeds; do
  [ "$(cat "$out/seed$seed/io_delays.rc")" = 0 ] && delays+=("$seed=$(cat "$out/seed$seed/budget_files")")
done
if [ ${#delays[@]} -gt 0 ]; then
  python3 scripts/io_budget.py "${delays[@]}" --out "$out/io_budget.md" --rst "$out/io_budget.rst" \
    > "$out/io_budget.txt" 2>&1
else
  echo "FAIL io_budget: no seed has pin delays" > "$out/io_budget.txt"
fi

python3 scripts/pnr_summary.py "$out"
