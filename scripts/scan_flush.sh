#!/bin/sh
# Scan flush of one level in Verilator; prints one line per chain and "scan flush LEVEL: pass" or fails
#   scripts/scan_flush.sh dir_bank build/flow/dir_bank/4_place.odb
#   scripts/scan_flush.sh dir_engine build/flow/dir_engine/6_final.odb
#   scripts/scan_flush.sh dir_slice build/flow/dir_slice/4_place.odb build/flow/dir_bank/4_place.odb build/flow/dir_engine/4_place.odb
# Each design is a database (.odb) or a netlist (.v), and the top's partitions follow its own.
# SCAN_FLUSH_OUT sets the work folder (build/scan/LEVEL) and SCAN_FLUSH_THREADS the build threads (2).
set -e
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 2 ]; then
  sed -n '2,7p' "$0" >&2
  exit 2
fi
level=$1
shift
if [ "$level" = dir_slice ] && [ $# -ne 3 ]; then
  echo "scan flush: dir_slice needs its own design and those of dir_bank and dir_engine" >&2
  exit 2
fi
out=${SCAN_FLUSH_OUT:-$root/build/scan/$level}
threads=${SCAN_FLUSH_THREADS:-2}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
rm -rf "$out/obj"
mkdir -p "$out/liberty"

# Netlists
netlists=
for design in "$@"; do
  if [ ! -f "$design" ]; then
    echo "scan flush: $design does not exist" >&2
    exit 1
  fi
  case $design in
    *.odb)
      netlist=$out/$(basename "$(dirname "$design")")_$(basename "$design" .odb).v
      printf 'read_db {%s}\nwrite_verilog {%s}\n' "$design" "$netlist" > "$out/write_netlist.tcl"
      openroad -exit -no_init -no_splash -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
        { cat "$out/write_netlist.log"; exit 1; }
      ;;
    *.v)
      netlist=$design
      ;;
    *)
      echo "scan flush: $design is neither a database nor a netlist" >&2
      exit 1
      ;;
  esac
  netlists="$netlists $netlist"
done

# Cell models from the kit's typical Liberty files
for threshold in LVT RVT SLVT; do
  for family in AO INVBUF OA SIMPLE; do
    zcat "$library"/asap7sc7p5t_${family}_${threshold}_TT_nldm_*.lib.gz > "$out/liberty/${family}_${threshold}.lib"
  done
  cp "$library"/asap7sc7p5t_SEQ_${threshold}_TT_nldm_*.lib "$out/liberty/SEQ_${threshold}.lib"
done
commands=
for file in "$out"/liberty/*.lib; do
  commands="$commands read_liberty -ignore_miss_func $file;"
done
yosys -q -l "$out/cell_models.log" -p "$commands write_verilog -noattr $out/cell_models.v" > /dev/null

# Yosys leaves the clock gates out, since their latch function is a state function.
for cell in $(sed -n 's/^ *cell *(\(ICG[^)]*\)).*/\1/p' "$out"/liberty/SEQ_*.lib); do
  cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done > "$out/clock_gates.v"

# Bench
models="$out/cell_models.v $out/clock_gates.v $root/rtl/fakeregfile_128x64.sv"
tclsh $root/scripts/scan_flush_bench.tcl "$level" "$out" "$netlists" "$models"

verilator --binary --timing --timescale 1ns/1ps --top-module scan_flush_tb -Wno-fatal -Wno-lint -Wno-style \
  -j "$threads" --threads 1 -Mdir "$out/obj" -I"$out" \
  $models "$out/physical_cells.v" $netlists $root/tb/scan_flush_tb.sv > "$out/compile.log" 2>&1 ||
  { tail -30 "$out/compile.log"; exit 1; }

"$out/obj/Vscan_flush_tb" > "$out/scan_flush.log" 2>&1 || true
grep -E "^(chain|scan flops|scan flush)" "$out/scan_flush.log" || true
if ! grep -q "^scan flush $level: pass" "$out/scan_flush.log"; then
  grep -q "^scan flush $level: fail" "$out/scan_flush.log" || { tail -5 "$out/scan_flush.log"; echo "scan flush $level: fail"; }
  exit 1
fi
