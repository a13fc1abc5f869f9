# Pokeweed-RCD sign-off configuration
include = "signoff/rcd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rcd/1_synth.v"
odb = "build/rcd/final.odb"
gds = "build/rcd/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous in service and enters the two-stage synchronizer of rcd_reset_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

[power]
workload = "test=workload"

# reserved and ignored bits of the interface
[[allow]]
what = "constant_output"
names = ["rpt_data[59]", "rpt_data[61]", "rpt_data[62]"]
reason = "reserved bits of the report word, always 0 by the interface specification"

[[allow]]
what = "unread_input"
names = ["tone_data[60]", "tone_data[61]"]
reason = "bits 61:60 of a tone beat are ignored by the interface specification"
