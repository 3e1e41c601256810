# Tarvos-ITP sign-off configuration

include = "signoff/tarvos_itp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tarvos_itp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tarvos_itp/eco/6_final.odb"
gds = "build/flow/results/asap7/tarvos_itp/eco/6_final.gds"

# Hand-off views, committed from the signed-off run and built again by make views
[[rebuilt]]
committed = "views/tarvos_itp.lef"
built = "build/views/tarvos_itp.lef"

[[rebuilt]]
committed = "views/tarvos_itp_slow.lib"
built = "build/views/tarvos_itp_slow.lib"

[[rebuilt]]
committed = "views/tarvos_itp_fast.lib"
built = "build/views/tarvos_itp_fast.lib"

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

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = [
  "fetch_addr[35]", "fetch_addr[36]", "fetch_addr[37]", "fetch_addr[38]", "fetch_addr[39]", "fetch_addr[40]", "fetch_addr[41]", "fetch_addr[42]",
  "fetch_addr[43]", "fetch_addr[44]", "fetch_addr[45]", "fetch_addr[46]", "fetch_addr[47]", "fetch_addr[20]", "fetch_addr[21]", "fetch_addr[22]",
  "fetch_addr[23]", "fetch_addr[24]", "fetch_addr[25]", "fetch_addr[26]", "fetch_addr[0]", "fetch_addr[1]", "hist_pc[0]", "hist_pc[1]",
  "hist_target[0]", "hist_target[1]", "redirect_pc[0]", "redirect_pc[1]", "redirect_target[0]", "redirect_target[1]", "resolve_addr[11]", "resolve_addr[12]",
  "resolve_addr[13]", "resolve_addr[14]", "resolve_addr[15]", "resolve_addr[16]", "resolve_addr[17]", "resolve_addr[18]", "resolve_addr[19]", "resolve_addr[20]",
  "resolve_addr[21]", "resolve_addr[22]", "resolve_addr[23]", "resolve_addr[24]", "resolve_addr[25]", "resolve_addr[26]", "resolve_addr[27]", "resolve_addr[28]",
  "resolve_addr[29]", "resolve_addr[30]", "resolve_addr[31]", "resolve_addr[32]", "resolve_addr[33]", "resolve_addr[34]", "resolve_addr[35]", "resolve_addr[36]",
  "resolve_addr[37]", "resolve_addr[38]", "resolve_addr[39]", "resolve_addr[40]", "resolve_addr[41]", "resolve_addr[42]", "resolve_addr[43]", "resolve_addr[44]",
  "resolve_addr[45]", "resolve_addr[46]", "resolve_addr[47]", "resolve_addr[0]", "resolve_addr[1]", "resolve_meta[129]", "resolve_meta[130]", "resolve_meta[131]",
  "resolve_meta[135]", "resolve_meta[136]", "resolve_meta[137]", "resolve_meta[138]", "resolve_meta[139]", "resolve_meta[140]", "cfg_wdata[8]", "cfg_wdata[9]",
  "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]",
  "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
  "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "the ports carry whole addresses and words, and the logic reads only part of them: fetch_addr bits 34:27 and 19:2 feed the hashes, the history group folds addresses from bit 2, the update takes only the base index from resolve_addr and neither the alternate provider nor the checkpoint identifier from resolve_meta, and no register is wider than eight bits"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin clears its two-flop synchronizer at once and is released through it"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "the configuration reset pin clears its two-flop synchronizer at once and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_port.request", "regs.acknowledge", "regs.reset_flag", "cfg_port.core_reset_synchronizer.second_stage"]
reason = "request and acknowledge levels of the four-phase register handshake, the core-in-reset flag and the port's copy of it returned to the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cfg_port.addr_q", "cfg_port.wdata_q", "cfg_port.we_q"]
reason = "address, write flag and data held by the port from before the request rises until the acknowledge returns or a configuration reset clears them, and read by the core only while the synchronized request is high. The core has taken the request before such a clear as long as the clk period is at most 0.3 times the cfg_clk period and no configuration reset starts from one cfg_clk cycle before a core reset until four clk cycles after the core leaves it (interface, Conventions and Outcomes around resets)"

[[crossing]]
scheme = "qualified"
from = ["regs.rdata_q"]
to = ["cfg_port.capture_q"]
reason = "read data held by the core while its acknowledge is high, and captured by the port only when the synchronized acknowledge is high. That acknowledge belongs to the port's current request, also after a configuration reset cuts one, as long as the clk period is at most 0.3 times the cfg_clk period, because the core then drops the cut request's acknowledge before the port samples it (interface, Conventions)"
