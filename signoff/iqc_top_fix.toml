include = ["signoff/iqc_top.limits.toml", "signoff/iqc_top.common.toml", "signoff/iqc_top.1062.toml"]
design = "designs/iqc_top_fix.json"
patience = 3

# Release 1.3: release 1.2 with the register bridge's reset gate, the end of a cut capture
# and the refused starts mended, laid out anew on release 1.0's lane with 1.0's pins. The
# patched RTL and bench are copies under build/fix, made by make from the patches in eco/.
[files]
synth = "build/iqc_top_fix/1_synth.v"
def = "build/iqc_top_fix/final.def"
gds = "build/iqc_top_fix/final.gds"
