# Sign-off configuration of the top level
include = ["signoff/sorgue_iqe.limits.toml", "flow/sorgue_iqe/power_sources.toml", "signoff/sorgue_iqe_common.toml"]
design = "designs/sorgue_iqe.json"

[files]
synth = "build/sorgue_iqe/synth/sorgue_iqe.v"
def = "build/sorgue_iqe/eco/eco.def"
gds = "build/sorgue_iqe/gds/sorgue_iqe.gds"
