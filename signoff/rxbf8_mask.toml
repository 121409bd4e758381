# ============================================================================
# rxbf8_mask.toml : rxbf8 with the channel mask at 136 MHz
# ============================================================================

include = "signoff/rxbf8.limits.toml"
design  = "designs/rxbf8_mask.json"

[files]
synth = "build/rxbf8/mask/synth/rxbf8.v"
def   = "build/rxbf8/mask/pnr/rxbf8_final.def"
gds   = "build/rxbf8/mask/pnr/rxbf8_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Release 3.0's finished layout, rebuilt and held to its hashes
[frozen]
start  = "build/rxbf8/pnr/rxbf8_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the channel mask adds its registers, clock gates and their cones to release 3.0's layout and removes the logic that the patch leaves unread"

# The new flops, gates and gate buffers join the clock tree, and the start
# cells that the patch left unread are removed; the list is the one that
# make DESIGN=rxbf8 mask-except prints from the stage's records
except = [
    "u_rxbf.u_line_seq.line_mask[0]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[10]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[11]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[12]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[13]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[14]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[15]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[16]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[17]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[18]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[19]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[1]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[20]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[21]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[22]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[23]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[24]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[25]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[26]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[27]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[28]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[29]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[2]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[30]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[31]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[3]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[4]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[5]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[6]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[7]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[8]$_DFF_P_",
    "u_rxbf.u_line_seq.line_mask[9]$_DFF_P_",
    "u_rxbf.u_line_seq.u_line_mask_gate.u_gate",
    "u_rxbf.u_line_seq.u_line_mask_gate.u_gate_drive",
    "u_rxbf.u_line_seq.u_line_mask_gate.u_gate_leaf0",
    "u_rxbf.u_line_seq.u_line_mask_gate.u_gate_leaf1",
    "u_rxbf.u_line_seq.u_line_mask_gate.u_gate_leaf2",
    "u_rxbf.u_line_seq.u_line_mask_gate.u_gate_leaf3",
    "u_rxbf.u_ring.u_regs.channel_mask[0]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[10]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[11]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[12]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[13]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[14]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[15]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[16]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[17]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[18]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[19]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[1]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[20]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[21]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[22]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[23]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[24]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[25]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[26]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[27]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[28]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[29]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[2]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[30]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[31]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[3]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[4]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[5]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[6]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[7]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[8]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.channel_mask[9]$_DFF_PP0_",
    "u_rxbf.u_ring.u_regs.u_mask_gate.u_gate",
    "u_rxbf.u_ring.u_regs.u_mask_gate.u_gate_drive",
    "u_rxbf.u_ring.u_regs.u_mask_gate.u_gate_leaf0",
    "u_rxbf.u_ring.u_regs.u_mask_gate.u_gate_leaf1",
    "u_rxbf.u_ring.u_regs.u_mask_gate.u_gate_leaf2",
    "u_rxbf.u_ring.u_regs.u_mask_gate.u_gate_leaf3",
    "u_rxbf.u_tables.u_apod.g_lane[0].mask_out$_DFF_P_",
    "u_rxbf.u_tables.u_apod.g_lane[0].u_mask_gate.u_gate",
    "u_rxbf.u_tables.u_apod.g_lane[0].u_mask_gate.u_gate_drive",
    "u_rxbf.u_tables.u_apod.g_lane[0].u_mask_gate.u_gate_leaf0",
    "u_rxbf.u_tables.u_apod.g_lane[1].mask_out$_DFF_P_",
    "u_rxbf.u_tables.u_apod.g_lane[1].u_mask_gate.u_gate",
    "u_rxbf.u_tables.u_apod.g_lane[1].u_mask_gate.u_gate_drive",
    "u_rxbf.u_tables.u_apod.g_lane[1].u_mask_gate.u_gate_leaf0",
    "u_rxbf.u_tables.u_apod.g_lane[2].mask_out$_DFF_P_",
    "u_rxbf.u_tables.u_apod.g_lane[2].u_mask_gate.u_gate",
    "u_rxbf.u_tables.u_apod.g_lane[2].u_mask_gate.u_gate_drive",
    "u_rxbf.u_tables.u_apod.g_lane[2].u_mask_gate.u_gate_leaf0",
    "u_rxbf.u_tables.u_apod.g_lane[3].mask_out$_DFF_P_",
    "u_rxbf.u_tables.u_apod.g_lane[3].u_mask_gate.u_gate",
    "u_rxbf.u_tables.u_apod.g_lane[3].u_mask_gate.u_gate_drive",
    "u_rxbf.u_tables.u_apod.g_lane[3].u_mask_gate.u_gate_leaf0",
    "u_rxbf.u_tables.u_apod.g_lane[4].mask_out$_DFF_P_",
    "u_rxbf.u_tables.u_apod.g_lane[4].u_mask_gate.u_gate",
    "u_rxbf.u_tables.u_apod.g_lane[4].u_mask_gate.u_gate_drive",
    "u_rxbf.u_tables.u_apod.g_lane[4].u_mask_gate.u_gate_leaf0",
    "u_rxbf.u_tables.u_apod.g_lane[5].mask_out$_DFF_P_",
    "u_rxbf.u_tables.u_apod.g_lane[5].u_mask_gate.u_gate",
    "u_rxbf.u_tables.u_apod.g_lane[5].u_mask_gate.u_gate_drive",
    "u_rxbf.u_tables.u_apod.g_lane[5].u_mask_gate.u_gate_leaf0",
    "u_rxbf.u_tables.u_apod.g_lane[6].mask_out$_DFF_P_",
    "u_rxbf.u_tables.u_apod.g_lane[6].u_mask_gate.u_gate",
    "u_rxbf.u_tables.u_apod.g_lane[6].u_mask_gate.u_gate_drive",
    "u_rxbf.u_tables.u_apod.g_lane[6].u_mask_gate.u_gate_leaf0",
    "u_rxbf.u_tables.u_apod.g_lane[7].mask_out$_DFF_P_",
    "u_rxbf.u_tables.u_apod.g_lane[7].u_mask_gate.u_gate",
    "u_rxbf.u_tables.u_apod.g_lane[7].u_mask_gate.u_gate_drive",
    "u_rxbf.u_tables.u_apod.g_lane[7].u_mask_gate.u_gate_leaf0",
    "_053136_",
    "_053145_",
    "_053148_",
    "_053149_",
    "_053150_",
    "_053151_",
    "_053152_",
    "_053155_",
    "_053156_",
    "_053157_",
    "_053164_",
    "_053167_",
    "_053168_",
    "_053169_",
    "_053170_",
    "_053171_",
    "_053172_",
    "_053173_",
    "_053174_",
    "_053175_",
    "_053176_",
    "_053177_",
    "_053179_",
    "_053180_",
    "_053181_",
    "_053182_",
    "_053185_",
    "_053190_",
    "_053191_",
    "_053202_",
    "_053208_",
    "_053211_",
    "_053212_",
    "_053221_",
    "_053222_",
    "_053224_",
    "_053225_",
    "_053226_",
    "_053227_",
    "_053228_",
    "_053234_",
    "_053235_",
    "_053236_",
    "_053237_",
    "_053238_",
    "_053239_",
    "_053242_",
    "_053243_",
    "_053244_",
    "_053249_",
    "_053250_",
    "_053251_",
    "_053252_",
    "_053253_",
    "_053255_",
    "_053260_",
    "_053261_",
    "_053262_",
    "_053266_",
    "_053269_",
    "_053270_",
    "_053271_",
    "_053277_",
    "_053278_",
    "_053279_",
    "_053280_",
    "_053281_",
    "_053284_",
    "_053294_",
    "_053295_",
    "_053296_",
    "_053297_",
    "_053298_",
    "_053299_",
    "_053305_",
    "_053306_",
    "_053307_",
    "_053308_",
    "_053309_",
    "_053310_",
    "_053318_",
    "_053319_",
    "_053320_",
    "_053321_",
    "_053322_",
    "_053323_",
    "_053331_",
    "_053332_",
    "_053333_",
    "_053334_",
    "_053335_",
    "_053343_",
    "_053344_",
    "_053345_",
    "_053346_",
    "_053347_",
    "_053348_",
    "_053349_",
    "_058011_",
    "_058012_",
    "_058013_",
    "_058014_",
    "_058015_",
    "_058016_",
    "_058017_",
    "_058800_",
    "_058801_",
    "_058802_",
    "_058803_",
    "_058805_",
    "_059328_",
    "_059333_",
    "_059337_",
    "_059341_",
    "_059345_",
    "_059349_",
    "_059353_",
    "_059357_",
    "_059361_",
    "_059365_",
    "_059369_",
    "_059373_",
    "_059377_",
    "_059379_",
    "_059383_",
    "_059387_",
    "_059399_",
    "_059400_",
    "_059401_",
    "_059402_",
    "_059411_",
    "_059412_",
    "_059413_",
    "_059414_",
    "_059415_",
    "_059417_",
    "_059418_",
    "_059422_",
    "_059423_",
    "_065327_",
    "_065328_",
    "_065330_",
    "_065331_",
    "_065334_",
    "_065335_",
    "_065336_",
    "_065337_",
    "_065338_",
    "_065339_",
    "_065340_",
    "_065341_",
    "_065342_",
    "hold45998",
    "hold46074",
    "hold46287",
    "hold47945",
    "hold48019",
    "hold48021",
    "hold48049",
    "rebuffer23079",
    "rebuffer23224",
    "rebuffer30735",
    "rebuffer33796",
    "rebuffer36164",
]

# ----------------------------------------------------------------------------
# Corners on the approved cell views
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
lib  = "build/kit/sg13g2_stdcell_approved_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "build/kit/sg13g2_stdcell_approved_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "build/kit/sg13g2_stdcell_approved_fast_1p32V_m40C.lib"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxbf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbf_shift.sdc"]

# Functional ports in shift take 40% of the shift period
[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name      = "line_start"
modes     = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name       = "beam_*"
modes      = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name       = "ring_out_*"
modes      = ["shift"]
output_pct = [0, 40]

# Chain ports in functional use take 40% of their chain's clock period
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_pct = [0, 40]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 40]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's fast view of the macro is characterised at 1.32 V and -55 C; it
# serves the fast_1p32V_m40C corner
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizers on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset pin, asserted asynchronously and released through its synchronizer on ring_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in scan mode each reset pin drives its registers' clears directly, past the synchronizers, so that the tester controls them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rxbf.u_ring.u_cdc.request_toggle", "u_rxbf.u_ring.u_cdc.ack_toggle"]
reason = "request and acknowledge toggles between the ring and the core, each through a two-flop synchronizer and two more receiving flops"

[[crossing]]
scheme = "reset"
from   = ["u_rxbf.u_core_reset.sync", "u_rxbf.u_ring_reset.sync"]
reason = "each domain's synchronized reset sets the other side's reset indicator at once; the indicator is released through two receiving flops"

[[crossing]]
scheme = "qualified"
from   = ["u_rxbf.u_ring.u_node.held_read", "u_rxbf.u_ring.u_node.held_addr", "u_rxbf.u_ring.u_node.held_data"]
to     = ["u_rxbf.u_ring.u_cdc.captured_write", "u_rxbf.u_ring.u_cdc.captured_addr", "u_rxbf.u_ring.u_cdc.captured_data"]
reason = "held request words, stable from before the request toggle until the acknowledge, loaded on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_rxbf.u_ring.u_cdc.reply_hold"]
to     = ["u_rxbf.u_ring.u_node.held_data"]
reason = "held reply word, stable from before the acknowledge toggle until the next request, loaded on the synchronized acknowledge toggle"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed abstract and timing models equal those that make handoff
# writes from the finished layout
[[rebuilt]]
committed = "views/mask/rxbf8.lef"
built     = "build/rxbf8/mask/handoff/rxbf8.lef"

[[rebuilt]]
committed = "views/mask/rxbf8_*.lib"
built     = "build/rxbf8/mask/handoff/rxbf8_*.lib"

# The committed spare map equals the one that make handoff writes
[[rebuilt]]
committed = "views/mask/rxbf8_spares.csv"
built     = "build/rxbf8/mask/handoff/rxbf8_spares.csv"

# ----------------------------------------------------------------------------
# Power and goals
# ----------------------------------------------------------------------------

# Operating power over the beamforming lines of the workload run, as for
# release 3.0 (Specification, section 15)
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

[[goal]]
figure = "power_mw"
max    = 124.0

# No cell of release 3.0 may move
[[goal]]
figure = "cells_moved"
max    = 0
