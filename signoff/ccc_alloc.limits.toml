# Gouveia-CCC allocator partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power.macro_mw]
fakeregfile_128x64 = 1.0
fakeram_256x64 = 1.8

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
