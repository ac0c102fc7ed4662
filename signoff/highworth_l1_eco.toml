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
# of the ECO.
[frozen]
start = "build/highworth_l1/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the change lies inside the banks, so nothing of the top's own netlist or layout may differ"
