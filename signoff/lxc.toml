include = ["signoff/lxc.limits.toml", "signoff/lxc.bumps.toml"]
design = "design.json"
patience = 3

# The slice's hardened views, taken from its own flow unless another folder is given (-D slice=...).
[vars]
slice = "build/flow/lxc_slice"

[files]
synth = "build/flow/lxc/1_synth.v"
odb = "build/flow/lxc/6_final.odb"
gds = "build/flow/lxc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lxc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lxc.shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/lxc_upset_pkg.sv", "sim/fakeregfile_32x46.sv"]

[[macro]]
name = "lxc_slice"
lef = "$slice/lxc_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/lxc_slice_SS.lib", typical = "$slice/lxc_slice_TT.lib", fast = "$slice/lxc_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronised by two plain flops and pipelined to the slices"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset, synchronised by two plain flops"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is held low, and inside each slice it deselects every scan input, which the slice timing view cannot show"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake_ring.req", "u_handshake_core.ack", "u_registers.irq"]
reason = "request, acknowledge and interrupt are levels, each taken through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_ring.req_write", "u_handshake_ring.req_addr", "u_handshake_ring.req_wdata", "u_handshake_core.ack_rdata", "u_handshake_core.ack_error"]
reason = "held stable while the request or the acknowledge is up, and taken only under its synchronised copy"
