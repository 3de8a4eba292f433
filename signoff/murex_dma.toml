include = "signoff/murex_dma.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
layout = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/murex_dma.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/murex_dma.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are stitched by the flow after placement, and scan_en only opens the clock gates in the RTL"

# clock-domain crossings, all inside the ring bridge
[[crossing]]
scheme = "synchroniser"
from = ["bridge.request_level_reg", "bridge.acknowledge_level_reg", "bridge.core_ready_reg"]
gated_by = ["rst_bridge_reg", "ring_rst_stage_reg"]
reason = "four-phase request and acknowledge and the core-ready flag, each a level through a two-flop synchronizer; the synchronizers are cleared by their own domain's distributed reset"

[[crossing]]
scheme = "qualified"
from = ["bridge.held_addr[*]_reg", "bridge.held_wdata[*]_reg", "bridge.held_write_reg", "bridge.held_tag_reg"]
reason = "held stable while the request is up and loaded only while the handshake is idle; the core copies them on the edge that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["bridge.ack_tag_reg", "bridge.read_data_held[*]_reg"]
reason = "held stable while the acknowledge is up; the ring side copies them while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port enters a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_en is free in the shift mode, so the reset ports reach their synchronizers' first stages there too, each a two-flop synchronizer of its own domain"

# ports that the burst rule and the single write ID hold constant, or leave unread
[[allow]]
what = "constant_output"
names = ["m*_axi_araddr[0]", "m*_axi_araddr[1]", "m*_axi_araddr[2]", "m*_axi_araddr[3]",
         "m*_axi_awaddr[0]", "m*_axi_awaddr[1]", "m*_axi_awaddr[2]", "m*_axi_awaddr[3]",
         "m*_axi_arlen[2]", "m*_axi_arlen[3]", "m*_axi_arlen[4]", "m*_axi_arlen[5]", "m*_axi_arlen[6]", "m*_axi_arlen[7]",
         "m*_axi_awlen[2]", "m*_axi_awlen[3]", "m*_axi_awlen[4]", "m*_axi_awlen[5]", "m*_axi_awlen[6]", "m*_axi_awlen[7]",
         "m*_axi_arsize", "m*_axi_awsize", "m*_axi_arburst", "m*_axi_awburst", "m*_axi_awid"]
reason = "addresses are 16-byte aligned, bursts have at most four beats of 16 bytes and are INCR, and every write has ID 0; the bits stay in the port list for the fabric"

[[allow]]
what = "unread_input"
names = ["m*_axi_bid", "m*_axi_rlast"]
reason = "every write has ID 0, and the read engine counts the beats of each burst itself"


# released abstract and timing models, as make views builds them from the layout
[[rebuilt]]
committed = "views/murex_dma.lef"
built = "$layout/views/murex_dma.lef"

[[rebuilt]]
committed = "views/murex_dma_*.lib"
built = "$layout/views/murex_dma_*.lib"
