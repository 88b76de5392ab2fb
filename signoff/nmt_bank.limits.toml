kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

# one request per cycle with a backlog
[[goal]]
figure = "bench_bank_rate_pct"
min = 100

# request accepted to response valid, no contention
[[goal]]
figure = "bench_bank_latency_cycles"
max = 7

# outline at 53% utilization, no looser than 52.5%
[[goal]]
figure = "die_area_um2"
max = 9420
