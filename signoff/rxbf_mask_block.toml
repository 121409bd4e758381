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
except = []
reason = "the channel mask adds its registers, clock gates and their cones to release 3.0's layout and removes the logic that the patch leaves unread"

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
