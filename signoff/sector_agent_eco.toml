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
except = ["_111284_", "_123986_", "_154074_", "_154075_", "_154076_", "_154101_", "_159421_", "_159422_", "_159423_", "_159424_", "_159426_", "_159428_", "_159429_", "_159430_", "_159431_", "_159432_", "_159435_", "_159436_", "_159438_", "_159439_", "_159442_", "_159443_", "_159444_", "_159445_", "_159447_", "_159448_", "_163097_", "_163100_", "_163109_", "_163110_", "_163111_", "_163112_", "_163113_", "_163114_", "_163115_", "_163116_", "_163117_", "_163118_", "_163119_", "_163127_", "_163133_", "_163134_", "_163136_", "_163139_", "_163283_", "_163583_", "_163591_", "_163592_", "_166727_", "_166728_", "_167543_", "_167544_", "_167545_", "_167546_", "_167547_", "_167548_", "_167549_", "_170272_", "_170273_", "_170276_", "_170277_", "_172074_", "_174233_", "_177383_", "_177453_", "_179075_", "_179081_", "_179088_", "_179169_", "_179177_", "_179178_", "_179195_", "_179196_", "_179208_", "_179209_", "_179365_", "_179373_", "_179427_", "_180611_", "_180617_", "_180620_", "_180623_", "_180628_", "_180630_", "_180637_", "_180639_", "_180644_", "_180646_", "_180649_", "_180651_", "_180657_", "_180658_", "_180662_", "_180665_", "_180693_", "_180694_", "_180707_", "_180712_", "_180719_", "_180749_", "_180758_", "_180764_", "_180771_", "_180777_", "_180797_", "_180803_", "_181013_", "_181023_", "_181032_", "_181033_", "_181034_", "_181035_", "_181036_", "_182892_", "_182893_", "_184214_", "rebuffer11804", "rebuffer11975", "rebuffer19090", "rebuffer44723", "rebuffer45271", "rebuffer62697", "rebuffer65415", "rebuffer65416", "remap35520", "remap48859", "remap48860", "remap48886", "remap48887", "remap49023", "remap49024"]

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
