include = ["signoff/highworth_l1.limits.toml", "signoff/highworth_l1_common.toml"]
design = "designs/highworth_l1.json"

# A trial build of the top can be judged in place with -D build=FOLDER.
[vars]
build = "build/highworth_l1"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# BANK
[[macro]]
name = "l1_bank"
lef = "build/l1_bank/l1_bank.lef"
gds = "build/l1_bank/6_final.gds"
lib = { slow = "build/l1_bank/l1_bank_slow.lib", fast = "build/l1_bank/l1_bank_fast.lib", typical = "build/l1_bank/l1_bank_typical.lib" }
