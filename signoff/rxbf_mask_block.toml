# ============================================================================
# rxbf_mask_block.toml : the rxbf layout with the channel mask
# ============================================================================

# Files, start, corners, ports, macro, scan, crossings and views of release
# 3.1's layout, which rxbf_mask (136 MHz) and rxbf160_mask (160 MHz) sign
# off alike. The netlist of reference is the synthesis of the patched RTL.

[files]
synth = "build/mask/synth/rxbf.v"
def   = "build/mask/pnr/rxbf_final.def"
gds   = "build/mask/pnr/rxbf_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Release 3.0's finished layout, rebuilt and held to its hashes
[frozen]
start  = "build/pnr/rxbf_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the channel mask adds its registers, clock gates and their cones to release 3.0's layout and removes the logic that the patch leaves unread"

# The new flops, gates and gate buffers join the clock tree, and the start
# cells that the patch left unread are removed; the list is the one that
# make mask-except prints from the stage's records
except = [
    "u_line_seq.line_mask[0]$_DFF_P_",
    "u_line_seq.line_mask[10]$_DFF_P_",
    "u_line_seq.line_mask[11]$_DFF_P_",
    "u_line_seq.line_mask[12]$_DFF_P_",
    "u_line_seq.line_mask[13]$_DFF_P_",
    "u_line_seq.line_mask[14]$_DFF_P_",
    "u_line_seq.line_mask[15]$_DFF_P_",
    "u_line_seq.line_mask[16]$_DFF_P_",
    "u_line_seq.line_mask[17]$_DFF_P_",
    "u_line_seq.line_mask[18]$_DFF_P_",
    "u_line_seq.line_mask[19]$_DFF_P_",
    "u_line_seq.line_mask[1]$_DFF_P_",
    "u_line_seq.line_mask[20]$_DFF_P_",
    "u_line_seq.line_mask[21]$_DFF_P_",
    "u_line_seq.line_mask[22]$_DFF_P_",
    "u_line_seq.line_mask[23]$_DFF_P_",
    "u_line_seq.line_mask[24]$_DFF_P_",
    "u_line_seq.line_mask[25]$_DFF_P_",
    "u_line_seq.line_mask[26]$_DFF_P_",
    "u_line_seq.line_mask[27]$_DFF_P_",
    "u_line_seq.line_mask[28]$_DFF_P_",
    "u_line_seq.line_mask[29]$_DFF_P_",
    "u_line_seq.line_mask[2]$_DFF_P_",
    "u_line_seq.line_mask[30]$_DFF_P_",
    "u_line_seq.line_mask[31]$_DFF_P_",
    "u_line_seq.line_mask[3]$_DFF_P_",
    "u_line_seq.line_mask[4]$_DFF_P_",
    "u_line_seq.line_mask[5]$_DFF_P_",
    "u_line_seq.line_mask[6]$_DFF_P_",
    "u_line_seq.line_mask[7]$_DFF_P_",
    "u_line_seq.line_mask[8]$_DFF_P_",
    "u_line_seq.line_mask[9]$_DFF_P_",
    "u_line_seq.u_line_mask_gate.u_gate",
    "u_line_seq.u_line_mask_gate.u_gate_drive",
    "u_line_seq.u_line_mask_gate.u_gate_leaf0",
    "u_line_seq.u_line_mask_gate.u_gate_leaf1",
    "u_line_seq.u_line_mask_gate.u_gate_leaf2",
    "u_line_seq.u_line_mask_gate.u_gate_leaf3",
    "u_ring.u_regs.channel_mask[0]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[10]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[11]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[12]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[13]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[14]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[15]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[16]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[17]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[18]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[19]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[1]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[20]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[21]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[22]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[23]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[24]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[25]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[26]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[27]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[28]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[29]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[2]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[30]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[31]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[3]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[4]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[5]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[6]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[7]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[8]$_DFF_PP0_",
    "u_ring.u_regs.channel_mask[9]$_DFF_PP0_",
    "u_ring.u_regs.u_mask_gate.u_gate",
    "u_ring.u_regs.u_mask_gate.u_gate_drive",
    "u_ring.u_regs.u_mask_gate.u_gate_leaf0",
    "u_ring.u_regs.u_mask_gate.u_gate_leaf1",
    "u_ring.u_regs.u_mask_gate.u_gate_leaf2",
    "u_ring.u_regs.u_mask_gate.u_gate_leaf3",
    "u_tables.u_apod.g_lane[0].mask_out$_DFF_P_",
    "u_tables.u_apod.g_lane[0].u_mask_gate.u_gate",
    "u_tables.u_apod.g_lane[0].u_mask_gate.u_gate_drive",
    "u_tables.u_apod.g_lane[0].u_mask_gate.u_gate_leaf0",
    "u_tables.u_apod.g_lane[1].mask_out$_DFF_P_",
    "u_tables.u_apod.g_lane[1].u_mask_gate.u_gate",
    "u_tables.u_apod.g_lane[1].u_mask_gate.u_gate_drive",
    "u_tables.u_apod.g_lane[1].u_mask_gate.u_gate_leaf0",
    "u_tables.u_apod.g_lane[2].mask_out$_DFF_P_",
    "u_tables.u_apod.g_lane[2].u_mask_gate.u_gate",
    "u_tables.u_apod.g_lane[2].u_mask_gate.u_gate_drive",
    "u_tables.u_apod.g_lane[2].u_mask_gate.u_gate_leaf0",
    "u_tables.u_apod.g_lane[3].mask_out$_DFF_P_",
    "u_tables.u_apod.g_lane[3].u_mask_gate.u_gate",
    "u_tables.u_apod.g_lane[3].u_mask_gate.u_gate_drive",
    "u_tables.u_apod.g_lane[3].u_mask_gate.u_gate_leaf0",
    "_034730_",
    "_034731_",
    "_034732_",
    "_034736_",
    "_034737_",
    "_034738_",
    "_034740_",
    "_035288_",
    "_035297_",
    "_035299_",
    "_035301_",
    "_035306_",
    "_035307_",
    "_035308_",
    "_035310_",
    "_035312_",
    "_035315_",
    "_035317_",
    "_035319_",
    "_035321_",
    "_035323_",
    "_035325_",
    "_035327_",
    "_035329_",
    "_035345_",
    "_035347_",
    "_035353_",
    "_035354_",
    "_035355_",
    "_035357_",
    "_035358_",
    "_035361_",
    "_035362_",
    "_035363_",
    "_035369_",
    "_035370_",
    "_035371_",
    "_035372_",
    "_035373_",
    "_035374_",
    "_035375_",
    "_035376_",
    "_035377_",
    "_035378_",
    "_035379_",
    "_035381_",
    "_035382_",
    "_035383_",
    "_035400_",
    "_035401_",
    "_035402_",
    "_035407_",
    "_035408_",
    "_035409_",
    "_035411_",
    "_035413_",
    "_035414_",
    "_035418_",
    "_035419_",
    "_035420_",
    "_035423_",
    "_035427_",
    "_035428_",
    "_035429_",
    "_035430_",
    "_035431_",
    "_035436_",
    "_035437_",
    "_035438_",
    "_035439_",
    "_035440_",
    "_035441_",
    "_035442_",
    "_035443_",
    "_035444_",
    "_035445_",
    "_035449_",
    "_035452_",
    "_035453_",
    "_035454_",
    "_035455_",
    "_035456_",
    "_035462_",
    "_035463_",
    "_035464_",
    "_035465_",
    "_035466_",
    "_035468_",
    "_035470_",
    "_035471_",
    "_035472_",
    "_035473_",
    "_035474_",
    "_035476_",
    "_035477_",
    "_035480_",
    "_035481_",
    "_035482_",
    "_035483_",
    "_035484_",
    "_035485_",
    "_035488_",
    "_035489_",
    "_035490_",
    "_035491_",
    "_035492_",
    "_035493_",
    "_035496_",
    "_035497_",
    "_035498_",
    "_035499_",
    "_035500_",
    "_035501_",
    "_035504_",
    "_035505_",
    "_035506_",
    "_035507_",
    "_035508_",
    "_035509_",
    "_035512_",
    "_035513_",
    "_035514_",
    "_035515_",
    "_035516_",
    "_035519_",
    "_035520_",
    "_035521_",
    "_035522_",
    "_035523_",
    "_035525_",
    "_035526_",
    "_035527_",
    "_035528_",
    "_035529_",
    "_035532_",
    "_035533_",
    "_035534_",
    "_035535_",
    "_035536_",
    "_054553_",
    "_054554_",
    "_054555_",
    "_054557_",
    "_054558_",
    "_054559_",
    "_054560_",
    "_054561_",
    "_054562_",
    "_054563_",
    "_054564_",
    "_054565_",
    "_054566_",
    "_054567_",
    "_054568_",
    "_054569_",
    "_054570_",
    "_058081_",
    "hold42381",
    "hold42518",
    "rebuffer19216",
    "rebuffer20520",
    "rebuffer21028",
    "rebuffer26805",
    "rebuffer26872",
    "rebuffer30151",
    "rebuffer33526",
    "remap37171",
    "remap37172",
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
# Ports in the other mode
# ----------------------------------------------------------------------------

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
from   = ["u_ring.u_cdc.request_toggle", "u_ring.u_cdc.ack_toggle"]
reason = "request and acknowledge toggles between the ring and the core, each through a two-flop synchronizer and two more receiving flops"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.sync", "u_ring_reset.sync"]
reason = "each domain's synchronized reset sets the other side's reset indicator at once; the indicator is released through two receiving flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.held_read", "u_ring.u_node.held_addr", "u_ring.u_node.held_data"]
to     = ["u_ring.u_cdc.captured_write", "u_ring.u_cdc.captured_addr", "u_ring.u_cdc.captured_data"]
reason = "held request words, stable from before the request toggle until the acknowledge, loaded on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_cdc.reply_hold"]
to     = ["u_ring.u_node.held_data"]
reason = "held reply word, stable from before the acknowledge toggle until the next request, loaded on the synchronized acknowledge toggle"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed abstract and timing models equal those that make handoff
# writes from the finished layout
[[rebuilt]]
committed = "views/mask/rxbf.lef"
built     = "build/mask/handoff/rxbf.lef"

[[rebuilt]]
committed = "views/mask/rxbf_*.lib"
built     = "build/mask/handoff/rxbf_*.lib"

# The committed spare map equals the one that make handoff writes
[[rebuilt]]
committed = "views/mask/rxbf_spares.csv"
built     = "build/mask/handoff/rxbf_spares.csv"
