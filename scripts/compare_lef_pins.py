# ============================================================================
# compare_lef_pins.py : pins of two block abstracts
# ============================================================================

import argparse
import re
import sys


def read_pins(path, moved=None):
    """Size and each pin's direction, use and port shapes of a LEF macro."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                line = line.strip().rstrip(";").strip()
                if line.startswith("LAYER"):
                    layer = line.split()[1]
                elif line.startswith("RECT"):
                    shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
        if name == moved and shapes:
            layer, box = shapes[0]
            shapes[0] = (layer, (box[0] + 0.48, box[1], box[2] + 0.48, box[3]))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    return (size.group(1) if size else None), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="abstract of the released layout")
    parser.add_argument("--built", required=True, help="abstract of the changed layout")
    parser.add_argument("--case-move-pin", default="", help="move this pin of the built abstract by one track")
    arguments = parser.parse_args()

    release_size, release = read_pins(arguments.release)
    built_size, built = read_pins(arguments.built, arguments.case_move_pin or None)
    if not release or not built:
        print(f"FAIL lef pins: no pins read ({len(release)} released, {len(built)} built)")
        sys.exit(1)
    if arguments.case_move_pin:
        print(f"case: pin {arguments.case_move_pin} moved by 0.48 um in x")

    failed = 0
    if release_size != built_size:
        print(f"FAIL lef size: {built_size} against {release_size}")
        failed += 1
    missing = sorted(set(release) - set(built))
    extra = sorted(set(built) - set(release))
    changed = sorted(name for name in set(release) & set(built) if release[name] != built[name])
    if missing or extra or changed:
        print(f"FAIL lef pins: {len(missing)} missing, {len(extra)} added, {len(changed)} changed "
              f"({' '.join((missing + extra + changed)[:8])})")
        failed += 1
    else:
        print(f"PASS lef pins: {len(built)} pins with the same direction, use and shapes, size {built_size}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
