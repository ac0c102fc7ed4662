include = ["signoff/l1_bank.limits.toml", "signoff/l1_bank_common.toml"]
design = "designs/l1_bank_eco.json"

[vars]
build = "build/l1_bank_eco"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# ECO
# The tag completion gate (eco/tag_completion.patch) on the frozen bank's
# routed layout: only the write-data logic of the tag macros changes.
[frozen]
start = "build/l1_bank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO adds and removes logic cells, so the netlist and placement change; the bank's ports, pins, outline and clock tree stay"
