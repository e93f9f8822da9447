include = "signoff/tlb_bank.limits.toml"
design = "designs/tlb_bank.json"

[files]
synth = "build/tlb_bank/synth.v"
odb = "build/tlb_bank/final.odb"
gds = "build/tlb_bank/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/tlb_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tlb_bank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"
