# l1_cluster: the L1 memory subsystem of a 64-core cluster, top level over eight l1_tile partitions
kind = "block"
kit = "asap7"
cells = 30000                      # ceiling: twice the planned 15,000 of the top's own

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% static drop limit

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_local_requests_per_cycle"
min = 64

[[goal]]
figure = "bench_remote_requests_per_cycle"
min = 8

[[goal]]
figure = "bench_local_load_latency"
max = 5

[[goal]]
figure = "bench_remote_load_latency"
max = 9

# Outline of eight tiles at 47% starting utilization and channels of at most 12 um,
# frozen with the RTL (572.832 x 296.460 um)
[[goal]]
figure = "die_area_um2"
max = 170000
