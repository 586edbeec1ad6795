include = ["signoff/tiadc_cal.limits.toml", "signoff/tiadc_cal.design.toml", "signoff/tiadc_cal.grade533.toml"]
design = "design.json"

[files]
synth = "build/synth.v"
def = "build/13_eco.def"
gds = "build/tiadc_cal.gds"
