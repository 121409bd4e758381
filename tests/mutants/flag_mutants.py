#!/usr/bin/env python3
# ============================================================================
# flag_mutants.py : hand-made faults of the error flag in the registers unit
# ============================================================================

import sys

# Each fault replaces one exact text of rtl/rxbf_regs.v
FAULTS = {
    "no_position": ("else if (cnt_valid_err_inc | (|cnt_pos_err_inc))",
                    "else if (cnt_valid_err_inc)"),
    "no_valid": ("else if (cnt_valid_err_inc | (|cnt_pos_err_inc))",
                 "else if (|cnt_pos_err_inc)"),
    "position_bit0": ("else if (cnt_valid_err_inc | (|cnt_pos_err_inc))",
                      "else if (cnt_valid_err_inc | cnt_pos_err_inc[0])"),
    "no_clear": ("        else if (counter_clear)\n            error_flag <= 1'b0;\n",
                 ""),
    "no_reset": ("        if (!core_rst_n)\n            error_flag <= 1'b0;\n        else if (counter_clear)",
                 "        if (!core_rst_n)\n            error_flag <= error_flag;\n        else if (counter_clear)"),
    "any_write_clears": ("        else if (counter_clear)\n            error_flag <= 1'b0;",
                         "        else if (register_write)\n            error_flag <= 1'b0;"),
    "set_wins": ("        else if (counter_clear)\n            error_flag <= 1'b0;\n"
                 "        else if (cnt_valid_err_inc | (|cnt_pos_err_inc))\n            error_flag <= 1'b1;",
                 "        else if (cnt_valid_err_inc | (|cnt_pos_err_inc))\n            error_flag <= 1'b1;\n"
                 "        else if (counter_clear)\n            error_flag <= 1'b0;"),
}

if len(sys.argv) == 2 and sys.argv[1] == "list":
    print(" ".join(FAULTS))
    sys.exit(0)
if len(sys.argv) != 4:
    sys.exit("usage: flag_mutants.py list | flag_mutants.py FAULT SOURCE OUTPUT")
fault, source, output = sys.argv[1:]
old, new = FAULTS[fault]
text = open(source).read()
if text.count(old) != 1:
    sys.exit("flag_mutants.py: the text of %s is not in %s once" % (fault, source))
open(output, "w").write(text.replace(old, new))
