include = ["signoff/sibuyan_tlb.limits.toml", "signoff/sibuyan_tlb.bumps.toml"]
design = "designs/sibuyan_tlb.json"
# The mutants' equivalence proofs are given up after about a minute each. On a loaded machine the
# proof of walk_tracker.sv:131 (oldest_offset bit 3 stuck at 1), which settles in time alone, ran out
# and left one more survivor than the 85% bar allows, so the top's time-outs are doubled.
patience = 2

[files]
synth = "build/sibuyan_tlb/synth.v"
odb = "build/sibuyan_tlb/final.odb"
gds = "build/sibuyan_tlb/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sibuyan_tlb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sibuyan_tlb.sdc"]

# PORT BUDGETS
# The core, sync, snoop and APB budgets are the specification's and stand in its limits. Scan ports
# follow the clock of their chain; every other port keeps the same driver and load. In shift every
# port keeps its functional budget or more.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The bank's abstract is written once from its placed pins and is the same in every view. The
# Liberty views are the final ones, from the routed bank and its parasitics.
[[macro]]
name = "tlb_bank"
lef = "build/tlb_bank/views/tlb_bank.lef"
gds = "build/tlb_bank/final.gds"
lib = { slow = "build/tlb_bank/views/tlb_bank_slow.lib", typical = "build/tlb_bank/views/tlb_bank_typical.lib", fast = "build/tlb_bank/views/tlb_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "nest reset pin, synchronized in assertion and release by three flip-flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, synchronized in assertion and release by three flip-flops"

# The stitcher deals the banks' chains over the top's chains, so a bank's scan_in pins are rewired
# too. Inside a bank they reach only the scan inputs of its flops, which nothing reads with the scan
# enable low.
# APB ACCESS HANDSHAKE
# An access crosses as a request into the nest domain and an acknowledge back, each through a
# two-flop synchronizer. The held address, data and strobes stay still while the request is up, and
# the nest side takes them only on the synchronized request. The read response stays still until
# its acknowledge, and the APB side takes it only on the synchronized acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge_n"]
reason = "request and acknowledge of the APB access handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_data", "u_apb_regs.held_strobe", "u_apb_regs.held_select", "u_apb_regs.held_write"]
reason = "APB access held stable while its request crosses"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data"]
reason = "read response held stable while its acknowledge crosses"

# The synchronized nest reset enters the APB domain through a synchronizer of its own, so that APB
# accesses wait while the nest domain is in reset. It starts at the nest synchronizer's third stage,
# which synthesis names after its output net, nest_synced_n.
[[crossing]]
scheme = "reset"
from = ["nest_synced_n"]
modes = ["func"]
reason = "synchronized nest reset, brought into the APB domain by its own three flip-flops"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
    "core_req_ea[0]", "core_req_ea[1]", "core_req_ea[2]", "core_req_ea[3]", "core_req_ea[4]",
    "core_req_ea[5]", "core_req_ea[6]", "core_req_ea[7]", "core_req_ea[8]", "core_req_ea[9]",
    "core_req_ea[10]", "core_req_ea[11]",
]
reason = "offset within a 4 KB page, the smallest page size, below every set index, tag and walk page"

[[allow]]
what = "unread_input"
names = [
    "core_req_ea[56]", "core_req_ea[57]", "core_req_ea[58]", "core_req_ea[59]", "core_req_ea[60]",
    "core_req_ea[61]", "core_req_ea[62]", "core_req_ea[63]",
]
reason = "above the 56-bit real address, the widest address that any entry keeps"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte-lane address bits of a 32-bit register interface whose registers are all whole words"

[[allow]]
what = "unread_input"
names = [
    "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
    "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
    "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
    "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
    "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
    "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "every writable register bit is in bits 2:0 (CONTROL bits 1:0 and ERROR_STATUS bits 2:0)"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "strobes of bytes 1 to 3, which hold no writable register bit"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the registers have no protection levels, so the protection type is accepted and ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "tlb_bank/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# POWER WINDOW
# Power is taken over the workload run's three back-to-back batches alone, without the reset, fills,
# sync and drain around them. Their 768 sweep reads take the issue slot (core_req_ready low) at edges
# 621 to 2155 of the run, and the banks clear their valid bits on the last at edge 2160. The window
# runs from the fall of the clock before edge 621 to its fall after edge 2160, 1,540 cycles of
# 0.952 ns. The run keeps these edges at every seed, and the bank's own sign-off uses the same window.
[power]
from_ns = 590.240
to_ns = 2056.320
