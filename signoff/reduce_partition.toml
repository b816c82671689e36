include = ["signoff/reduce_partition.limits.toml", "signoff/reduce_partition.common.toml"]
design = "designs/reduce_partition.json"

[files]
synth = "build/reduce_partition/synth/reduce_partition.v"
def = "build/reduce_partition/final/reduce_partition.def"
gds = "build/reduce_partition/final/reduce_partition.gds"
