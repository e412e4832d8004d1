# The top's threshold-voltage swaps on the routed database, sourced by the ECO stage before its
# incremental global route starts: the engine's, whose procedures and passes serve the top as they
# are. A swap keeps the cell's footprint and pin shapes, and with them every wire, which matters in
# the channels between the partitions, where the top's own logic sits: routing 1,051 changed nets
# among the kept wires there stayed at 2,216 markers (run T6g). After the first round (run T6h) the
# worst setup path still held RVT and LVT cells, from u_bank1/rsp_valid to u_lf_merge.merge_msg[29].
source $::env(FLOW_DIR)/dir_engine/eco_swap.tcl
