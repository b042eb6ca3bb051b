include = "signoff/sefton_cclm.limits.toml"
design = "designs/sefton_cclm.json"

[[mode]]
name = "func"
sdc = ["sdc/sefton_cclm_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/sefton_cclm_scan_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "cclm_lane"
model = ["rtl/cclm_lane.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[files]
synth = "build/sefton_cclm/synth.v"
odb = "build/sefton_cclm/final.odb"
gds = "build/sefton_cclm/final.gds"
