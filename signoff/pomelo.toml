include = "signoff/pomelo.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/pomelo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pomelo_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_wstrb"]
reason = "fixed fields of single-ID 16-beat INCR bursts with every byte written"
