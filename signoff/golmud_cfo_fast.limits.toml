kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 1.272
fakeram7_256x32 = 0.636

[timing]
max_delay_ns = 0.640

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.640
uncertainty_ns = [0.008, 0.0192]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.280
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 2.560
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "i_eq_*"
modes = ["func"]
input_ns = [0.0, 0.255]

[[timing.port]]
name = "o_fec_*"
modes = ["func"]
output_ns = [0.0, 1.152]

[[timing.port]]
name = "i_mac_*"
modes = ["func"]
input_ns = [0.0, 0.642]

[[timing.port]]
name = "o_mac_*"
modes = ["func"]
output_ns = [0.0, 0.642]

[[timing.port]]
name = "i_ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "o_ring_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "die_area_um2"
max = 44120.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.49
max = 2.51

[[goal]]
figure = "die_width_um"
min = 332.09
max = 332.11

[[goal]]
figure = "die_height_um"
min = 132.83
max = 132.85
