include = "signoff/dsfb.limits.toml"

# TILE CACHE RAMS WITH PARITY
# A 256x34 RAM counts the 2 mW of a 256x32 RAM, scaled by its word width.
[power.macro_mw]
fakeram7_256x34 = 2.125

# PARITY
# Every stored bit position of every tile-cache RAM is flipped at least once
# and read back, and no flip that is read back goes unreported.
[[goal]]
figure = "bench_parity_flips_injected"
min = 544

[[goal]]
figure = "bench_parity_flips_missed"
max = 0
