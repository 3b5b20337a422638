include = ["signoff/eoc_top.limits.toml", "signoff/eoc_top.common.toml", "signoff/eoc_top.modes.toml"]
design = "design.json"

[files]
synth = "build/synth/eoc_top/synth.v"
def = "build/eoc_top/final.def"
gds = "build/eoc_top/final.gds"

[[macro]]
name = "eoc_partition"
lef = "build/eoc_partition/views/eoc_partition.lef"
gds = "build/eoc_partition/final.gds"
lib = { slow = "build/eoc_partition/views/eoc_partition_slow.lib", typical = "build/eoc_partition/views/eoc_partition_typ.lib", fast = "build/eoc_partition/views/eoc_partition_fast.lib" }
model = ["rtl/eoc_partition.sv"]
