#!/bin/sh
# Simulation models of the ASAP7 cells in every threshold-voltage flavour, written at run time into the file named by
# the first argument. Nothing of the kit is kept in the repository.
set -e
out=$1
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
[ -n "$out" ] || { echo "usage: asap7_cells.sh OUTPUT.v"; exit 1; }
[ -f "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || { echo "FAIL no ASAP7 cell models in $kit"; exit 1; }
mkdir -p "$(dirname "$out")"

# The kit's flip-flops are table primitives whose outputs change among the active events of a clock edge, so in a
# netlist without delays a flop on a later clock-tree leaf sees its neighbour's new state. The sequential cells are
# therefore modelled here with nonblocking assignments, after the kit's Liberty functions, and the combinational
# cells are taken from the kit.
sequential() {
  for cell in $(sed -n 's/^module \([A-Za-z0-9]*\)_ASAP7_75t_R .*/\1/p' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"); do
    name=${cell}_ASAP7_75t_R
    case $cell in
      DFFASRHQN*)
        printf 'module %s (output reg QN, input D, input RESETN, input SETN, input CLK);\n' "$name"
        printf '  always @(posedge CLK or negedge RESETN or negedge SETN)\n'
        printf '    if (!SETN) QN <= 1'"'"'b0;\n    else if (!RESETN) QN <= 1'"'"'b1;\n    else QN <= ~D;\nendmodule\n' ;;
      DFFHQN*) printf 'module %s (output reg QN, input D, input CLK);\n  always @(posedge CLK) QN <= ~D;\nendmodule\n' "$name" ;;
      DFFLQN*) printf 'module %s (output reg QN, input D, input CLK);\n  always @(negedge CLK) QN <= ~D;\nendmodule\n' "$name" ;;
      DFFHQ*) printf 'module %s (output reg Q, input D, input CLK);\n  always @(posedge CLK) Q <= D;\nendmodule\n' "$name" ;;
      DFFLQ*) printf 'module %s (output reg Q, input D, input CLK);\n  always @(negedge CLK) Q <= D;\nendmodule\n' "$name" ;;
      SDFH*) printf 'module %s (output reg QN, input D, input SE, input SI, input CLK);\n  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n' "$name" ;;
      SDFL*) printf 'module %s (output reg QN, input D, input SE, input SI, input CLK);\n  always @(negedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n' "$name" ;;
      DHL*) printf 'module %s (output reg Q, input D, input CLK);\n  always @* if (CLK) Q = D;\nendmodule\n' "$name" ;;
      DLL*) printf 'module %s (output reg Q, input D, input CLK);\n  always @* if (!CLK) Q = D;\nendmodule\n' "$name" ;;
      ICG*)
        printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n  reg enable;\n' "$name"
        printf '  always @* if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n' ;;
      *) echo "FAIL no model for the sequential cell $cell" >&2; exit 1 ;;
    esac
  done
}

sequential > "$out.sequential"
: > "$out.new"
for flavour in R L SL; do
  for file in "$kit"/asap7sc7p5t_AO_RVT_*.v "$kit"/asap7sc7p5t_INVBUF_RVT_*.v "$kit"/asap7sc7p5t_OA_RVT_*.v \
              "$kit"/asap7sc7p5t_SIMPLE_RVT_*.v "$kit"/empty.v "$out.sequential"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" >> "$out.new"
    echo >> "$out.new"
  done
done
rm "$out.sequential"
mv "$out.new" "$out"
