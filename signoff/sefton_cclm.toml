include = "signoff/sefton_cclm.limits.toml"
design = "designs/sefton_cclm.json"

[files]
synth = "build/sefton_cclm/synth.v"
odb = "build/sefton_cclm/final.odb"
gds = "build/sefton_cclm/final.gds"
