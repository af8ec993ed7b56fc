include = "signoff/madrid_sbf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/madrid_sbf/synth.v"
def = "build/madrid_sbf/final.def"
gds = "build/madrid_sbf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are inserted in the layout after the floorplan"
