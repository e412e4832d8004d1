#!/bin/sh
# Four-state reset check of dir_slice in Icarus, on the RTL (rtl, the default) or with one level's final netlists
# (dir_bank, dir_engine, dir_slice); prints RESET_X PASS or fails
set -e
cd "$(dirname "$0")/.."
level=${1:-rtl}
out=build/reset_x/$level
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
    echo "usage: reset_x.sh [rtl|dir_bank|dir_engine|dir_slice]"; exit 1 ;;
esac
for file in $sources; do
  [ -f "$file" ] || { echo "RESET_X FAIL $level: $file is missing"; exit 1; }
done

mkdir -p "$out"
sh scripts/asap7_cells.sh "$cells"

# The kit's cell files draw "sorry" notes about their timing paths from Icarus; their logic simulates.
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb -I rtl \
  $sources rtl/fakeregfile_128x64.sv "$cells" tb/reset_x_tb.sv 2> "$out/compile.log" \
  || { tail -20 "$out/compile.log"; echo "RESET_X FAIL $level: no build"; exit 1; }
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "^RESET_X PASS" "$out/reset_x.log"
