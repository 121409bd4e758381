#!/usr/bin/env python3
# ============================================================================
# mask_mutants.py : hand-made faults of the channel mask
# ============================================================================

import sys

# Each fault replaces one exact text of one file of the patched RTL
FAULTS = {
    "line_copy_every_cycle": ("rxbf_line_seq.v",
                              "        .enable      (line_start_now),\n        .test_enable (scan_en),\n        .gated_clk   (line_mask_clk)",
                              "        .enable      (1'b1),\n        .test_enable (scan_en),\n        .gated_clk   (line_mask_clk)"),
    "write_at_offset": ("rxbf_regs.v",
                        ".enable      (register_write & (register_index == REG_CHANNEL_MASK)),",
                        ".enable      (register_write & (register_index == REG_APERTURE_OFFSET)),"),
    "no_reset": ("rxbf_regs.v",
                 "            channel_mask <= 32'd0;",
                 "            channel_mask <= channel_mask;"),
    "no_read": ("rxbf_regs.v",
                "            REG_CHANNEL_MASK:         register_data = channel_mask;\n",
                ""),
    "lane_first_channel": ("rxbf_apod.v",
                           "mask_out <= mask_all[phase];",
                           "mask_out <= mask_all[0];"),
    "no_and": ("rxbf_lane.v",
               "position_weight <= lane_weight & {16{~lane_mask}};",
               "position_weight <= lane_weight;"),
    "ring_unmapped": ("rxbf_ring_node.v",
                      "held_addr[3:0] <= 4'h6",
                      "held_addr[3:0] <= 4'h5"),
}

if len(sys.argv) == 2 and sys.argv[1] == "list":
    print(" ".join(FAULTS))
    sys.exit(0)
if len(sys.argv) == 3 and sys.argv[1] == "file":
    print(FAULTS[sys.argv[2]][0])
    sys.exit(0)
if len(sys.argv) != 4:
    sys.exit("usage: mask_mutants.py list | mask_mutants.py file FAULT | mask_mutants.py FAULT SOURCE OUTPUT")
fault, source, output = sys.argv[1:]
name, old, new = FAULTS[fault]
text = open(source).read()
if text.count(old) != 1:
    sys.exit("mask_mutants.py: the text of %s is not in %s once" % (fault, source))
open(output, "w").write(text.replace(old, new))
