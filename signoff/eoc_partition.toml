include = ["signoff/eoc_partition.limits.toml", "signoff/eoc_partition.common.toml", "signoff/eoc_partition.modes.toml"]
design = "designs/eoc_partition.json"

[files]
synth = "build/synth/eoc_partition/synth.v"
def = "build/eoc_partition/final.def"
gds = "build/eoc_partition/final.gds"
