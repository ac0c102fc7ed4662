include = ["signoff/highworth_l1.limits.toml", "signoff/highworth_l1_common.toml"]
design = "designs/highworth_l1_eco.json"

[vars]
build = "build/highworth_l1_eco"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# BANK
# The banks take the bank's ECO, whose ports and abstract are those of the
# frozen bank.
[[macro]]
name = "l1_bank"
lef = "build/l1_bank_eco/l1_bank.lef"
gds = "build/l1_bank_eco/6_final.gds"
lib = { slow = "build/l1_bank_eco/l1_bank_slow.lib", fast = "build/l1_bank_eco/l1_bank_fast.lib", typical = "build/l1_bank_eco/l1_bank_typical.lib" }

# ECO
# The top's own layout is the frozen one; its GDS and timing take the banks
# of the ECO. The start is the frozen ECO stage's database, since the final
# layout of both levels is the same file; finish adds only fill to it.
[frozen]
start = "build/highworth_l1/5_1_eco.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the change lies inside the banks, so no cell, pin or tree of the top may move or change; finish adds fill"
