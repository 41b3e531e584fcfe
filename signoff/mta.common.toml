[files]
synth = "build/mta/synth/mta.v"
def = "build/mta/final.def"
gds = "build/mta/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mta_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mta_shift.sdc"]

# MACROS
# The SRAMs are read from copies of the kit's views without internal power (make sram-views). The
# kit's views give every SRAM the same 1.345 pJ at each clock edge, whatever its size, while the
# limits' power.macro_mw already holds each SRAM's access power from the specification and is added
# to the view's own. Timing arcs, capacitances and leakage are the kit's, in every corner.
[[macro]]
name = "fakeram7_256x32"
lib.slow = "build/mta/views/fakeram7_256x32.lib"
lib.typical = "build/mta/views/fakeram7_256x32.lib"
lib.fast = "build/mta/views/fakeram7_256x32.lib"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]
lib.slow = "build/mta/views/fakeregfile_32x46.lib"
lib.typical = "build/mta/views/fakeregfile_32x46.lib"
lib.fast = "build/mta/views/fakeregfile_32x46.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib.slow = "build/mta/views/fakeregfile_64x64.lib"
lib.typical = "build/mta/views/fakeregfile_64x64.lib"
lib.fast = "build/mta/views/fakeregfile_64x64.lib"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "haddr[0]", "haddr[1]", "haddr[16]", "haddr[17]", "haddr[18]",
         "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]",
         "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "AHB fields that the slave ignores: burst, protection, the address outside the 64 KiB map and within the word, and htrans[0], since NONSEQ and SEQ both start a transfer"

[[allow]]
what = "unread_input"
names = ["cand_data[38]", "cand_data[39]", "cand_data[40]", "cand_data[41]", "cand_data[42]",
         "cand_data[43]", "cand_data[44]", "cand_data[45]", "cand_data[46]", "cand_data[47]",
         "cand_data[86]", "cand_data[87]", "cand_data[88]", "cand_data[89]", "cand_data[90]",
         "cand_data[91]", "cand_data[92]", "cand_data[93]", "cand_data[94]", "cand_data[95]",
         "stub0_data[36]", "stub0_data[37]", "stub0_data[38]", "stub0_data[39]", "stub0_data[76]",
         "stub0_data[77]", "stub0_data[78]", "stub0_data[79]", "stub1_data[36]", "stub1_data[37]",
         "stub1_data[38]", "stub1_data[39]", "stub1_data[76]", "stub1_data[77]", "stub1_data[78]",
         "stub1_data[79]", "stub2_data[36]", "stub2_data[37]", "stub2_data[38]", "stub2_data[39]",
         "stub2_data[76]", "stub2_data[77]", "stub2_data[78]", "stub2_data[79]"]
reason = "reserved bits of the candidate and stub words"

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test mode bypasses the reset synchronizer, so the tester drives rst_n in step with scan_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "core reset, asserted at once and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the register bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_ready", "u_bridge.u_sync_core_ready.sync_stage2"]
reason = "each half of the register bridge sees the other half's reset through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.hresetn_held"]
reason = "the core half of the register bridge sees the AHB reset, registered on hclk, through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.host_write", "u_ahb.host_word", "u_ahb.host_addr", "u_ahb.host_wdata"]
reason = "held from the start of a transfer until its acknowledge; the core half takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_rdata", "u_bridge.held_error"]
reason = "held from the response until the next request; the AHB half takes them on the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# POWER
# The workload and its window are set by the configuration that includes this file.
[power]
mode = "func"
corner = "SS"

# VIEWS
[[rebuilt]]
committed = "signoff/mta.bumps.toml"
built = "build/mta/power_sources.toml"
