# rodeo-rfc: limits of the specification
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.5                 # static drop, each rail

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 for power

[power]
corner = "SS"                     # targets stand at SS, 0.63 V, 100 C
# Macro power comes from Liberty's clock-pin energy with ungated macro clocks:
# 3.03 mW per 256x128 and 6.05 mW per 128x64, at least the 3 mW and 2 mW at
# full access. power.macro_mw would add to that, so it is not set.

# clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]   # hold, setup

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0                   # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "feq_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput: tones accepted per 100 cycles of offered traffic
[[goal]]
figure = "bench_tone_rate_pct"
min = 100

# outline frozen with the RTL: an L of 54% utilization, bounding box
# 189.216 x 264.6 um
[[goal]]
figure = "die_area_um2"
max = 50067
