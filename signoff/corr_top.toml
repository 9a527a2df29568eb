# ------------------------------------------------------------------
# corr_top.toml
# Sign-off configuration of the correlator top level
# ------------------------------------------------------------------

include = ["signoff/corr_top.limits.toml", "signoff/corr_top.power.toml"]
design  = "designs/corr_top.json"
patience = 4

# The tile's views come from its routed database. CI's early run points
# tile_views at the placed tile's views (-D tile_views=...).
[vars]
tile_views = "build/corr_tile/views"

[files]
synth = "build/corr_top/1_synth.v"
odb   = "build/corr_top/final/corr_top.odb"
gds   = "build/corr_top/final/corr_top.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "corr_tile"
lef  = "$tile_views/corr_tile.lef"
gds  = "build/corr_tile/final/corr_tile.gds"
lib  = { slow = "$tile_views/corr_tile_slow.lib", typical = "$tile_views/corr_tile_typical.lib", fast = "$tile_views/corr_tile_fast.lib" }

# ------------------------------------------------------------------
# Scan inserted after synthesis
# ------------------------------------------------------------------

# The RTL declares the scan ports and ties scan_out low. The chains are
# stitched by location after global placement, so the logic is compared
# with scan_en held low and the scan outputs are left out. Each tile's
# chain input then comes from the top's last scan flop of its chain, not
# from scan_in; the tile reads it only while scan_en is high (the tile's
# own sign-off compares it with scan_en low), so it is held in both.
[[inserted]]
hold   = { scan_en = 0, "corr_tile/scan_in[0]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ------------------------------------------------------------------
# Inputs that the logic does not read
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["tag_time[0]", "tag_time[1]", "tag_time[2]", "tag_time[3]", "tag_time[4]", "tag_time[5]",
          "tag_time[32]", "tag_time[33]", "tag_time[34]", "tag_time[35]", "tag_time[36]", "tag_time[37]",
          "tag_time[64]", "tag_time[65]", "tag_time[66]", "tag_time[67]", "tag_time[68]", "tag_time[69]",
          "tag_time[96]", "tag_time[97]", "tag_time[98]", "tag_time[99]", "tag_time[100]", "tag_time[101]",
          "tag_time[128]", "tag_time[129]", "tag_time[130]", "tag_time[131]", "tag_time[132]", "tag_time[133]",
          "tag_time[160]", "tag_time[161]", "tag_time[162]", "tag_time[163]", "tag_time[164]", "tag_time[165]",
          "tag_time[192]", "tag_time[193]", "tag_time[194]", "tag_time[195]", "tag_time[196]", "tag_time[197]",
          "tag_time[224]", "tag_time[225]", "tag_time[226]", "tag_time[227]", "tag_time[228]", "tag_time[229]"]
reason = "bits 5:0 of each tag time lie below one bin and are ignored (interface specification, section 3.2)"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register holds more than bits 23:0 (interface specification, register map)"

# ------------------------------------------------------------------
# Clock-domain crossings between clk and cfg_clk
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_file.acknowledge_toggle", "u_reg_port.request_toggle"]
reason = "the register access is a toggle handshake; each toggle enters the other domain through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_reset_ctrl.u_register_sync.first_stage"]
reason = "the register domain's raw reset is sampled by its two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctrl.u_compute_request_sync.first_stage"]
reason = "the compute domain's raw reset is sampled on cfg_clk first by a two-flop reset synchroniser, so that the register port closes before the compute domain enters reset"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctrl.u_compute_request_sync.second_stage", "u_reset_ctrl.compute_reset_n",
          "u_reset_ctrl.u_register_sync.second_stage"]
reason = "a synchronised reset reaches the other domain only through a two-flop reset synchroniser there"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data"]
to     = ["u_reg_file.access_write", "u_reg_file.access_address", "u_reg_file.access_data"]
reason = "the request is held from its toggle until the acknowledge returns, and is taken when the synchronised request toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.read_data"]
to     = ["u_reg_port.reg_rdata"]
reason = "the read data is held from the acknowledge toggle on, and is taken when the synchronised acknowledge equals the request toggle"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/corr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corr_top_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------

# Mode shift keeps the functional budgets of mode func.
[[timing.port]]
name     = "tag_*"
modes    = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name      = "dma_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports shift at 100 MHz; in mode func they carry no data and keep
# the readout's budget.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The feed points are the bumps' positions on M9, in the included
# fragment that the floorplan writes. The SRAMs' 2.5 mW each comes from
# the specification's limits, since their model carries no power.
[power]
mode = "func"

# ------------------------------------------------------------------
# Views made by the flow
# ------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/corr_top.power.toml"
built     = "build/corr_top/power_sources.toml"
