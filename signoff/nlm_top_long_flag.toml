include = ["signoff/nlm_top.limits.toml", "signoff/nlm_top.common.toml"]
design = "build/long_flag/$description.json"
patience = 4

# -D description=design_frozen_rtl runs the patched bench on release 1.2's RTL
[vars]
description = "design"

# release 1.3: release 1.2's top with the long flag's change on the metal layers
[files]
synth = "build/nlm_top/results/ihp-sg13g2/nlm_top/long_flag/1_2_yosys.v"
odb = "build/nlm_top/results/ihp-sg13g2/nlm_top/long_flag/6_final.odb"
gds = "build/nlm_top/results/ihp-sg13g2/nlm_top/long_flag/6_final.gds"

[frozen]
start = "build/nlm_top/results/ihp-sg13g2/nlm_top/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is taped out: the change may use its spare cells and rewire them on the metal layers only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 17 nets of the patch's table, and 5 clock and signal nets beside them
# that the router moved aside (runs/long_flag_eco)
[[goal]]
figure = "nets_rerouted"
max = 22
