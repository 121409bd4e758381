# ============================================================================
# mask_except.py : frozen exceptions from the stage's cell record
# ============================================================================

# Prints the except list of a mask configuration's [frozen] table from the
# stage's records: the new flops and gates with the buffers of their tree,
# which join the clock tree, and the start cells that the sweep removed, by
# name as the sign-off prints them.

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) < 2:
        print("usage: mask_except.py RECORD...")
        sys.exit(1)
    lines = []
    for path in sys.argv[1:]:
        lines.extend(open(path))
    tree = []
    removed = []
    for line in lines:
        fields = line.split()
        if len(fields) < 3:
            continue
        kind, name, what = fields[0], plain(fields[1].strip("{}")), fields[2]
        if kind == "added" and what in ("flop", "gate", "buffer"):
            tree.append(name)
        elif kind == "removed":
            removed.append(name)
    if not tree:
        print("mask_except.py: no new flop or gate in the record")
        sys.exit(1)
    print("except = [")
    for name in sorted(tree) + sorted(removed):
        print(f'    "{name}",')
    print("]")


if __name__ == "__main__":
    main()
