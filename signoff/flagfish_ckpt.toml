include = "signoff/flagfish_ckpt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flagfish_ckpt/1_synth.v"
odb = "build/flagfish_ckpt/7_final.odb"
gds = "build/flagfish_ckpt/7_final.gds"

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
