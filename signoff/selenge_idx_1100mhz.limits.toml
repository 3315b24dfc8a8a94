# Selenge-IDX slice, top level, 1.1 GHz speed grade: the specification's limits.
# The function, outline, port budgets, layers and supply share of the 1.0 GHz
# grade, on a core clock of 0.909 ns.
kind = "block"
kit = "asap7"
cells = 36000                      # twice the planned 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.3                  # the top's share of the 3% per rail; each partition holds 0.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional mode: 1.1 GHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.02727]

# Fabric clock, functional mode: 400 MHz, asynchronous to the core
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift: 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# West port: NoC router alongside
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# East port: gather unit alongside
[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# AHB-Lite register port: the fabric is far
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

# Every port in every mode: driving cell and load; any port delay not
# given above keeps at least a quarter of its clock's period outside
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Workload run: tokens scored per core cycle, sustained
[[goal]]
figure = "bench_tokens_per_cycle"
min = 2.0

# Last key read of a pass to the last beat of its sorted list at the east edge
[[goal]]
figure = "bench_latency_cycles"
max = 28

# Outline fixed at RTL freeze: die 505.24 x 318.33 um, the 2x4 partition array with its
# spine and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 160834.0
