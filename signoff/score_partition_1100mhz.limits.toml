# Score partition of Selenge-IDX, 1.1 GHz speed grade: the specification's limits.
# The function, outline, macros, layers and supply shares of the 1.0 GHz grade,
# on a core clock of 0.909 ns. Eight identical hardened copies sit in the slice;
# port budgets follow the slice's own and are not locked here.
kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000 placed cells

[limits]
ir_drop_pct = 0.7                  # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.4      # the estimate of 4 mW for each accessed 256x64 macro at 1.0 GHz,
                                   # scaled with the clock; the macro has no power model

# Core clock, functional mode: 1.1 GHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.02727]

# Scan shift: 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline fixed at RTL freeze: die 108.27 x 140.13 um, about 1:1.3 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 15172.0
