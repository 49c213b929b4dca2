# saida_slice: one of the eight identical slice partitions

kind = "block"
kit = "asap7"
cells = 48000                  # twice the slice's estimate of 24,000

[limits]
ir_drop_pct = 0.6              # the slice's share of 2.4% (3% at 1.25 times burst-storm power)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeregfile_64x64 = 1.8 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "die_area_um2"
max = 14501.0                  # the outline at 52% utilization, 120.96 x 119.88 um
