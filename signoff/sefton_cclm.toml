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

[power]
macro_mw.fakeram7_2048x39 = 8.0
sources.VDD = [
  ["M9", 27.200, 14.000], ["M9", 27.200, 18.000], ["M9", 27.200, 22.000], ["M9", 27.200, 26.000], ["M9", 22.400, 14.000], ["M9", 22.400, 18.000], ["M9", 22.400, 22.000], ["M9", 22.400, 26.000], ["M9", 17.600, 14.000], ["M9", 17.600, 18.000], ["M9", 17.600, 22.000], ["M9", 17.600, 26.000], ["M9", 12.800, 14.000], ["M9", 12.800, 18.000], ["M9", 12.800, 22.000], ["M9", 12.800, 26.000],
  ["M9", 27.200, 54.000], ["M9", 27.200, 58.000], ["M9", 27.200, 62.000], ["M9", 27.200, 66.000], ["M9", 22.400, 54.000], ["M9", 22.400, 58.000], ["M9", 22.400, 62.000], ["M9", 22.400, 66.000], ["M9", 17.600, 54.000], ["M9", 17.600, 58.000], ["M9", 17.600, 62.000], ["M9", 17.600, 66.000], ["M9", 12.800, 54.000], ["M9", 12.800, 58.000], ["M9", 12.800, 62.000], ["M9", 12.800, 66.000],
  ["M9", 27.200, 94.000], ["M9", 27.200, 98.000], ["M9", 27.200, 102.000], ["M9", 27.200, 106.000], ["M9", 22.400, 94.000], ["M9", 22.400, 98.000], ["M9", 22.400, 102.000], ["M9", 22.400, 106.000], ["M9", 17.600, 94.000], ["M9", 17.600, 98.000], ["M9", 17.600, 102.000], ["M9", 17.600, 106.000], ["M9", 12.800, 94.000], ["M9", 12.800, 98.000], ["M9", 12.800, 102.000], ["M9", 12.800, 106.000],
  ["M9", 27.200, 134.000], ["M9", 27.200, 138.000], ["M9", 27.200, 142.000], ["M9", 27.200, 146.000], ["M9", 22.400, 134.000], ["M9", 22.400, 138.000], ["M9", 22.400, 142.000], ["M9", 22.400, 146.000], ["M9", 17.600, 134.000], ["M9", 17.600, 138.000], ["M9", 17.600, 142.000], ["M9", 17.600, 146.000], ["M9", 12.800, 134.000], ["M9", 12.800, 138.000], ["M9", 12.800, 142.000], ["M9", 12.800, 146.000],
  ["M9", 27.200, 174.000], ["M9", 27.200, 178.000], ["M9", 27.200, 182.000], ["M9", 27.200, 186.000], ["M9", 22.400, 174.000], ["M9", 22.400, 178.000], ["M9", 22.400, 182.000], ["M9", 22.400, 186.000], ["M9", 17.600, 174.000], ["M9", 17.600, 178.000], ["M9", 17.600, 182.000], ["M9", 17.600, 186.000], ["M9", 12.800, 174.000], ["M9", 12.800, 178.000], ["M9", 12.800, 182.000], ["M9", 12.800, 186.000],
  ["M9", 27.200, 214.000], ["M9", 27.200, 218.000], ["M9", 27.200, 222.000], ["M9", 27.200, 226.000], ["M9", 22.400, 214.000], ["M9", 22.400, 218.000], ["M9", 22.400, 222.000], ["M9", 22.400, 226.000], ["M9", 17.600, 214.000], ["M9", 17.600, 218.000], ["M9", 17.600, 222.000], ["M9", 17.600, 226.000], ["M9", 12.800, 214.000], ["M9", 12.800, 218.000], ["M9", 12.800, 222.000], ["M9", 12.800, 226.000],
  ["M9", 27.200, 254.000], ["M9", 27.200, 258.000], ["M9", 27.200, 262.000], ["M9", 27.200, 266.000], ["M9", 22.400, 254.000], ["M9", 22.400, 258.000], ["M9", 22.400, 262.000], ["M9", 22.400, 266.000], ["M9", 17.600, 254.000], ["M9", 17.600, 258.000], ["M9", 17.600, 262.000], ["M9", 17.600, 266.000], ["M9", 12.800, 254.000], ["M9", 12.800, 258.000], ["M9", 12.800, 262.000], ["M9", 12.800, 266.000],
  ["M9", 27.200, 294.000], ["M9", 27.200, 298.000], ["M9", 27.200, 302.000], ["M9", 27.200, 306.000], ["M9", 22.400, 294.000], ["M9", 22.400, 298.000], ["M9", 22.400, 302.000], ["M9", 22.400, 306.000], ["M9", 17.600, 294.000], ["M9", 17.600, 298.000], ["M9", 17.600, 302.000], ["M9", 17.600, 306.000], ["M9", 12.800, 294.000], ["M9", 12.800, 298.000], ["M9", 12.800, 302.000], ["M9", 12.800, 306.000],
  ["M9", 67.200, 14.000], ["M9", 67.200, 18.000], ["M9", 67.200, 22.000], ["M9", 67.200, 26.000], ["M9", 62.400, 14.000], ["M9", 62.400, 18.000], ["M9", 62.400, 22.000], ["M9", 62.400, 26.000], ["M9", 57.600, 14.000], ["M9", 57.600, 18.000], ["M9", 57.600, 22.000], ["M9", 57.600, 26.000], ["M9", 52.800, 14.000], ["M9", 52.800, 18.000], ["M9", 52.800, 22.000], ["M9", 52.800, 26.000],
  ["M9", 67.200, 54.000], ["M9", 67.200, 58.000], ["M9", 67.200, 62.000], ["M9", 67.200, 66.000], ["M9", 62.400, 54.000], ["M9", 62.400, 58.000], ["M9", 62.400, 62.000], ["M9", 62.400, 66.000], ["M9", 57.600, 54.000], ["M9", 57.600, 58.000], ["M9", 57.600, 62.000], ["M9", 57.600, 66.000], ["M9", 52.800, 54.000], ["M9", 52.800, 58.000], ["M9", 52.800, 62.000], ["M9", 52.800, 66.000],
  ["M9", 67.200, 94.000], ["M9", 67.200, 98.000], ["M9", 67.200, 102.000], ["M9", 67.200, 106.000], ["M9", 62.400, 94.000], ["M9", 62.400, 98.000], ["M9", 62.400, 102.000], ["M9", 62.400, 106.000], ["M9", 57.600, 94.000], ["M9", 57.600, 98.000], ["M9", 57.600, 102.000], ["M9", 57.600, 106.000], ["M9", 52.800, 94.000], ["M9", 52.800, 98.000], ["M9", 52.800, 102.000], ["M9", 52.800, 106.000],
  ["M9", 67.200, 134.000], ["M9", 67.200, 138.000], ["M9", 67.200, 142.000], ["M9", 67.200, 146.000], ["M9", 62.400, 134.000], ["M9", 62.400, 138.000], ["M9", 62.400, 142.000], ["M9", 62.400, 146.000], ["M9", 57.600, 134.000], ["M9", 57.600, 138.000], ["M9", 57.600, 142.000], ["M9", 57.600, 146.000], ["M9", 52.800, 134.000], ["M9", 52.800, 138.000], ["M9", 52.800, 142.000], ["M9", 52.800, 146.000],
  ["M9", 67.200, 174.000], ["M9", 67.200, 178.000], ["M9", 67.200, 182.000], ["M9", 67.200, 186.000], ["M9", 62.400, 174.000], ["M9", 62.400, 178.000], ["M9", 62.400, 182.000], ["M9", 62.400, 186.000], ["M9", 57.600, 174.000], ["M9", 57.600, 178.000], ["M9", 57.600, 182.000], ["M9", 57.600, 186.000], ["M9", 52.800, 174.000], ["M9", 52.800, 178.000], ["M9", 52.800, 182.000], ["M9", 52.800, 186.000],
  ["M9", 67.200, 214.000], ["M9", 67.200, 218.000], ["M9", 67.200, 222.000], ["M9", 67.200, 226.000], ["M9", 62.400, 214.000], ["M9", 62.400, 218.000], ["M9", 62.400, 222.000], ["M9", 62.400, 226.000], ["M9", 57.600, 214.000], ["M9", 57.600, 218.000], ["M9", 57.600, 222.000], ["M9", 57.600, 226.000], ["M9", 52.800, 214.000], ["M9", 52.800, 218.000], ["M9", 52.800, 222.000], ["M9", 52.800, 226.000],
  ["M9", 67.200, 254.000], ["M9", 67.200, 258.000], ["M9", 67.200, 262.000], ["M9", 67.200, 266.000], ["M9", 62.400, 254.000], ["M9", 62.400, 258.000], ["M9", 62.400, 262.000], ["M9", 62.400, 266.000], ["M9", 57.600, 254.000], ["M9", 57.600, 258.000], ["M9", 57.600, 262.000], ["M9", 57.600, 266.000], ["M9", 52.800, 254.000], ["M9", 52.800, 258.000], ["M9", 52.800, 262.000], ["M9", 52.800, 266.000],
  ["M9", 67.200, 294.000], ["M9", 67.200, 298.000], ["M9", 67.200, 302.000], ["M9", 67.200, 306.000], ["M9", 62.400, 294.000], ["M9", 62.400, 298.000], ["M9", 62.400, 302.000], ["M9", 62.400, 306.000], ["M9", 57.600, 294.000], ["M9", 57.600, 298.000], ["M9", 57.600, 302.000], ["M9", 57.600, 306.000], ["M9", 52.800, 294.000], ["M9", 52.800, 298.000], ["M9", 52.800, 302.000], ["M9", 52.800, 306.000],
  ["M9", 107.200, 14.000], ["M9", 107.200, 18.000], ["M9", 107.200, 22.000], ["M9", 107.200, 26.000], ["M9", 102.400, 14.000], ["M9", 102.400, 18.000], ["M9", 102.400, 22.000], ["M9", 102.400, 26.000], ["M9", 97.600, 14.000], ["M9", 97.600, 18.000], ["M9", 97.600, 22.000], ["M9", 97.600, 26.000], ["M9", 92.800, 14.000], ["M9", 92.800, 18.000], ["M9", 92.800, 22.000], ["M9", 92.800, 26.000],
  ["M9", 107.200, 54.000], ["M9", 107.200, 58.000], ["M9", 107.200, 62.000], ["M9", 107.200, 66.000], ["M9", 102.400, 54.000], ["M9", 102.400, 58.000], ["M9", 102.400, 62.000], ["M9", 102.400, 66.000], ["M9", 97.600, 54.000], ["M9", 97.600, 58.000], ["M9", 97.600, 62.000], ["M9", 97.600, 66.000], ["M9", 92.800, 54.000], ["M9", 92.800, 58.000], ["M9", 92.800, 62.000], ["M9", 92.800, 66.000],
  ["M9", 107.200, 94.000], ["M9", 107.200, 98.000], ["M9", 107.200, 102.000], ["M9", 107.200, 106.000], ["M9", 102.400, 94.000], ["M9", 102.400, 98.000], ["M9", 102.400, 102.000], ["M9", 102.400, 106.000], ["M9", 97.600, 94.000], ["M9", 97.600, 98.000], ["M9", 97.600, 102.000], ["M9", 97.600, 106.000], ["M9", 92.800, 94.000], ["M9", 92.800, 98.000], ["M9", 92.800, 102.000], ["M9", 92.800, 106.000],
  ["M9", 107.200, 134.000], ["M9", 107.200, 138.000], ["M9", 107.200, 142.000], ["M9", 107.200, 146.000], ["M9", 102.400, 134.000], ["M9", 102.400, 138.000], ["M9", 102.400, 142.000], ["M9", 102.400, 146.000], ["M9", 97.600, 134.000], ["M9", 97.600, 138.000], ["M9", 97.600, 142.000], ["M9", 97.600, 146.000], ["M9", 92.800, 134.000], ["M9", 92.800, 138.000], ["M9", 92.800, 142.000], ["M9", 92.800, 146.000],
  ["M9", 107.200, 174.000], ["M9", 107.200, 178.000], ["M9", 107.200, 182.000], ["M9", 107.200, 186.000], ["M9", 102.400, 174.000], ["M9", 102.400, 178.000], ["M9", 102.400, 182.000], ["M9", 102.400, 186.000], ["M9", 97.600, 174.000], ["M9", 97.600, 178.000], ["M9", 97.600, 182.000], ["M9", 97.600, 186.000], ["M9", 92.800, 174.000], ["M9", 92.800, 178.000], ["M9", 92.800, 182.000], ["M9", 92.800, 186.000],
  ["M9", 107.200, 214.000], ["M9", 107.200, 218.000], ["M9", 107.200, 222.000], ["M9", 107.200, 226.000], ["M9", 102.400, 214.000], ["M9", 102.400, 218.000], ["M9", 102.400, 222.000], ["M9", 102.400, 226.000], ["M9", 97.600, 214.000], ["M9", 97.600, 218.000], ["M9", 97.600, 222.000], ["M9", 97.600, 226.000], ["M9", 92.800, 214.000], ["M9", 92.800, 218.000], ["M9", 92.800, 222.000], ["M9", 92.800, 226.000],
  ["M9", 107.200, 254.000], ["M9", 107.200, 258.000], ["M9", 107.200, 262.000], ["M9", 107.200, 266.000], ["M9", 102.400, 254.000], ["M9", 102.400, 258.000], ["M9", 102.400, 262.000], ["M9", 102.400, 266.000], ["M9", 97.600, 254.000], ["M9", 97.600, 258.000], ["M9", 97.600, 262.000], ["M9", 97.600, 266.000], ["M9", 92.800, 254.000], ["M9", 92.800, 258.000], ["M9", 92.800, 262.000], ["M9", 92.800, 266.000],
  ["M9", 107.200, 294.000], ["M9", 107.200, 298.000], ["M9", 107.200, 302.000], ["M9", 107.200, 306.000], ["M9", 102.400, 294.000], ["M9", 102.400, 298.000], ["M9", 102.400, 302.000], ["M9", 102.400, 306.000], ["M9", 97.600, 294.000], ["M9", 97.600, 298.000], ["M9", 97.600, 302.000], ["M9", 97.600, 306.000], ["M9", 92.800, 294.000], ["M9", 92.800, 298.000], ["M9", 92.800, 302.000], ["M9", 92.800, 306.000],
  ["M9", 147.200, 14.000], ["M9", 147.200, 18.000], ["M9", 147.200, 22.000], ["M9", 147.200, 26.000], ["M9", 142.400, 14.000], ["M9", 142.400, 18.000], ["M9", 142.400, 22.000], ["M9", 142.400, 26.000], ["M9", 137.600, 14.000], ["M9", 137.600, 18.000], ["M9", 137.600, 22.000], ["M9", 137.600, 26.000], ["M9", 132.800, 14.000], ["M9", 132.800, 18.000], ["M9", 132.800, 22.000], ["M9", 132.800, 26.000],
  ["M9", 147.200, 54.000], ["M9", 147.200, 58.000], ["M9", 147.200, 62.000], ["M9", 147.200, 66.000], ["M9", 142.400, 54.000], ["M9", 142.400, 58.000], ["M9", 142.400, 62.000], ["M9", 142.400, 66.000], ["M9", 137.600, 54.000], ["M9", 137.600, 58.000], ["M9", 137.600, 62.000], ["M9", 137.600, 66.000], ["M9", 132.800, 54.000], ["M9", 132.800, 58.000], ["M9", 132.800, 62.000], ["M9", 132.800, 66.000],
  ["M9", 147.200, 94.000], ["M9", 147.200, 98.000], ["M9", 147.200, 102.000], ["M9", 147.200, 106.000], ["M9", 142.400, 94.000], ["M9", 142.400, 98.000], ["M9", 142.400, 102.000], ["M9", 142.400, 106.000], ["M9", 137.600, 94.000], ["M9", 137.600, 98.000], ["M9", 137.600, 102.000], ["M9", 137.600, 106.000], ["M9", 132.800, 94.000], ["M9", 132.800, 98.000], ["M9", 132.800, 102.000], ["M9", 132.800, 106.000],
  ["M9", 147.200, 134.000], ["M9", 147.200, 138.000], ["M9", 147.200, 142.000], ["M9", 147.200, 146.000], ["M9", 142.400, 134.000], ["M9", 142.400, 138.000], ["M9", 142.400, 142.000], ["M9", 142.400, 146.000], ["M9", 137.600, 134.000], ["M9", 137.600, 138.000], ["M9", 137.600, 142.000], ["M9", 137.600, 146.000], ["M9", 132.800, 134.000], ["M9", 132.800, 138.000], ["M9", 132.800, 142.000], ["M9", 132.800, 146.000],
  ["M9", 147.200, 174.000], ["M9", 147.200, 178.000], ["M9", 147.200, 182.000], ["M9", 147.200, 186.000], ["M9", 142.400, 174.000], ["M9", 142.400, 178.000], ["M9", 142.400, 182.000], ["M9", 142.400, 186.000], ["M9", 137.600, 174.000], ["M9", 137.600, 178.000], ["M9", 137.600, 182.000], ["M9", 137.600, 186.000], ["M9", 132.800, 174.000], ["M9", 132.800, 178.000], ["M9", 132.800, 182.000], ["M9", 132.800, 186.000],
  ["M9", 147.200, 214.000], ["M9", 147.200, 218.000], ["M9", 147.200, 222.000], ["M9", 147.200, 226.000], ["M9", 142.400, 214.000], ["M9", 142.400, 218.000], ["M9", 142.400, 222.000], ["M9", 142.400, 226.000], ["M9", 137.600, 214.000], ["M9", 137.600, 218.000], ["M9", 137.600, 222.000], ["M9", 137.600, 226.000], ["M9", 132.800, 214.000], ["M9", 132.800, 218.000], ["M9", 132.800, 222.000], ["M9", 132.800, 226.000],
  ["M9", 147.200, 254.000], ["M9", 147.200, 258.000], ["M9", 147.200, 262.000], ["M9", 147.200, 266.000], ["M9", 142.400, 254.000], ["M9", 142.400, 258.000], ["M9", 142.400, 262.000], ["M9", 142.400, 266.000], ["M9", 137.600, 254.000], ["M9", 137.600, 258.000], ["M9", 137.600, 262.000], ["M9", 137.600, 266.000], ["M9", 132.800, 254.000], ["M9", 132.800, 258.000], ["M9", 132.800, 262.000], ["M9", 132.800, 266.000],
  ["M9", 147.200, 294.000], ["M9", 147.200, 298.000], ["M9", 147.200, 302.000], ["M9", 147.200, 306.000], ["M9", 142.400, 294.000], ["M9", 142.400, 298.000], ["M9", 142.400, 302.000], ["M9", 142.400, 306.000], ["M9", 137.600, 294.000], ["M9", 137.600, 298.000], ["M9", 137.600, 302.000], ["M9", 137.600, 306.000], ["M9", 132.800, 294.000], ["M9", 132.800, 298.000], ["M9", 132.800, 302.000], ["M9", 132.800, 306.000],
  ["M9", 187.200, 14.000], ["M9", 187.200, 18.000], ["M9", 187.200, 22.000], ["M9", 187.200, 26.000], ["M9", 182.400, 14.000], ["M9", 182.400, 18.000], ["M9", 182.400, 22.000], ["M9", 182.400, 26.000], ["M9", 177.600, 14.000], ["M9", 177.600, 18.000], ["M9", 177.600, 22.000], ["M9", 177.600, 26.000], ["M9", 172.800, 14.000], ["M9", 172.800, 18.000], ["M9", 172.800, 22.000], ["M9", 172.800, 26.000],
  ["M9", 187.200, 54.000], ["M9", 187.200, 58.000], ["M9", 187.200, 62.000], ["M9", 187.200, 66.000], ["M9", 182.400, 54.000], ["M9", 182.400, 58.000], ["M9", 182.400, 62.000], ["M9", 182.400, 66.000], ["M9", 177.600, 54.000], ["M9", 177.600, 58.000], ["M9", 177.600, 62.000], ["M9", 177.600, 66.000], ["M9", 172.800, 54.000], ["M9", 172.800, 58.000], ["M9", 172.800, 62.000], ["M9", 172.800, 66.000],
  ["M9", 187.200, 94.000], ["M9", 187.200, 98.000], ["M9", 187.200, 102.000], ["M9", 187.200, 106.000], ["M9", 182.400, 94.000], ["M9", 182.400, 98.000], ["M9", 182.400, 102.000], ["M9", 182.400, 106.000], ["M9", 177.600, 94.000], ["M9", 177.600, 98.000], ["M9", 177.600, 102.000], ["M9", 177.600, 106.000], ["M9", 172.800, 94.000], ["M9", 172.800, 98.000], ["M9", 172.800, 102.000], ["M9", 172.800, 106.000],
  ["M9", 187.200, 134.000], ["M9", 187.200, 138.000], ["M9", 187.200, 142.000], ["M9", 187.200, 146.000], ["M9", 182.400, 134.000], ["M9", 182.400, 138.000], ["M9", 182.400, 142.000], ["M9", 182.400, 146.000], ["M9", 177.600, 134.000], ["M9", 177.600, 138.000], ["M9", 177.600, 142.000], ["M9", 177.600, 146.000], ["M9", 172.800, 134.000], ["M9", 172.800, 138.000], ["M9", 172.800, 142.000], ["M9", 172.800, 146.000],
  ["M9", 187.200, 174.000], ["M9", 187.200, 178.000], ["M9", 187.200, 182.000], ["M9", 187.200, 186.000], ["M9", 182.400, 174.000], ["M9", 182.400, 178.000], ["M9", 182.400, 182.000], ["M9", 182.400, 186.000], ["M9", 177.600, 174.000], ["M9", 177.600, 178.000], ["M9", 177.600, 182.000], ["M9", 177.600, 186.000], ["M9", 172.800, 174.000], ["M9", 172.800, 178.000], ["M9", 172.800, 182.000], ["M9", 172.800, 186.000],
  ["M9", 187.200, 214.000], ["M9", 187.200, 218.000], ["M9", 187.200, 222.000], ["M9", 187.200, 226.000], ["M9", 182.400, 214.000], ["M9", 182.400, 218.000], ["M9", 182.400, 222.000], ["M9", 182.400, 226.000], ["M9", 177.600, 214.000], ["M9", 177.600, 218.000], ["M9", 177.600, 222.000], ["M9", 177.600, 226.000], ["M9", 172.800, 214.000], ["M9", 172.800, 218.000], ["M9", 172.800, 222.000], ["M9", 172.800, 226.000],
  ["M9", 187.200, 254.000], ["M9", 187.200, 258.000], ["M9", 187.200, 262.000], ["M9", 187.200, 266.000], ["M9", 182.400, 254.000], ["M9", 182.400, 258.000], ["M9", 182.400, 262.000], ["M9", 182.400, 266.000], ["M9", 177.600, 254.000], ["M9", 177.600, 258.000], ["M9", 177.600, 262.000], ["M9", 177.600, 266.000], ["M9", 172.800, 254.000], ["M9", 172.800, 258.000], ["M9", 172.800, 262.000], ["M9", 172.800, 266.000],
  ["M9", 187.200, 294.000], ["M9", 187.200, 298.000], ["M9", 187.200, 302.000], ["M9", 187.200, 306.000], ["M9", 182.400, 294.000], ["M9", 182.400, 298.000], ["M9", 182.400, 302.000], ["M9", 182.400, 306.000], ["M9", 177.600, 294.000], ["M9", 177.600, 298.000], ["M9", 177.600, 302.000], ["M9", 177.600, 306.000], ["M9", 172.800, 294.000], ["M9", 172.800, 298.000], ["M9", 172.800, 302.000], ["M9", 172.800, 306.000],
]
sources.VSS = [
  ["M9", 47.200, 34.000], ["M9", 47.200, 38.000], ["M9", 47.200, 42.000], ["M9", 47.200, 46.000], ["M9", 42.400, 34.000], ["M9", 42.400, 38.000], ["M9", 42.400, 42.000], ["M9", 42.400, 46.000], ["M9", 37.600, 34.000], ["M9", 37.600, 38.000], ["M9", 37.600, 42.000], ["M9", 37.600, 46.000], ["M9", 32.800, 34.000], ["M9", 32.800, 38.000], ["M9", 32.800, 42.000], ["M9", 32.800, 46.000],
  ["M9", 47.200, 74.000], ["M9", 47.200, 78.000], ["M9", 47.200, 82.000], ["M9", 47.200, 86.000], ["M9", 42.400, 74.000], ["M9", 42.400, 78.000], ["M9", 42.400, 82.000], ["M9", 42.400, 86.000], ["M9", 37.600, 74.000], ["M9", 37.600, 78.000], ["M9", 37.600, 82.000], ["M9", 37.600, 86.000], ["M9", 32.800, 74.000], ["M9", 32.800, 78.000], ["M9", 32.800, 82.000], ["M9", 32.800, 86.000],
  ["M9", 47.200, 114.000], ["M9", 47.200, 118.000], ["M9", 47.200, 122.000], ["M9", 47.200, 126.000], ["M9", 42.400, 114.000], ["M9", 42.400, 118.000], ["M9", 42.400, 122.000], ["M9", 42.400, 126.000], ["M9", 37.600, 114.000], ["M9", 37.600, 118.000], ["M9", 37.600, 122.000], ["M9", 37.600, 126.000], ["M9", 32.800, 114.000], ["M9", 32.800, 118.000], ["M9", 32.800, 122.000], ["M9", 32.800, 126.000],
  ["M9", 47.200, 154.000], ["M9", 47.200, 158.000], ["M9", 47.200, 162.000], ["M9", 47.200, 166.000], ["M9", 42.400, 154.000], ["M9", 42.400, 158.000], ["M9", 42.400, 162.000], ["M9", 42.400, 166.000], ["M9", 37.600, 154.000], ["M9", 37.600, 158.000], ["M9", 37.600, 162.000], ["M9", 37.600, 166.000], ["M9", 32.800, 154.000], ["M9", 32.800, 158.000], ["M9", 32.800, 162.000], ["M9", 32.800, 166.000],
  ["M9", 47.200, 194.000], ["M9", 47.200, 198.000], ["M9", 47.200, 202.000], ["M9", 47.200, 206.000], ["M9", 42.400, 194.000], ["M9", 42.400, 198.000], ["M9", 42.400, 202.000], ["M9", 42.400, 206.000], ["M9", 37.600, 194.000], ["M9", 37.600, 198.000], ["M9", 37.600, 202.000], ["M9", 37.600, 206.000], ["M9", 32.800, 194.000], ["M9", 32.800, 198.000], ["M9", 32.800, 202.000], ["M9", 32.800, 206.000],
  ["M9", 47.200, 234.000], ["M9", 47.200, 238.000], ["M9", 47.200, 242.000], ["M9", 47.200, 246.000], ["M9", 42.400, 234.000], ["M9", 42.400, 238.000], ["M9", 42.400, 242.000], ["M9", 42.400, 246.000], ["M9", 37.600, 234.000], ["M9", 37.600, 238.000], ["M9", 37.600, 242.000], ["M9", 37.600, 246.000], ["M9", 32.800, 234.000], ["M9", 32.800, 238.000], ["M9", 32.800, 242.000], ["M9", 32.800, 246.000],
  ["M9", 47.200, 274.000], ["M9", 47.200, 278.000], ["M9", 47.200, 282.000], ["M9", 47.200, 286.000], ["M9", 42.400, 274.000], ["M9", 42.400, 278.000], ["M9", 42.400, 282.000], ["M9", 42.400, 286.000], ["M9", 37.600, 274.000], ["M9", 37.600, 278.000], ["M9", 37.600, 282.000], ["M9", 37.600, 286.000], ["M9", 32.800, 274.000], ["M9", 32.800, 278.000], ["M9", 32.800, 282.000], ["M9", 32.800, 286.000],
  ["M9", 47.200, 312.384], ["M9", 47.200, 313.151], ["M9", 47.200, 313.919], ["M9", 47.200, 314.686], ["M9", 42.400, 312.384], ["M9", 42.400, 313.151], ["M9", 42.400, 313.919], ["M9", 42.400, 314.686], ["M9", 37.600, 312.384], ["M9", 37.600, 313.151], ["M9", 37.600, 313.919], ["M9", 37.600, 314.686], ["M9", 32.800, 312.384], ["M9", 32.800, 313.151], ["M9", 32.800, 313.919], ["M9", 32.800, 314.686],
  ["M9", 87.200, 34.000], ["M9", 87.200, 38.000], ["M9", 87.200, 42.000], ["M9", 87.200, 46.000], ["M9", 82.400, 34.000], ["M9", 82.400, 38.000], ["M9", 82.400, 42.000], ["M9", 82.400, 46.000], ["M9", 77.600, 34.000], ["M9", 77.600, 38.000], ["M9", 77.600, 42.000], ["M9", 77.600, 46.000], ["M9", 72.800, 34.000], ["M9", 72.800, 38.000], ["M9", 72.800, 42.000], ["M9", 72.800, 46.000],
  ["M9", 87.200, 74.000], ["M9", 87.200, 78.000], ["M9", 87.200, 82.000], ["M9", 87.200, 86.000], ["M9", 82.400, 74.000], ["M9", 82.400, 78.000], ["M9", 82.400, 82.000], ["M9", 82.400, 86.000], ["M9", 77.600, 74.000], ["M9", 77.600, 78.000], ["M9", 77.600, 82.000], ["M9", 77.600, 86.000], ["M9", 72.800, 74.000], ["M9", 72.800, 78.000], ["M9", 72.800, 82.000], ["M9", 72.800, 86.000],
  ["M9", 87.200, 114.000], ["M9", 87.200, 118.000], ["M9", 87.200, 122.000], ["M9", 87.200, 126.000], ["M9", 82.400, 114.000], ["M9", 82.400, 118.000], ["M9", 82.400, 122.000], ["M9", 82.400, 126.000], ["M9", 77.600, 114.000], ["M9", 77.600, 118.000], ["M9", 77.600, 122.000], ["M9", 77.600, 126.000], ["M9", 72.800, 114.000], ["M9", 72.800, 118.000], ["M9", 72.800, 122.000], ["M9", 72.800, 126.000],
  ["M9", 87.200, 154.000], ["M9", 87.200, 158.000], ["M9", 87.200, 162.000], ["M9", 87.200, 166.000], ["M9", 82.400, 154.000], ["M9", 82.400, 158.000], ["M9", 82.400, 162.000], ["M9", 82.400, 166.000], ["M9", 77.600, 154.000], ["M9", 77.600, 158.000], ["M9", 77.600, 162.000], ["M9", 77.600, 166.000], ["M9", 72.800, 154.000], ["M9", 72.800, 158.000], ["M9", 72.800, 162.000], ["M9", 72.800, 166.000],
  ["M9", 87.200, 194.000], ["M9", 87.200, 198.000], ["M9", 87.200, 202.000], ["M9", 87.200, 206.000], ["M9", 82.400, 194.000], ["M9", 82.400, 198.000], ["M9", 82.400, 202.000], ["M9", 82.400, 206.000], ["M9", 77.600, 194.000], ["M9", 77.600, 198.000], ["M9", 77.600, 202.000], ["M9", 77.600, 206.000], ["M9", 72.800, 194.000], ["M9", 72.800, 198.000], ["M9", 72.800, 202.000], ["M9", 72.800, 206.000],
  ["M9", 87.200, 234.000], ["M9", 87.200, 238.000], ["M9", 87.200, 242.000], ["M9", 87.200, 246.000], ["M9", 82.400, 234.000], ["M9", 82.400, 238.000], ["M9", 82.400, 242.000], ["M9", 82.400, 246.000], ["M9", 77.600, 234.000], ["M9", 77.600, 238.000], ["M9", 77.600, 242.000], ["M9", 77.600, 246.000], ["M9", 72.800, 234.000], ["M9", 72.800, 238.000], ["M9", 72.800, 242.000], ["M9", 72.800, 246.000],
  ["M9", 87.200, 274.000], ["M9", 87.200, 278.000], ["M9", 87.200, 282.000], ["M9", 87.200, 286.000], ["M9", 82.400, 274.000], ["M9", 82.400, 278.000], ["M9", 82.400, 282.000], ["M9", 82.400, 286.000], ["M9", 77.600, 274.000], ["M9", 77.600, 278.000], ["M9", 77.600, 282.000], ["M9", 77.600, 286.000], ["M9", 72.800, 274.000], ["M9", 72.800, 278.000], ["M9", 72.800, 282.000], ["M9", 72.800, 286.000],
  ["M9", 87.200, 312.384], ["M9", 87.200, 313.151], ["M9", 87.200, 313.919], ["M9", 87.200, 314.686], ["M9", 82.400, 312.384], ["M9", 82.400, 313.151], ["M9", 82.400, 313.919], ["M9", 82.400, 314.686], ["M9", 77.600, 312.384], ["M9", 77.600, 313.151], ["M9", 77.600, 313.919], ["M9", 77.600, 314.686], ["M9", 72.800, 312.384], ["M9", 72.800, 313.151], ["M9", 72.800, 313.919], ["M9", 72.800, 314.686],
  ["M9", 127.200, 34.000], ["M9", 127.200, 38.000], ["M9", 127.200, 42.000], ["M9", 127.200, 46.000], ["M9", 122.400, 34.000], ["M9", 122.400, 38.000], ["M9", 122.400, 42.000], ["M9", 122.400, 46.000], ["M9", 117.600, 34.000], ["M9", 117.600, 38.000], ["M9", 117.600, 42.000], ["M9", 117.600, 46.000], ["M9", 112.800, 34.000], ["M9", 112.800, 38.000], ["M9", 112.800, 42.000], ["M9", 112.800, 46.000],
  ["M9", 127.200, 74.000], ["M9", 127.200, 78.000], ["M9", 127.200, 82.000], ["M9", 127.200, 86.000], ["M9", 122.400, 74.000], ["M9", 122.400, 78.000], ["M9", 122.400, 82.000], ["M9", 122.400, 86.000], ["M9", 117.600, 74.000], ["M9", 117.600, 78.000], ["M9", 117.600, 82.000], ["M9", 117.600, 86.000], ["M9", 112.800, 74.000], ["M9", 112.800, 78.000], ["M9", 112.800, 82.000], ["M9", 112.800, 86.000],
  ["M9", 127.200, 114.000], ["M9", 127.200, 118.000], ["M9", 127.200, 122.000], ["M9", 127.200, 126.000], ["M9", 122.400, 114.000], ["M9", 122.400, 118.000], ["M9", 122.400, 122.000], ["M9", 122.400, 126.000], ["M9", 117.600, 114.000], ["M9", 117.600, 118.000], ["M9", 117.600, 122.000], ["M9", 117.600, 126.000], ["M9", 112.800, 114.000], ["M9", 112.800, 118.000], ["M9", 112.800, 122.000], ["M9", 112.800, 126.000],
  ["M9", 127.200, 154.000], ["M9", 127.200, 158.000], ["M9", 127.200, 162.000], ["M9", 127.200, 166.000], ["M9", 122.400, 154.000], ["M9", 122.400, 158.000], ["M9", 122.400, 162.000], ["M9", 122.400, 166.000], ["M9", 117.600, 154.000], ["M9", 117.600, 158.000], ["M9", 117.600, 162.000], ["M9", 117.600, 166.000], ["M9", 112.800, 154.000], ["M9", 112.800, 158.000], ["M9", 112.800, 162.000], ["M9", 112.800, 166.000],
  ["M9", 127.200, 194.000], ["M9", 127.200, 198.000], ["M9", 127.200, 202.000], ["M9", 127.200, 206.000], ["M9", 122.400, 194.000], ["M9", 122.400, 198.000], ["M9", 122.400, 202.000], ["M9", 122.400, 206.000], ["M9", 117.600, 194.000], ["M9", 117.600, 198.000], ["M9", 117.600, 202.000], ["M9", 117.600, 206.000], ["M9", 112.800, 194.000], ["M9", 112.800, 198.000], ["M9", 112.800, 202.000], ["M9", 112.800, 206.000],
  ["M9", 127.200, 234.000], ["M9", 127.200, 238.000], ["M9", 127.200, 242.000], ["M9", 127.200, 246.000], ["M9", 122.400, 234.000], ["M9", 122.400, 238.000], ["M9", 122.400, 242.000], ["M9", 122.400, 246.000], ["M9", 117.600, 234.000], ["M9", 117.600, 238.000], ["M9", 117.600, 242.000], ["M9", 117.600, 246.000], ["M9", 112.800, 234.000], ["M9", 112.800, 238.000], ["M9", 112.800, 242.000], ["M9", 112.800, 246.000],
  ["M9", 127.200, 274.000], ["M9", 127.200, 278.000], ["M9", 127.200, 282.000], ["M9", 127.200, 286.000], ["M9", 122.400, 274.000], ["M9", 122.400, 278.000], ["M9", 122.400, 282.000], ["M9", 122.400, 286.000], ["M9", 117.600, 274.000], ["M9", 117.600, 278.000], ["M9", 117.600, 282.000], ["M9", 117.600, 286.000], ["M9", 112.800, 274.000], ["M9", 112.800, 278.000], ["M9", 112.800, 282.000], ["M9", 112.800, 286.000],
  ["M9", 127.200, 312.384], ["M9", 127.200, 313.151], ["M9", 127.200, 313.919], ["M9", 127.200, 314.686], ["M9", 122.400, 312.384], ["M9", 122.400, 313.151], ["M9", 122.400, 313.919], ["M9", 122.400, 314.686], ["M9", 117.600, 312.384], ["M9", 117.600, 313.151], ["M9", 117.600, 313.919], ["M9", 117.600, 314.686], ["M9", 112.800, 312.384], ["M9", 112.800, 313.151], ["M9", 112.800, 313.919], ["M9", 112.800, 314.686],
  ["M9", 167.200, 34.000], ["M9", 167.200, 38.000], ["M9", 167.200, 42.000], ["M9", 167.200, 46.000], ["M9", 162.400, 34.000], ["M9", 162.400, 38.000], ["M9", 162.400, 42.000], ["M9", 162.400, 46.000], ["M9", 157.600, 34.000], ["M9", 157.600, 38.000], ["M9", 157.600, 42.000], ["M9", 157.600, 46.000], ["M9", 152.800, 34.000], ["M9", 152.800, 38.000], ["M9", 152.800, 42.000], ["M9", 152.800, 46.000],
  ["M9", 167.200, 74.000], ["M9", 167.200, 78.000], ["M9", 167.200, 82.000], ["M9", 167.200, 86.000], ["M9", 162.400, 74.000], ["M9", 162.400, 78.000], ["M9", 162.400, 82.000], ["M9", 162.400, 86.000], ["M9", 157.600, 74.000], ["M9", 157.600, 78.000], ["M9", 157.600, 82.000], ["M9", 157.600, 86.000], ["M9", 152.800, 74.000], ["M9", 152.800, 78.000], ["M9", 152.800, 82.000], ["M9", 152.800, 86.000],
  ["M9", 167.200, 114.000], ["M9", 167.200, 118.000], ["M9", 167.200, 122.000], ["M9", 167.200, 126.000], ["M9", 162.400, 114.000], ["M9", 162.400, 118.000], ["M9", 162.400, 122.000], ["M9", 162.400, 126.000], ["M9", 157.600, 114.000], ["M9", 157.600, 118.000], ["M9", 157.600, 122.000], ["M9", 157.600, 126.000], ["M9", 152.800, 114.000], ["M9", 152.800, 118.000], ["M9", 152.800, 122.000], ["M9", 152.800, 126.000],
  ["M9", 167.200, 154.000], ["M9", 167.200, 158.000], ["M9", 167.200, 162.000], ["M9", 167.200, 166.000], ["M9", 162.400, 154.000], ["M9", 162.400, 158.000], ["M9", 162.400, 162.000], ["M9", 162.400, 166.000], ["M9", 157.600, 154.000], ["M9", 157.600, 158.000], ["M9", 157.600, 162.000], ["M9", 157.600, 166.000], ["M9", 152.800, 154.000], ["M9", 152.800, 158.000], ["M9", 152.800, 162.000], ["M9", 152.800, 166.000],
  ["M9", 167.200, 194.000], ["M9", 167.200, 198.000], ["M9", 167.200, 202.000], ["M9", 167.200, 206.000], ["M9", 162.400, 194.000], ["M9", 162.400, 198.000], ["M9", 162.400, 202.000], ["M9", 162.400, 206.000], ["M9", 157.600, 194.000], ["M9", 157.600, 198.000], ["M9", 157.600, 202.000], ["M9", 157.600, 206.000], ["M9", 152.800, 194.000], ["M9", 152.800, 198.000], ["M9", 152.800, 202.000], ["M9", 152.800, 206.000],
  ["M9", 167.200, 234.000], ["M9", 167.200, 238.000], ["M9", 167.200, 242.000], ["M9", 167.200, 246.000], ["M9", 162.400, 234.000], ["M9", 162.400, 238.000], ["M9", 162.400, 242.000], ["M9", 162.400, 246.000], ["M9", 157.600, 234.000], ["M9", 157.600, 238.000], ["M9", 157.600, 242.000], ["M9", 157.600, 246.000], ["M9", 152.800, 234.000], ["M9", 152.800, 238.000], ["M9", 152.800, 242.000], ["M9", 152.800, 246.000],
  ["M9", 167.200, 274.000], ["M9", 167.200, 278.000], ["M9", 167.200, 282.000], ["M9", 167.200, 286.000], ["M9", 162.400, 274.000], ["M9", 162.400, 278.000], ["M9", 162.400, 282.000], ["M9", 162.400, 286.000], ["M9", 157.600, 274.000], ["M9", 157.600, 278.000], ["M9", 157.600, 282.000], ["M9", 157.600, 286.000], ["M9", 152.800, 274.000], ["M9", 152.800, 278.000], ["M9", 152.800, 282.000], ["M9", 152.800, 286.000],
  ["M9", 167.200, 312.384], ["M9", 167.200, 313.151], ["M9", 167.200, 313.919], ["M9", 167.200, 314.686], ["M9", 162.400, 312.384], ["M9", 162.400, 313.151], ["M9", 162.400, 313.919], ["M9", 162.400, 314.686], ["M9", 157.600, 312.384], ["M9", 157.600, 313.151], ["M9", 157.600, 313.919], ["M9", 157.600, 314.686], ["M9", 152.800, 312.384], ["M9", 152.800, 313.151], ["M9", 152.800, 313.919], ["M9", 152.800, 314.686],
]
