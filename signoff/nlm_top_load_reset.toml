include = ["signoff/nlm_top.limits.toml", "signoff/nlm_top.common.toml"]
design = "build/load_reset/$description.json"
patience = 4

# -D description=design_release13_rtl runs the patched bench on release 1.3's RTL
[vars]
description = "design"

# release 1.4: release 1.3's top with the load and reset fixes on the metal layers
[files]
synth = "build/nlm_top/results/ihp-sg13g2/nlm_top/load_reset/1_2_yosys.v"
odb = "build/nlm_top/results/ihp-sg13g2/nlm_top/load_reset/6_final.odb"
gds = "build/nlm_top/results/ihp-sg13g2/nlm_top/load_reset/6_final.gds"

[frozen]
start = "build/nlm_top/results/ihp-sg13g2/nlm_top/long_flag/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.2's base layers are taped out and release 1.3 is laid out on them: the change may use the spare cells that release 1.3 left and rewire them on the metal layers only"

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

# the 17 nets of the change's table; the router moved no other net
# (runs/load_reset_eco)
[[goal]]
figure = "nets_rerouted"
max = 17
