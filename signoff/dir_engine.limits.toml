# Engine partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline
# Room for the 56% starting utilization of the engine's synthesized cells with the kept partial results of its read
# multiplexers (4,572.4 um2, 8,975 um2 with the ring). The top's outline depends on the engine's height alone.
[[goal]]
figure = "die_area_um2"
max = 9000
