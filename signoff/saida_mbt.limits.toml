# saida_mbt: the engine's top level, with eight saida_slice partitions

kind = "block"
kit = "asap7"
cells = 24000                  # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 1.8              # the top's share of 2.4% (3% at 1.25 times burst-storm power), bumps to slice pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = ["smp_valid*", "smp_queue*", "smp_depth*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 32.0

[[goal]]
figure = "bench_record_latency_cycles"
max = 20.0

[[goal]]
figure = "die_area_um2"
max = 157558.0                 # the 7:1 strip, 1,050.048 x 150.048 um
