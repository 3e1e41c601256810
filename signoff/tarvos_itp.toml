# Tarvos-ITP sign-off configuration

include = "signoff/tarvos_itp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tarvos_itp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tarvos_itp/base/6_final.odb"
gds = "build/flow/results/asap7/tarvos_itp/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tarvos_itp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarvos_itp_shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# Workload for power
[power]
workload = "test=workload"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement, and the RTL ties scan_out low"
