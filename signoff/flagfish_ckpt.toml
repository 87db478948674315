include = "signoff/flagfish_ckpt.limits.toml"
design = "build/flagfish_ckpt_patched/design.json"
patience = 4

# the flow's folder; -D layout=FOLDER judges a saved copy of an earlier pass.
# The design file is the patched copy's, which make tree writes.
[vars]
layout = "build/flagfish_ckpt"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/7_final.odb"
gds = "$layout/7_final.gds"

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
