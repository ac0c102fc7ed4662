kind = "block"
kit = "asap7"
cells = 64000                       # ceiling: twice the bank's own estimate of 32,000

[limits]
ir_drop_pct = 1.0                   # bank's share of the 3% static drop; the top has 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_64x64 = 1.0

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# OUTLINE
[[goal]]
figure = "die_area_um2"             # 151.2 x 196.02 um at 62% start utilisation
max = 29640
