# Pinfish-MCD: the specification's limits for the compact derivative of the block mcd
# The derivative is the 1 GHz grade on a smaller outline, for the die revision that packs its
# channel slots tighter. Every target is that of the 1 GHz grade except the outline: the die
# takes at most 85% of release 2.0's area, and release 1.0's signal pins keep their edges and
# order while their positions move.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 instances

[timing]
max_delay_ns = 1.000                # longest bound on a clock crossing or asynchronous input: one core period

# Clocks by mode; the first entry that matches a clock and mode binds
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000                   # 1 GHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.3529                  # 425 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                    # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

# Port budgets by interface, functional mode: the time outside the block is that of the
# 850 MHz grade, because the neighbours' clock-to-output and the die's wires do not scale
[[timing.port]]
name = ["vtx_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["trap_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

[[timing.port]]
name = ["scan_*", "test_mode"]      # held static in the functional mode
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.53      # per SRAM macro: 3 mW at 850 MHz, scaled to 1 GHz

[[goal]]
figure = "bench_cycles_per_event"   # reference workload: core cycles per input vertex
max = 4.0

[[goal]]
figure = "bench_event_to_trap_cycles"   # closing vertex event to trap_valid, without contention
max = 6

# Outline: at most 85% of release 2.0's die of 30,382.39 um2 (190.08 x 159.84 um)
[[goal]]
figure = "die_area_um2"
max = 25825.0
