include = "signoff/sector_agent.limits.toml"
# The patched copy of the checkout that make eco-copy writes, whose design file names the copied RTL and bench.
design = "build/eco/src/design_eco.json"
# The constraint audit of each mode walks about 75,000 data pins and every port bit. It took about 2 h 45 min in a whole
# run and was cut off at three hours on a slower machine, so every time-out is five times the default.
patience = 5

# FILES
# The netlist of the patched RTL, and the layout of the ECO stage on the frozen routed database.
[files]
synth = "build/eco/src/build/flow/synth/sector_agent.v"
def = "build/eco/stage/sector_agent.def"
gds = "build/eco/stage/sector_agent.gds"

# FROZEN LAYOUT
# The start is the frozen routed database as DEF, which the open tools read. The ECO changes the cones of the snoop
# data slots and the L2 access queue, so logic and netlist are not held. Its new cells sit in gaps that fillers left,
# so the macros and every other cell keep their places, and the router reroutes only the nets whose pins changed.
[frozen]
start = "build/flow/final/sector_agent.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Removed cells, written from the stage's edits by eco/frozen_except.py
reason = "The ECO removes the gates of the changed cones that the patched netlist no longer has, and moves no other cell."
except = ["_107348_", "_108374_", "_119832_", "_157809_", "_157810_", "_157869_", "_157870_", "_157879_", "_157880_", "_157881_", "_157891_", "_157914_", "_157915_", "_157925_", "_157926_", "_157928_", "_157930_", "_157931_", "_157987_", "_157989_", "_157990_", "_157991_", "_157992_", "_157993_", "_158039_", "_158057_", "_158058_", "_158063_", "_158064_", "_158066_", "_158083_", "_159773_", "_159798_", "_159801_", "_159802_", "_159803_", "_159804_", "_159808_", "_159809_", "_159810_", "_159812_", "_159814_", "_159815_", "_162623_", "_163627_", "_163628_", "_163629_", "_163630_", "_163631_", "_163632_", "_163633_", "_164085_", "_164152_", "_164794_", "_164795_", "_164796_", "_164797_", "_164798_", "_167070_", "_167071_", "_167076_", "_167870_", "_167873_", "_167881_", "_167884_", "_167885_", "_167886_", "_167887_", "_167888_", "_167889_", "_167890_", "_167892_", "_167893_", "_167894_", "_167895_", "_167896_", "_170336_", "_170337_", "_170338_", "_170339_", "_178082_", "_178084_", "_178085_", "_178086_", "_178087_", "_178088_", "_183374_", "_183377_", "_183378_", "_183379_", "_183380_", "_183382_", "_183383_", "_183384_", "_183385_", "_183386_", "_183387_", "_183389_", "_183390_", "_183391_", "_183528_", "_183534_", "_183535_", "_183536_", "_183538_", "_183539_", "_183540_", "_183541_", "_183542_", "_183544_", "_183545_", "_183547_", "_183548_", "_183549_", "_183550_", "_183551_", "_183552_", "_183553_", "_184779_", "_184780_", "_184781_", "_184782_", "_184783_", "_184784_", "_184785_", "_184786_", "_184835_", "_184867_", "_184868_", "rebuffer16993", "rebuffer18978", "rebuffer19397", "rebuffer20028", "rebuffer56023", "remap37427", "remap37609", "remap37614", "remap37615", "remap37616", "remap37617", "remap37618", "remap37633", "remap43819", "remap49226", "remap52131", "remap52138", "remap52139", "remap52261"]

# FULL MERGE ENTRIES
# Snoop data of a half whose two sectors are full in the merge buffer leaves within 10 cycles of the snoop, and no
# sector that a snoop found full is read from the L2.
[[goal]]
figure = "bench_snoop_full_cycles"
max = 10

[[goal]]
figure = "bench_full_sector_reads"
max = 0

# OUTLINE
# Fixed at RTL freeze (commit cdb3fba): die 302.94 x 151.47 um, core 298.62 x 147.15 um.
[[goal]]
figure = "die_width_um"
min = 302.93
max = 302.95

[[goal]]
figure = "die_height_um"
min = 151.46
max = 151.48

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# The specification budgets the functional ports in func mode only. Scan ports get a budget of their own in both modes,
# and the functional ports keep their func budgets while the chains shift. Clocks have a driver only, and the resets
# are clocked at the edge of their own domain in func mode.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "apb_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "h2d_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "d2h_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "own_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# REGISTERS THAT SYNTHESIS RE-ENCODED
# The equivalence checker proves the synthesized netlist of the frozen RTL equal to the RTL with registers free (not
# paired one to one), exit 0 (make eq-synth). The RTL check's register-by-register comparison failed on 937 registers
# of these units in the first sign-off run, where synthesis joined or re-encoded queue words, pipeline registers and
# counters, so what they feed rests on the random runs.
[[retimed]]
registers = ["g_bank*", "u_host_rx.*", "u_tracker.*", "u_merge.*", "u_ingress.*", "u_apb.answer_data*", "u_snoop.slot_bogus*", "error_event*"]
reason = "synthesis joined or re-encoded registers of the tag banks, the host queues, the tracker, the merge buffer, store ingress and the APB read data, which the equivalence checker proves equal to the RTL as a whole"

# INPUTS THAT NOTHING READS
[[allow]]
what = "unread_input"
names = ["st_addr[0]", "st_addr[1]", "st_addr[2]", "st_addr[3]", "st_addr[4]"]
reason = "the byte within a sector, which a store gives by its byte enables instead"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register names a bit above bit 23, and bits that the register map does not name are ignored on a write"

[[allow]]
what = "unread_input"
names = ["l2_return_tag[3]"]
reason = "a read's tag is its data assembly slot and sector in bits 2 to 0, so bit 3 of every tag issued is 0, and the L2 returns the tag unchanged"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "test mode is kept at the boundary for the top level's test controller; the reset synchronizers are scanned, so the slice needs no bypass of them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low in the RTL until then"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset may assert at any time and is taken through a synchronizer in its own domain, and apb_rst_n also through one in the core, which clears the record of outstanding L2 reads only while both resets are low"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req_toggle", "u_windows.apb_ack_toggle", "u_windows.core_active"]
reason = "the request and acknowledge toggles of the register handshake, and the core's active flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_req_write", "u_apb.apb_req_addr", "u_apb.apb_req_wdata"]
reason = "request fields held still from the request toggle until the acknowledge, taken by the core once the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_windows.apb_ack_rdata", "u_windows.apb_ack_error"]
reason = "acknowledge fields held still until the next request, taken by the APB side once the synchronized acknowledge toggle changes"
