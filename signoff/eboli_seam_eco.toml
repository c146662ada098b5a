include = ["signoff/eboli_seam.limits.toml", "signoff/bumps.toml", "signoff/eboli_seam.common.toml"]
name = "eboli_seam_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/syn/eboli_seam.v"
def = "build/pnr/eco/final.def"
gds = "build/pnr/eco/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the gradient threshold is an ECO on the routed database: outline and pins stay, the memories stay in place (scripts/eco_report.py), and the change's cells are placed and routed around the rest"
