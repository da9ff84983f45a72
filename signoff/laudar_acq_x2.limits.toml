# Laudar-ACQ with two FFT butterflies a cycle (laudar_acq_x2): the same clocks,
# modes, port budgets, power and routing limits as laudar_acq, its own cell
# ceiling, the FFT hold that two butterflies give, and its own frozen
# outline: a die of 244.944 x 153.360 um (core 240.624 x 149.040 um, 52.1%
# starting utilization at 1.61:1, from its first synthesis at two
# butterflies) as a goal on die_area_um2.
kind = "block"
kit = "asap7"
cells = 176000

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

[limits]
ir_drop_pct = 2

[[goal]]
figure = "fft_hold_overhead_cycles"
value = "bench_fft_hold_cycles - 1024 / bench_fft_butterflies"
max = 98

[[goal]]
figure = "header_latency_over_hold"
value = "bench_header_latency_cycles - bench_fft_hold_cycles"
max = 400

[[goal]]
figure = "bench_fft_hold_cycles"
max = 610

[[goal]]
figure = "bench_fft_butterflies"
min = 2
max = 2

[[goal]]
figure = "die_area_um2"
max = 37564.7
