# Gouveia-CCC lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power.macro_mw]
fakeram7_64x256 = 2.5
fakeregfile_64x64 = 1.2

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]
