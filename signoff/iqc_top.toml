include = ["signoff/iqc_top.limits.toml", "signoff/iqc_top.common.toml", "signoff/iqc_top.1062.toml"]
design = "designs/iqc_top.json"
patience = 3

[files]
synth = "build/iqc_top/1_synth.v"
def = "build/iqc_top/final.def"
gds = "build/iqc_top/final.gds"
