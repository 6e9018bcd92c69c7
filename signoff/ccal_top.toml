include = "signoff/ccal_top.limits.toml"
design = "designs/ccal_top.json"
patience = 4

[files]
synth = "build/ccal_top/1_synth.v"
odb = "build/ccal_top/6_final.odb"
gds = "build/ccal_top/6_final.gds"

[[macro]]
name = "ccal_tile"
lef = "build/ccal_tile/views/ccal_tile.lef"
gds = "build/ccal_tile/6_final.gds"
lib = { slow = "build/ccal_tile/views/ccal_tile_slow.lib", typical = "build/ccal_tile/views/ccal_tile_typ.lib", fast = "build/ccal_tile/views/ccal_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ccal_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ccal_top_scan_shift.sdc"]

# Scan flops and the top's own chains are put in by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched after placement"

[power]
workload = "test=workload"
