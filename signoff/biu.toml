include = "signoff/biu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/biu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/biu_shift.sdc"]

# Own models: the shipped fakeram model ORs each write into the old word,
# and the shipped fakeregfile model has the wrong ports.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL only declares the ports"

[power]
mode = "func"
workload = "test=workload"
