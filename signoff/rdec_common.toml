# ----------------------------------------------------------------------------
# rdec_common.toml
# Sign-off settings shared by both speed grades
# ----------------------------------------------------------------------------

related_clocks = [["core_clk", "cfg_clk"]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Bench runs beyond the twelve of design.json
# ----------------------------------------------------------------------------

# The design check allows twelve bench runs, and the twelve locked cases fill
# them, so this run of the same testbench counts in coverage and mutants,
# whose runs must all pass with no mutant on; a release run leaves it out.
[[extra_bench]]
top      = "rdec_tb"
files    = ["tb/rdec_tb.sv"]
plusargs = ["+test=cfg_reset_drop"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each taken through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["capture", "shift"]
reason = "in test mode the synchronizers pass the reset pins straight through"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_cfg_bresp[0]", "s_cfg_bresp[1]", "s_cfg_rresp[0]", "s_cfg_rresp[1]"]
reason = "every AXI4-Lite response is OKAY (interface specification, register map)"

[[allow]]
what   = "unread_input"
names  = [
    "s_cfg_araddr[0]",
    "s_cfg_araddr[1]",
    "s_cfg_awaddr[0]",
    "s_cfg_awaddr[1]",
    "s_cfg_wdata[6]",
    "s_cfg_wdata[7]",
    "s_cfg_wdata[12]",
    "s_cfg_wdata[13]",
    "s_cfg_wdata[14]",
    "s_cfg_wdata[15]",
    "s_cfg_wdata[16]",
    "s_cfg_wdata[17]",
    "s_cfg_wdata[18]",
    "s_cfg_wdata[19]",
    "s_cfg_wdata[20]",
    "s_cfg_wdata[21]",
    "s_cfg_wdata[22]",
    "s_cfg_wdata[23]",
    "s_cfg_wdata[24]",
    "s_cfg_wdata[25]",
    "s_cfg_wdata[26]",
    "s_cfg_wdata[27]",
    "s_cfg_wdata[28]",
    "s_cfg_wdata[29]",
    "s_cfg_wdata[30]",
    "s_cfg_wdata[31]",
    "s_cfg_wstrb[2]",
    "s_cfg_wstrb[3]"
]
reason = "register addresses are word aligned, and no register holds a field in these data bits or byte lanes"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
