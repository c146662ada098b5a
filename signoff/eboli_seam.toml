include = ["signoff/eboli_seam.limits.toml", "signoff/bumps.toml", "signoff/eboli_seam.common.toml"]
design = "design.json"

[files]
synth = "build/syn/eboli_seam.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
