include = "signoff/pfc.common.toml"
design = "design.json"

[files]
synth = "build/pfc/results/asap7/pfc/base/1_2_yosys.v"
odb = "build/pfc/results/asap7/pfc/base/6_final.odb"
gds = "build/pfc/results/asap7/pfc/base/6_final.gds"
