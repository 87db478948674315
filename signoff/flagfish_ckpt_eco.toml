include = "signoff/flagfish_ckpt.limits.toml"
design = "build/flagfish_ckpt_eco/design.json"
patience = 4

# release 1.1: the ECO's folder, whose tree/ holds the patched sources
[vars]
layout = "build/flagfish_ckpt_eco"

# the patched RTL's synthesis is the reference for equivalence
[files]
synth = "$layout/1_synth.v"
odb = "$layout/7_final.odb"
gds = "$layout/7_final.gds"

# release 1.0's routed database is the start: only the new cells and the
# wiring of the nets they touch may differ
[frozen]
start = "build/flagfish_ckpt/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

# the nets that the ECO lists in touched_nets.txt: 13 existing, 9 new
[[goal]]
figure = "nets_rerouted"
min = 22
max = 22

# The kit ships an empty stub for this macro. Its Liberty is the run-time copy
# whose placeholder energy and leakage are zero, because the specification's
# 0.5 mW per macro is its whole power.
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]
lib = "build/platform/asap7/lib/NLDM/fakeram7_64x28.lib"

[[mode]]
name = "func"
sdc = ["constraints/flagfish_ckpt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flagfish_ckpt_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis; in the RTL scan_en drives only the clock gates' test enables"

# reserved bits of the command word, which the interface says are ignored:
# bit 7, the context enables above the four built contexts, and bits 16 to 27
[[allow]]
what = "unread_input"
names = ["cmd_data[7]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"]
reason = "reserved fields of the command word, ignored by the interface's command table"

# mutants come from the changed modules; the others are drawn under release 1.0
[[mutants.keep]]
module = "clock_gate"
reason = "unchanged from release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "ckpt_sram"
reason = "unchanged from release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "rename_pipe"
reason = "unchanged from release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "rename_map"
reason = "unchanged from release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "free_list"
reason = "unchanged from release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "pin_tracker"
reason = "unchanged from release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "retire_unit"
reason = "unchanged from release 1.0, whose configuration draws its mutants"

[[mutants.keep]]
module = "slot_manager"
reason = "unchanged from release 1.0, whose configuration draws its mutants"
