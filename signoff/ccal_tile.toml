include = "signoff/ccal_tile.limits.toml"
design = "designs/ccal_tile.json"

[files]
synth = "build/ccal_tile/1_synth.v"
odb = "build/ccal_tile/6_final.odb"
gds = "build/ccal_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccal_tile_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ccal_tile_scan_shift.sdc"]

# Scan flops, their enables and the chains are put in by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched after placement"

[power]
workload = "test=workload"
