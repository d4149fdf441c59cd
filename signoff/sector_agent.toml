include = "signoff/sector_agent.limits.toml"
design = "design.json"
# The constraint audit of each mode walks about 75,000 data pins and every port bit. It took about 2 h 45 min in a whole
# run and was cut off at three hours on a slower machine, so every time-out is five times the default.
patience = 5

# FILES
[files]
synth = "build/flow/synth/sector_agent.v"
def = "build/flow/final/sector_agent.def"
gds = "build/flow/final/sector_agent.gds"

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
