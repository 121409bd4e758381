# ============================================================================
# compare_def_wiring.py : start nets whose wiring a change kept
# ============================================================================

import argparse
import re
import sys


def read_nets(path):
    """Routing of each signal net of a DEF: its pins and its wire statements."""
    nets = {}
    inside = False
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if inside and line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1]
                lines = [text]
            elif current is not None:
                lines.append(text)
            if current is not None and text.endswith(";"):
                body = " ".join(lines)
                pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])))
                wires = re.sub(r"\s+", " ", body[len(body.split("+")[0]):]).strip()
                nets[current] = (pins, wires)
                current = None
    if not nets:
        print(f"compare_def_wiring: error: no NETS section in {path}")
        sys.exit(1)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    arguments = parser.parse_args()

    start = read_nets(arguments.start)
    final = read_nets(arguments.final)
    kept = removed = rewired = repinned = 0
    for name, (pins, wires) in start.items():
        if name not in final:
            removed += 1
        elif final[name][0] != pins:
            repinned += 1
        elif final[name][1] != wires:
            rewired += 1
        else:
            kept += 1
    added = len(set(final) - set(start))
    print(f"start nets       {len(start)}")
    print(f"wiring kept      {kept} ({100.0 * kept / len(start):.2f} %)")
    print(f"pins changed     {repinned}")
    print(f"wiring changed   {rewired} (same pins)")
    print(f"removed          {removed}")
    print(f"new nets         {added}")


if __name__ == "__main__":
    main()
