include = "signoff/cclm_lane.limits.toml"
design = "designs/cclm_lane.json"

[files]
synth = "build/cclm_lane/synth.v"
odb = "build/cclm_lane/final.odb"
gds = "build/cclm_lane/final.gds"
