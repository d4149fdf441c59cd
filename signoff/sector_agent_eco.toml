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
except = ["_105281_", "_117510_", "_123372_", "_135148_", "_135149_", "_152978_", "_154492_", "_154493_", "_154494_", "_154495_", "_154496_", "_154497_", "_154498_", "_160298_", "_160299_", "_160366_", "_160386_", "_160388_", "_160397_", "_160398_", "_160399_", "_160400_", "_160401_", "_160402_", "_160403_", "_160404_", "_160567_", "_160569_", "_160570_", "_160575_", "_160690_", "_160691_", "_161562_", "_161563_", "_161566_", "_161568_", "_161571_", "_161573_", "_161574_", "_161575_", "_161577_", "_161578_", "_161579_", "_161580_", "_161581_", "_161582_", "_161587_", "_161588_", "_161691_", "_161692_", "_161693_", "_161694_", "_164969_", "_164970_", "_165052_", "_165053_", "_165054_", "_170146_", "_170149_", "_170152_", "_170153_", "_170154_", "_170155_", "_170156_", "_170157_", "_170168_", "_170169_", "_170170_", "_170171_", "_176179_", "_176217_", "_178130_", "_178131_", "_178132_", "_178133_", "_178134_", "_178135_", "_178136_", "_178138_", "_178182_", "_178183_", "_178184_", "_178187_", "_178190_", "_178193_", "_178301_", "_178307_", "_178313_", "_178319_", "_178325_", "_178331_", "_178337_", "_178343_", "_178348_", "_178360_", "_178366_", "_178373_", "_178379_", "_178385_", "_178391_", "_178397_", "_181327_", "_181328_", "_181339_", "_181341_", "_181344_", "_181345_", "_181352_", "_181362_", "_181368_", "_181370_", "_181371_", "_181372_", "_181374_", "_181375_", "_181378_", "_181379_", "_181380_", "_181381_", "_182170_", "_182171_", "rebuffer10779", "rebuffer17520", "rebuffer17660", "rebuffer19580", "rebuffer26026", "rebuffer34870", "rebuffer45245", "remap34512", "remap34653", "remap34695", "remap34696", "remap34698", "remap34699", "remap41120", "remap41353", "remap42615", "remap42616", "remap47309", "remap47310", "remap47311", "remap47443"]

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
