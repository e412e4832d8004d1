#!/bin/sh
# Four-state reset check of dir_slice in Icarus; prints RESET_X PASS or fails
set -e
cd "$(dirname "$0")/.."
out=build/reset_x
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/dir_slice.json'))['files']))")

# The kit's cell file draws "sorry" notes about its timing paths from Icarus; its logic simulates.
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb -I rtl \
  $files rtl/fakeregfile_128x64.sv "$kit_cells" tb/reset_x_tb.sv 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "^RESET_X PASS" "$out/reset_x.log"
