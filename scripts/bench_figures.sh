#!/bin/sh
# Latency, workload and peak runs of the top bench on the RTL (rtl) or with one level's final netlists (dir_bank,
# dir_engine, dir_slice); prints the FIGURE lines and fails when a run does not pass or prints no figure.
set -e
cd "$(dirname "$0")/.."
level=$1
threads=${THREADS:-3}
out=build/bench_figures/$level
cells=build/cells/asap7_cells.v
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/dir_slice.json'))['files']))")

case $level in
  rtl)
    sources=$rtl ;;
  dir_bank|dir_engine)
    sources="$(echo "$rtl" | tr ' ' '\n' | grep -vx "rtl/$level.sv") build/flow/$level/6_eco.v" ;;
  dir_slice)
    sources="build/flow/dir_slice/6_eco.v build/flow/dir_bank/6_eco.v build/flow/dir_engine/6_eco.v" ;;
  *)
    echo "usage: bench_figures.sh rtl|dir_bank|dir_engine|dir_slice"; exit 1 ;;
esac
for file in $sources; do
  [ -f "$file" ] || { echo "FAIL $level: $file is missing"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
sh scripts/asap7_cells.sh "$cells"

# The netlists keep the kit's timing checks, which Verilator ignores with a warning.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" \
  --Mdir "$out/obj" -o bench --top-module dir_slice_tb -Irtl \
  "$cells" rtl/fakeregfile_128x64.sv $sources model/dir_ref_pkg.sv tb/dir_slice_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL $level: the bench does not build"; exit 1; }

status=0
for test in latency workload peak; do
  "$out/obj/bench" +test=$test +period_ns=1.0 > "$out/$test.log" 2>&1 || true
  if [ "$(grep -v '^- ' "$out/$test.log" | tail -1)" != "BENCH PASS" ]; then
    grep -m5 -E "FAIL|Error|error" "$out/$test.log" || true
    echo "FAIL $level: test=$test does not pass ($out/$test.log)"
    status=1
  fi
done

grep -h '^FIGURE' "$out/latency.log" "$out/workload.log" "$out/peak.log" | sed "s/^FIGURE /$level /" > "$out/figures.txt" || true
for figure in latency_max_cycles latency_spread_cycles lookups_per_100_cycles peak_lookups_per_cycle; do
  grep -q " $figure " "$out/figures.txt" || { echo "FAIL $level: no $figure"; status=1; }
done
cat "$out/figures.txt"
exit $status
