#!/usr/bin/env python3
# ============================================================================
# wiring.py : cuts and branches of the metal-only patch
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Layers on which a removed connection is cut beside its pin, and on which
# branches run and dead wire of a cut comes off
CUT_LAYERS = ("Metal1", "Metal2")
BRANCH_LAYERS = ("Metal1", "Metal2", "Metal3", "Via1", "Via2")

# Gap between a pin that has left the net and the net's clipped wire: the
# wide-metal spacing on Metal1, and on Metal2 also the enclosure of a Via1
# that the branch may drop anywhere on the pin
CLIP_GAP = {"Metal1": 300, "Metal2": 360}


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_technology(lef_path, def_text):
    """Wire widths by layer and the layer rectangles of every via."""
    widths, vias = {}, {}
    layer = None
    via = None
    via_layer = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        key = words[0].upper()
        if key == "LAYER" and via is None and len(words) >= 2:
            layer = words[1]
        elif key == "WIDTH" and layer and via is None and layer not in widths and words[-1] == ";":
            widths[layer] = round(float(words[1]) * 1000)
        elif key == "END" and via is None and len(words) > 1 and words[1] == layer:
            layer = None
        elif key == "VIA" and len(words) >= 2 and via is None:
            via = words[1]
            vias[via] = defaultdict(list)
            layer = None
        elif via is not None and key == "LAYER":
            via_layer = words[1]
        elif via is not None and key == "RECT":
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            vias[via][via_layer].append((x1, y1, x2, y2))
        elif via is not None and key == "END" and len(words) > 1 and words[1] == via:
            via = None

    # Generated vias of the design: arrays with an enclosure on each side
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M):
            name, body = match.group(1), match.group(2)
            fields = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) (\S+) (\S+).*CUTSPACING (\d+) (\d+)"
                               r".*ENCLOSURE (\d+) (\d+) (\d+) (\d+).*ROWCOL (\d+) (\d+)", body)
            if not fields:
                continue
            cut_x, cut_y = int(fields.group(1)), int(fields.group(2))
            bottom, cut, top = fields.group(3), fields.group(4), fields.group(5)
            space_x, space_y = int(fields.group(6)), int(fields.group(7))
            bottom_x, bottom_y, top_x, top_y = (int(fields.group(index)) for index in range(8, 12))
            rows, columns = int(fields.group(12)), int(fields.group(13))
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            vias[name] = {
                bottom: [(-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)],
                cut: [(-half_x, -half_y, half_x, half_y)],
                top: [(-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)],
            }
    return widths, vias


# ----------------------------------------------------------------------------
# Routing lines of the nets
# ----------------------------------------------------------------------------

NET_START = re.compile(r"^    - (\S+)", re.M)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class Shape:
    """One line of a net's routing: a segment, a via or a patch."""

    def __init__(self, kind, layer, points, via=None, rect=None):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect

    def line(self):
        first = "( %d %d )" % self.points[0]
        if self.kind == "segment":
            x1, y1 = self.points[0]
            x2, y2 = self.points[1]
            second = "( %s %s )" % (x2 if x2 != x1 else "*", y2 if y2 != y1 else "*")
            return "NEW %s %s %s" % (self.layer, first, second)
        if self.kind == "via":
            return "NEW %s %s %s" % (self.layer, first, self.via)
        return "NEW %s %s RECT ( %d %d %d %d )" % ((self.layer, first) + self.rect)

    def rects(self, widths, vias):
        """Rectangles by layer, as drawn."""
        x, y = self.points[0]
        if self.kind == "via":
            return [(layer, (x + a, y + b, x + c, y + d))
                    for layer, boxes in vias[self.via].items() for (a, b, c, d) in boxes]
        if self.kind == "patch":
            a, b, c, d = self.rect
            return [(self.layer, (x + a, y + b, x + c, y + d))]
        half = widths[self.layer] // 2
        (x1, y1), (x2, y2) = self.points
        return [(self.layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]


def parse_routing(lines):
    """Shapes of one net from its DEF lines after ROUTED."""
    shapes = []
    text = " ".join(lines)
    text = text.replace("+ ROUTED", "NEW").rstrip(" ;")
    for chunk in text.split("NEW")[1:]:
        words = chunk.split()
        if not words:
            continue
        if "TAPER" in words or "STYLE" in words or "VIRTUAL" in words or "MASK" in words:
            raise ValueError("unsupported routing statement: NEW" + chunk)
        layer = words[0]
        points = []
        for match in POINT.finditer(chunk):
            x = match.group(1)
            y = match.group(2)
            if match.group(3) is not None:
                raise ValueError("routing point with an extension: NEW" + chunk)
            if points:
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
            else:
                x, y = int(x), int(y)
            points.append((x, y))
        rest = POINT.sub("", chunk).split()[1:]
        if "RECT" in rest:
            numbers = [int(value) for value in rest if value.lstrip("-").isdigit()]
            shapes.append(Shape("patch", layer, points[:1], rect=tuple(numbers[:4])))
        elif len(points) == 2 and not rest:
            shapes.append(Shape("segment", layer, points))
        elif len(points) == 1 and len(rest) == 1:
            shapes.append(Shape("via", layer, points, via=rest[0]))
        else:
            raise ValueError("unparsed routing statement: NEW" + chunk)
    return shapes


def read_nets(def_text, names):
    """Routing shapes of the named nets, and the span of each net's text."""
    section = def_text.index("\nNETS ")
    end = def_text.index("\nEND NETS", section)
    found = {}
    position = section
    while True:
        match = NET_START.search(def_text, position, end)
        if not match:
            break
        start = match.start()
        stop = def_text.index(";\n", start) + 2
        name = match.group(1)
        if name in names:
            body = def_text[start:stop]
            routed = body.find("+ ROUTED")
            shapes = parse_routing(body[routed:].splitlines()) if routed >= 0 else []
            header = body[:routed] if routed >= 0 else body.rstrip().rstrip(";").rstrip()
            found[name] = (start, stop, header, shapes)
        position = stop
    return found


# ----------------------------------------------------------------------------
# Pins and edits
# ----------------------------------------------------------------------------

def read_pins(path):
    pins = defaultdict(list)
    edits = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "pin":
            net, inst, pin, direction = words[1:5]
            boxes = []
            for part in " ".join(words[5:]).split(";"):
                fields = part.split()
                if fields:
                    boxes.append((fields[0], tuple(int(value) for value in fields[1:5])))
            pins[net].append({"inst": inst, "pin": pin, "out": direction == "out", "boxes": boxes})
        elif words[0] == "edit":
            inst, pin, before, after = words[1:5]
            edits.append({"inst": inst, "pin": pin, "before": None if before == "-" else before, "after": after})
    return pins, edits


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def centre(pin):
    boxes = [box for _, box in pin["boxes"]]
    return (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
            sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))


# ----------------------------------------------------------------------------
# Cut
# ----------------------------------------------------------------------------

def clip_segment(shape, box, widths):
    """Pieces of a segment that stay clear of a pin's box."""
    half = widths[shape.layer] // 2
    (x1, y1), (x2, y2) = shape.points
    if y1 == y2:
        low, high = sorted((x1, x2))
        edge_low, edge_high = box[0], box[2]
        make = lambda a, b: Shape("segment", shape.layer, [(a, y1), (b, y1)])
    else:
        low, high = sorted((y1, y2))
        edge_low, edge_high = box[1], box[3]
        make = lambda a, b: Shape("segment", shape.layer, [(x1, a), (x1, b)])
    pieces = []
    gap = CLIP_GAP[shape.layer]
    stop = edge_low - gap - half
    if stop > low:
        pieces.append(make(low, stop))
    start = edge_high + gap + half
    if start < high:
        pieces.append(make(start, high))
    return pieces


def components(shapes, pins, widths, vias):
    """Groups of shapes joined by metal, and the pins that each touches."""
    parent = list(range(len(shapes) + len(pins)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(a, b):
        parent[find(a)] = find(b)

    drawn = [shape.rects(widths, vias) for shape in shapes]
    by_layer = defaultdict(list)
    for index, rects in enumerate(drawn):
        for layer, box in rects:
            by_layer[layer].append((box, index))
    for offset, pin in enumerate(pins):
        for layer, box in pin["boxes"]:
            by_layer[layer].append((box, len(shapes) + offset))
    for items in by_layer.values():
        for first in range(len(items)):
            for second in range(first + 1, len(items)):
                if overlap(items[first][0], items[second][0]):
                    join(items[first][1], items[second][1])
    groups = defaultdict(lambda: {"shapes": [], "pins": []})
    for index in range(len(shapes)):
        groups[find(index)]["shapes"].append(index)
    for offset in range(len(pins)):
        groups[find(len(shapes) + offset)]["pins"].append(offset)
    return list(groups.values())


def cut_net(name, shapes, removed, kept, widths, vias, log):
    """Shapes of a net once the removed pins are cut off beside themselves."""
    cut_boxes = []
    for pin in removed:
        boxes = [box for layer, box in pin["boxes"] if layer == "Metal1"]
        cut_boxes.extend(boxes)
        result = []
        for shape in shapes:
            drawn = shape.rects(widths, vias)
            metal1 = [box for layer, box in drawn if layer == "Metal1"]
            metal2 = [box for layer, box in drawn if layer == "Metal2"]
            on_pin = any(overlap(a, grow(b, CLIP_GAP["Metal1"] - 20)) for a in metal1 for b in boxes)
            over_pin = any(overlap(a, grow(b, CLIP_GAP["Metal2"] - 20)) for a in metal2 for b in boxes)
            if shape.kind == "segment" and shape.layer in CUT_LAYERS and (on_pin or over_pin):
                # Wire on or over the pin is clipped back, so that a branch
                # can reach the pin from Metal1 or through a Via1
                pieces = [shape]
                for box in boxes:
                    reach = grow(box, CLIP_GAP[shape.layer] - 20)
                    pieces = [piece for old in pieces for piece in
                              (clip_segment(old, box, widths) if overlap(old.rects(widths, vias)[0][1], reach) else [old])]
                log.append("cut %s at %s/%s: %s -> %s" % (name, pin["inst"], pin["pin"], shape.line(),
                                                        " | ".join(piece.line() for piece in pieces) or "removed"))
                result.extend(pieces)
                cut_boxes.extend(box for _, box in drawn)
            elif on_pin or (over_pin and shape.kind == "patch"):
                log.append("cut %s at %s/%s: removed %s" % (name, pin["inst"], pin["pin"], shape.line()))
                cut_boxes.extend(box for _, box in drawn)
            else:
                result.append(shape)
        shapes = result

    # Wire that led only to the removed pins comes off up to Metal3, leaf by
    # leaf from the cut, so that it neither blocks the way into them nor is
    # left open or under the minimum area. A leaf that holds a via to
    # Metal4 stays, and Via3 and above keep every shape.
    def removable(shape):
        if shape.kind == "via":
            return shape.via.lower().startswith(("via1", "via2"))
        return shape.layer in CUT_LAYERS + ("Metal3",)

    def neighbours(index, alive):
        drawn = shapes[index].rects(widths, vias)
        return [other for other in alive if other != index and
                any(layer == layer_o and overlap(box, box_o)
                    for layer, box in drawn for layer_o, box_o in shapes[other].rects(widths, vias))]

    def on_pin(index):
        return any(layer == pin_layer and overlap(box, pin_box)
                   for layer, box in shapes[index].rects(widths, vias)
                   for pin in kept for pin_layer, pin_box in pin["boxes"])

    alive = set(range(len(shapes)))
    frontier = [index for index in alive if any(overlap(box, cut_box) for _, box in shapes[index].rects(widths, vias)
                                                for cut_box in cut_boxes)]
    while frontier:
        index = frontier.pop()
        if index not in alive or not removable(shapes[index]):
            continue
        joined = neighbours(index, alive)
        if not all(removable(shapes[other]) for other in joined):
            continue
        if shapes[index].kind == "via":
            # A via is a dead end once nothing is left on one of its metals,
            # also where it stands on a pin
            metals = [layer for layer in vias[shapes[index].via] if layer.startswith("Metal")]
            sides = [[other for other in joined
                      if any(layer_o == layer for layer_o, _ in shapes[other].rects(widths, vias))]
                     for layer in metals]
            dead = any(not side for side in sides[1:]) or (not sides[0] and not on_pin(index))
        else:
            dead = len(joined) <= 1 and not on_pin(index)
        if dead:
            alive.discard(index)
            log.append("cut %s: removed dead end %s" % (name, shapes[index].line()))
            frontier.extend(joined)
    result = [shapes[index] for index in sorted(alive)]
    return result


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def write_routing(header, shapes):
    if not shapes:
        return header.rstrip() + " ;\n"
    lines = [shape.line() for shape in shapes]
    lines[0] = lines[0].replace("NEW", "+ ROUTED", 1)
    return header + "\n".join("      " + line for line in lines) + " ;\n"


def cut_command(arguments):
    def_text = open(arguments.connected).read()
    widths, vias = read_technology(arguments.tech_lef, def_text)
    pins, edits = read_pins(arguments.pins)
    names = set(pins) | {edit["before"] for edit in edits if edit["before"]}
    nets = read_nets(def_text, names)
    log = []
    plan = []
    new_routing = {}
    scratch_routing = {}

    removed_by_net = defaultdict(list)
    added_by_net = defaultdict(list)
    for edit in edits:
        pin = next(pin for pin in pins[edit["after"]] if pin["inst"] == edit["inst"] and pin["pin"] == edit["pin"])
        if edit["before"]:
            removed_by_net[edit["before"]].append(pin)
        added_by_net[edit["after"]].append(pin)

    for name in sorted(names):
        if name not in nets:
            raise SystemExit("wiring: net %s is not in %s" % (name, arguments.connected))
        start, stop, header, shapes = nets[name]
        kept = [pin for pin in pins.get(name, []) if pin not in added_by_net[name]]
        if removed_by_net[name]:
            shapes = cut_net(name, shapes, removed_by_net[name], kept, widths, vias, log)
            new_routing[name] = (start, stop, header, shapes)

        # Pins that the wiring left joins no more, or never did, need a branch
        groups = components(shapes, kept, widths, vias) if shapes else []
        joined = max((group for group in groups if group["pins"]), key=lambda group: len(group["pins"]), default=None)
        main = [kept[index] for index in joined["pins"]] if joined else []
        orphans = [pin for pin in kept if pin not in main] if shapes else []
        if not shapes and kept and len(kept) > 1:
            raise SystemExit("wiring: net %s has pins and no wiring" % name)
        need = added_by_net[name] + orphans
        if not need:
            continue
        if main:
            # The tap is the pin on the net's own wiring nearest a new pin
            tap = min(main, key=lambda pin: min(abs(centre(pin)[0] - centre(other)[0]) +
                                                abs(centre(pin)[1] - centre(other)[1]) for other in need))
            plan.append((name, tap, need))
            scratch_routing[name] = (start, stop, header, shapes, kept, tap)
        else:
            plan.append((name, None, need + kept))
        for pin in orphans:
            log.append("branch %s: %s/%s lost its wiring in the cut" % (name, pin["inst"], pin["pin"]))

    # The connected design with the cut wiring
    def rewrite(routing, extra=""):
        pieces = []
        position = 0
        for name, (start, stop, header, shapes) in sorted(routing.items(), key=lambda item: item[1][0]):
            pieces.append(def_text[position:start])
            pieces.append(write_routing(header, shapes))
            position = stop
        pieces.append(def_text[position:])
        text = "".join(pieces)
        if extra:
            count = len(NET_START.findall(extra))
            text = re.sub(r"^NETS (\d+) ;", lambda match: "NETS %d ;" % (int(match.group(1)) + count),
                          text, count=1, flags=re.M)
            text = text.replace("\nEND NETS", "\n" + extra.rstrip("\n") + "\nEND NETS", 1)
        return text

    # The router's session starts from the same design
    open(arguments.cut_def, "w").write(rewrite(new_routing))

    # A net with base wire above Metal3 is routed with the upper layers in
    # the session, since the router would route it anew otherwise; the rest
    # follow with the router held to the branch layers
    with open(arguments.plan, "w") as plan_file:
        for name, tap, need in plan:
            tap_text = "%s %s" % (tap["inst"], tap["pin"]) if tap else "- -"
            plan_file.write("route %s tap %s pins %s\n" % (
                name, tap_text, " ".join("%s %s" % (pin["inst"], pin["pin"]) for pin in need)))
            shapes = new_routing[name][3] if name in new_routing else nets[name][3]
            if any(not {layer for layer, _ in shape.rects(widths, vias)} <= set(BRANCH_LAYERS) for shape in shapes):
                plan_file.write("upper %s\n" % name)
    with open(arguments.log, "w") as log_file:
        log_file.write("\n".join(log) + "\n")
    print("wiring: %d nets cut, %d nets to branch, %d edits logged" % (len(new_routing), len(plan), len(log)))


def covered(shape, others):
    """Whether the other shapes draw the shape, segments by their span."""
    if shape.kind != "segment":
        return any(other.line() == shape.line() for other in others)
    (x1, y1), (x2, y2) = shape.points
    horizontal = y1 == y2
    spans = []
    for other in others:
        if other.kind != "segment" or other.layer != shape.layer:
            continue
        (a1, b1), (a2, b2) = other.points
        if horizontal and b1 == b2 == y1:
            spans.append(tuple(sorted((a1, a2))))
        elif not horizontal and a1 == a2 == x1 and b1 != b2:
            spans.append(tuple(sorted((b1, b2))))
    low, high = sorted((x1, x2)) if horizontal else sorted((y1, y2))
    reach = low
    for start, stop in sorted(spans):
        if start > reach:
            break
        reach = max(reach, stop)
    return reach >= high


def merge_command(arguments):
    """Routing of every touched net: its cut base wiring and its branches."""
    lines = [line.split() for line in open(arguments.plan)]
    plan = [words[1] for words in lines if words and words[0] == "route"]
    upper = {words[1] for words in lines if words and words[0] == "upper"}
    touched = {line.split()[1] for line in open(arguments.pins) if line.startswith("pin ")}
    cut_text = open(arguments.cut_def).read()
    base = read_nets(cut_text, touched)
    phases = [("upper", arguments.upper_def), ("lower", arguments.lower_def)]
    routed = {}
    for phase, path in phases:
        if path:
            names = {name for name in plan if (name in upper) == (phase == "upper")}
            routed.update(read_nets(open(path).read(), names))
    result = {}
    for name in sorted(touched):
        shapes = list(base[name][3]) if name in base else []
        branch = []
        if name in plan and name in routed:
            after = routed[name][3]
            # Base wire that the router moved to make way stays where it
            # was; the check of the patched design judges the result
            for shape in shapes:
                if not covered(shape, after):
                    print("wiring: %s: the router moved base wire %s, which is kept" % (name, shape.line()))
            # The router may split a base segment where a branch joins it,
            # so the branch is what the base does not cover
            branch = [shape for shape in after if not covered(shape, shapes)]
            if not branch:
                raise SystemExit("wiring: net %s got no branch" % name)
            for shape in branch:
                layers = {layer for layer, _ in shape.rects(*arguments.technology)}
                if not layers <= set(BRANCH_LAYERS):
                    raise SystemExit("wiring: branch of %s leaves the branch layers: %s" % (name, shape.line()))
        result[name] = (shapes, branch)

    if arguments.next_def:
        # The design for the next session, with these branches in place
        def_nets = read_nets(cut_text, set(result))
        pieces = []
        position = 0
        for name, (start, stop, header, _) in sorted(def_nets.items(), key=lambda item: item[1][0]):
            pieces.append(cut_text[position:start])
            pieces.append(write_routing(header, result[name][0] + result[name][1]))
            position = stop
        pieces.append(cut_text[position:])
        open(arguments.next_def, "w").write("".join(pieces))
    if arguments.wires:
        with open(arguments.wires, "w") as wires:
            for name, (shapes, branch) in result.items():
                wires.write("net %s %d %d\n" % (name, len(shapes), len(branch)))
                for shape in shapes + branch:
                    wires.write(shape.line() + "\n")
    print("wiring: %d nets merged, %d with branches" % (len(result), sum(1 for value in result.values() if value[1])))


def net_blocks(def_text):
    """Text of each net in the NETS section, and the text around the section."""
    start = def_text.index("\nNETS ")
    end = def_text.index("\nEND NETS", start)
    body_start = def_text.index("\n", start + 1)
    blocks = {}
    for match in re.finditer(r"^    - (\S+).*?;\n", def_text[body_start:end + 1], re.M | re.S):
        blocks[match.group(1)] = match.group(0)
    return def_text[:start], def_text[end:], blocks


def block_shapes(block):
    routed = block.find("+ ROUTED")
    return set(shape.line() for shape in parse_routing(block[routed:].splitlines())) if routed >= 0 else set()


def block_pins(block):
    head = block.split("+", 1)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def verify_command(arguments):
    """The patched DEF holds the base but for the patch's wiring and pins."""
    base_text = open(arguments.base).read()
    patched_text = open(arguments.patched).read()
    widths, vias = read_technology(arguments.tech_lef, patched_text)
    wanted = {}
    for line in open(arguments.wires):
        words = line.split()
        if words and words[0] == "net":
            name = words[1]
            wanted[name] = set()
        elif words:
            wanted[name].add(" ".join(words))
    faults = []
    base_head, base_tail, base_nets = net_blocks(base_text)
    patched_head, patched_tail, patched_nets = net_blocks(patched_text)

    # Everything outside the nets, the cells and their places included
    if base_head != patched_head:
        faults.append("the DEF differs from the base ahead of its nets (cells, pins, rows, special nets)")
    if base_tail != patched_tail:
        faults.append("the DEF differs from the base after its nets")
    for name in set(base_nets) - set(patched_nets):
        faults.append("net %s of the base is gone" % name)
    for name in set(patched_nets) - set(base_nets) - set(wanted):
        faults.append("net %s is new and not in the patch" % name)

    added = defaultdict(int)
    removed = defaultdict(int)
    rerouted = 0
    repinned = 0
    for name, block in patched_nets.items():
        base_block = base_nets.get(name, "")
        if name not in wanted:
            if block != base_block:
                faults.append("net %s changed and is not in the patch" % name)
            continue
        shapes = block_shapes(block)
        if shapes != wanted[name]:
            faults.append("net %s does not hold the wiring of the patch" % name)
        base_shapes = block_shapes(base_block) if base_block else set()
        if shapes != base_shapes:
            rerouted += 1
        if block_pins(block) != block_pins(base_block):
            repinned += 1
        for text, tally in ((shapes - base_shapes, added), (base_shapes - shapes, removed)):
            for line in text:
                shape = parse_routing([line])[0]
                for layer in {layer for layer, _ in shape.rects(widths, vias)}:
                    tally[layer] += 1
    for layer in added:
        if layer not in BRANCH_LAYERS:
            faults.append("%d new shapes on %s, outside the branch layers" % (added[layer], layer))
    for layer in removed:
        if layer not in BRANCH_LAYERS:
            faults.append("%d shapes removed from %s, outside the patch's layers" % (removed[layer], layer))

    print("patch check: %d nets with new wiring, %d with new pins" % (rerouted, repinned))
    for layer in sorted(set(added) | set(removed)):
        print("patch check: %-8s %4d shapes added, %4d removed" % (layer, added[layer], removed[layer]))
    for fault in faults:
        print("FAIL " + fault)
    print("patch check: %s" % ("PASS" if not faults else "FAIL, %d faults" % len(faults)))
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut")
    cut.add_argument("--connected", required=True)
    cut.add_argument("--pins", required=True)
    cut.add_argument("--tech-lef", required=True)
    cut.add_argument("--cut-def", required=True)
    cut.add_argument("--plan", required=True)
    cut.add_argument("--log", required=True)
    merge = commands.add_parser("merge")
    merge.add_argument("--cut-def", required=True)
    merge.add_argument("--upper-def")
    merge.add_argument("--lower-def")
    merge.add_argument("--plan", required=True)
    merge.add_argument("--pins", required=True)
    merge.add_argument("--tech-lef", required=True)
    merge.add_argument("--wires")
    merge.add_argument("--next-def")
    verify = commands.add_parser("verify")
    verify.add_argument("--base", required=True)
    verify.add_argument("--patched", required=True)
    verify.add_argument("--wires", required=True)
    verify.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cut":
        cut_command(arguments)
    elif arguments.command == "verify":
        verify_command(arguments)
    else:
        arguments.technology = read_technology(arguments.tech_lef, open(arguments.cut_def).read())
        merge_command(arguments)


if __name__ == "__main__":
    main()
