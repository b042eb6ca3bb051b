# Sefton-CCLM lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                        # twice the lane's 26,000-cell estimate

[limits]
ir_drop_pct = 1.0                    # lane share of the 3% per rail, the top has the other 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_pair_cycles"         # FIGURE pair_cycles: steady-state cycles per Cb/Cr pair
max = 640
