include = ["signoff/nlm_top.limits.toml", "signoff/nlm_top.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/nlm_top/results/ihp-sg13g2/nlm_top/base/1_2_yosys.v"
odb = "build/nlm_top/results/ihp-sg13g2/nlm_top/base/6_final.odb"
gds = "build/nlm_top/results/ihp-sg13g2/nlm_top/base/6_final.gds"
