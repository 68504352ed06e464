# Output bank partition: limits from the Pokeweed-XBAR statement of work

kind = "block"
kit  = "asap7"

# Planned size 20,000 cells; the bar is twice that
cells = 40000

[limits]
# The 3% static drop is shared: 0.5% inside the partition, 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_64x28 = 0.4 }

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.9638
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the die that 52% starting utilization gives
# (98.280 x 68.040 um), with about 2% for row and grid snapping

[[goal]]
figure = "die_area_um2"
max    = 6820
