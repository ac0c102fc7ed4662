include = ["signoff/l1_bank.limits.toml", "signoff/l1_bank_common.toml"]
design = "designs/l1_bank.json"

# A trial layout is judged with -D build=FOLDER.
[vars]
build = "build/l1_bank"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"
