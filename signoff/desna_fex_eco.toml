include = "signoff/desna_fex.limits.toml"
design = "design.json"
patience = 4

# The ECO database on the updated kit. Equivalence is proved against the frozen synthesized netlist.
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# UPDATED KIT
# Liberty without the banned cells, and extraction rules with the higher wire capacitance, at every corner. Each
# group is named with the date that the flow reads, since the kit's FF corner holds a second SIMPLE RVT file.
[[corner]]
name = "SS"
lib = [
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz",
    "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds", "build/kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# FROZEN DATABASE
# The frozen database holds no full or half adder, so the replacement at most swaps masters and the logic is kept. An
# adder rebuilt from other cells would be named under except, with its reason.
[frozen]
start = "build/flow/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "reserved bits of FRAME_SIZE, the widest register written from apb_pwdata; no register field lies there"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/desna_fex.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/desna_fex.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after global placement"

[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "each reset pin enters a plain two-flop synchroniser in each clock domain, which asserts and releases the internal reset on that clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.start_toggle_reg", "u_frame_ctrl.done_toggle_reg", "u_frame_ctrl.core_busy_reg"]
reason = "the start and done toggles and the core busy level each cross through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.size_width[*]_reg", "u_apb_regs.size_height[*]_reg"]
reason = "the frame size words are held while a frame runs and are taken in the core domain on the synchronised start toggle"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.latency_hold[*]_reg"]
reason = "the latency word is held from the done toggle on and is taken in the APB domain on the synchronised done toggle"
