# The block's limits with the tile cache on the 256x34 RAM: written out here
# rather than included, since an included power table cannot drop the 256x32
# RAM that this layout lacks.

kind = "block"
kit = "asap7"
cells = 100000

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

[power.macro_mw]
# A 256x34 RAM counts the 2 mW of a 256x32 RAM, scaled by its word width.
fakeram7_256x34 = 2.125
fakeregfile_128x64 = 3.0

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# PORTS

[[timing.port]]
name = ["rast_*", "be_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["tex_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# GOALS

[[goal]]
figure = "bench_read_quads_per_cycle"
min = 0.9

[[goal]]
figure = "bench_write_quads_per_cycle"
min = 0.9

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 35944

# PARITY
# Every stored bit position of every tile-cache RAM is flipped at least once
# and read back, and no flip that is read back goes unreported.
[[goal]]
figure = "bench_parity_flips_injected"
min = 544

[[goal]]
figure = "bench_parity_flips_missed"
max = 0
