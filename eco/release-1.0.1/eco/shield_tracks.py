#!/usr/bin/env python3
"""Release 1.0.1 ECO, third stage: where to put grounded shields beside the clock trunk's wires.

The earlier stages of the ECO route the scan_in nets again and take their released wires away. Where such a
wire ran beside a wire of the clock trunk, the extractor no longer counts the coupling to it but counts more
to ground instead, and the trunk net's capacitance grows (clock_trunk_repeater_0_output: 13.8 fF in release
1.0, 15.7 fF after the second stage, runs/eco-2.rst). The clock tree may not change, so this stage gives the
trunk its released neighbours back as VSS wires on the same tracks.

Reads the DEF of release 1.0's final database (START) and of the second stage's database (ECO), both written
by write_def. For each wire of a net whose name matches --nets, each released wire of another net on the
same layer, parallel and within --range um (centre to centre), that the ECO database no longer has, gives a
candidate: that track over the span that the two wires share. Candidates on one track are joined. A
candidate is cut back wherever the ECO database has any shape on that layer closer than the layer's spacing
across the track, with --clearance um along it, and pieces shorter than --min-length um are dropped. Each
piece is joined to VSS by the kit's via at every crossing with a VSS special wire on the layer below or
above, where no other cut of that via layer, the database's or one that this run has placed, lies within
--cut-clearance um, at most one via every --via-pitch um along the piece; a piece without a via is dropped.

Writes one line a shape to OUT ("wire LAYER X1 Y1 X2 Y2 NET" with NET the trunk net beside it, "via NAME X
Y"), database units, and a report on standard output. Exits 1 if a trunk wire of START is missing from ECO
(the clock tree must stay as it is), or if a file can't be read.
"""
import argparse
import fnmatch
import re
import sys


def parse_tech(path):
    """default wire width and spacing of each routing layer, and the boxes of each fixed via, in um"""
    layers, vias = {}, {}
    text = open(path).read()
    for m in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        body = m.group(2)
        if re.search(r"TYPE ROUTING", body):
            width = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1))
            # the spacing of the layer's narrowest wires, and the largest one that its table asks of a wider
            # wire, which a shield keeps to any wider shape
            plain = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH 0\.0 ([\d.]+)", body, re.S)
            spacing = float((plain or table).group(1))
            wide = [float(v) for row in re.findall(r"^\s*WIDTH [\d.]+((?: [\d.]+)+)", body, re.M) for v in row.split()]
            layers[m.group(1)] = (width, spacing, max([spacing] + wide))
    for m in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
        boxes = {}
        for lm in re.finditer(r"LAYER (\S+) ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", m.group(2)):
            boxes[lm.group(1)] = tuple(float(v) for v in lm.group(2, 3, 4, 5))
        vias[m.group(1)] = boxes
    return layers, vias


def generated_vias(text, dbu):
    """the box on each layer of the DEF's own vias (VIARULE or RECT form; a cut layer's cuts as one box), in
    database units"""
    out = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return out
    for m in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
        body = m.group(2)
        if "+ VIARULE" not in body:
            boxes = {}
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            if not rects or "POLYGON" in body:
                raise ValueError("via %s: neither VIARULE nor RECT form" % m.group(1))
            for layer, *values in rects:
                a, b, c, d = (int(v) for v in values)
                old = boxes.get(layer, (a, b, c, d))
                boxes[layer] = (min(a, old[0]), min(b, old[1]), max(c, old[2]), max(d, old[3]))
            out[m.group(1)] = boxes
            continue
        cut = [int(v) for v in re.search(r"CUTSIZE (\d+) (\d+)", body).groups()]
        bottom, cut_layer, top = re.search(r"LAYERS (\S+) (\S+) (\S+)", body).groups()
        space = [int(v) for v in re.search(r"CUTSPACING (\d+) (\d+)", body).groups()]
        enc = [int(v) for v in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
        rows, cols = [int(v) for v in re.search(r"ROWCOL (\d+) (\d+)", body).groups()]
        if "OFFSET" in body or "ORIGIN" in body or "PATTERN" in body:
            raise ValueError("via %s: OFFSET, ORIGIN and PATTERN are not read" % m.group(1))
        width = cols * cut[0] + (cols - 1) * space[0]
        height = rows * cut[1] + (rows - 1) * space[1]
        out[m.group(1)] = {
            bottom: (-width / 2 - enc[0], -height / 2 - enc[1], width / 2 + enc[0], height / 2 + enc[1]),
            cut_layer: (-width / 2, -height / 2, width / 2, height / 2),
            top: (-width / 2 - enc[2], -height / 2 - enc[3], width / 2 + enc[2], height / 2 + enc[3]),
        }
    return out


class Design:
    """wires (centre lines) and shapes (boxes) of a DEF's regular and special nets, in database units"""

    def __init__(self, path, layers, tech_vias):
        text = open(path).read()
        self.dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        self.vias = {name: {layer: tuple(v * self.dbu for v in box) for layer, box in boxes.items()}
                     for name, boxes in tech_vias.items()}
        self.vias.update(generated_vias(text, self.dbu))
        self.layers = layers
        self.wires = []   # (layer, horizontal, track, low, high, net)
        self.shapes = {}  # layer -> [(x1, y1, x2, y2, net)]
        self.special = {}  # net -> [(layer, x1, y1, x2, y2)]
        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            m = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
            if not m:
                raise ValueError("%s: no %s section" % (path, section))
            for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", m.group(1), re.S | re.M):
                self.read_net(net.group(1), net.group(2), special)

    def add_shape(self, layer, box, net, special):
        self.shapes.setdefault(layer, []).append(box + (net,))
        if special:
            self.special.setdefault(net, []).append((layer,) + box)

    def read_net(self, name, body, special):
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", body)[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", part)
            if not tokens:
                continue
            layer = tokens[0]
            i = 1
            width = None
            if special and i < len(tokens) and tokens[i].isdigit():
                width = int(tokens[i])
                i += 1
            if layer not in self.layers and not layer.startswith("M"):
                continue
            if width is None:
                width = round(self.layers[layer][0] * self.dbu) if layer in self.layers else 0
            points = []
            while i < len(tokens):
                token = tokens[i]
                if token == "(":
                    j = tokens.index(")", i)
                    values = tokens[i + 1:j]
                    x = points[-1][0] if values[0] == "*" and points else int(values[0])
                    y = points[-1][1] if values[1] == "*" and points else int(values[1])
                    ext = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                    points.append((x, y, ext))
                    i = j + 1
                elif token == "RECT":
                    j = tokens.index(")", i)
                    dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:j])
                    x, y = points[-1][:2]
                    self.add_shape(layer, (x + dx1, y + dy1, x + dx2, y + dy2), name, special)
                    i = j + 1
                elif token in ("+", "SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL") or \
                        token.isdigit() or token.isupper() and token not in self.vias:
                    i += 1
                elif token in self.vias:
                    x, y = points[-1][:2]
                    for via_layer, (a, b, c, d) in self.vias[token].items():
                        self.add_shape(via_layer, (x + a, y + b, x + c, y + d), name, special)
                    i += 1
                else:
                    raise ValueError("net %s: unread token %s" % (name, token))
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                half = width // 2
                if y1 == y2 and x1 != x2:
                    (lo, elo), (hi, ehi) = sorted(((x1, e1), (x2, e2)))
                    box = (lo - elo, y1 - half, hi + ehi, y1 + half)
                    if not special:
                        self.wires.append((layer, True, y1, lo, hi, name))
                elif x1 == x2 and y1 != y2:
                    (lo, elo), (hi, ehi) = sorted(((y1, e1), (y2, e2)))
                    box = (x1 - half, lo - elo, x1 + half, hi + ehi)
                    if not special:
                        self.wires.append((layer, False, x1, lo, hi, name))
                else:
                    continue
                self.add_shape(layer, box, name, special)


def crowded(cut, cuts, clearance):
    """whether a cut box comes within clearance of any of the boxes (x1, y1, x2, y2, net)"""
    return any(bx1 < cut[2] + clearance and bx2 > cut[0] - clearance and
               by1 < cut[3] + clearance and by2 > cut[1] - clearance
               for bx1, by1, bx2, by2, _ in cuts)


def subtract(intervals, cut):
    out = []
    for lo, hi in intervals:
        if cut[1] <= lo or cut[0] >= hi:
            out.append((lo, hi))
            continue
        if cut[0] > lo:
            out.append((lo, cut[0]))
        if cut[1] < hi:
            out.append((cut[1], hi))
    return out


def join(intervals):
    out = []
    for lo, hi in sorted(intervals):
        if out and lo <= out[-1][1]:
            out[-1] = (out[-1][0], max(out[-1][1], hi))
        else:
            out.append((lo, hi))
    return out


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("start")
    ap.add_argument("eco")
    ap.add_argument("out")
    ap.add_argument("--tech-lef", required=True)
    ap.add_argument("--nets", required=True, help="pattern of the trunk nets' names")
    ap.add_argument("--range", type=float, required=True)
    ap.add_argument("--clearance", type=float, required=True)
    ap.add_argument("--cut-clearance", type=float, required=True)
    ap.add_argument("--min-length", type=float, required=True)
    ap.add_argument("--via-pitch", type=float, required=True)
    ap.add_argument("--supply", default="VSS")
    args = ap.parse_args()

    layers, tech_vias = parse_tech(args.tech_lef)
    start = Design(args.start, layers, tech_vias)
    eco = Design(args.eco, layers, tech_vias)
    dbu = eco.dbu
    reach = round(args.range * dbu)
    eco_wires = set(eco.wires)
    trunk = [w for w in start.wires if fnmatch.fnmatchcase(w[5], args.nets)]
    if not trunk:
        print("FAIL no wire of a net matching %s in the start" % args.nets)
        return 1
    missing = [w for w in trunk if w not in eco_wires]
    if missing:
        for w in missing[:10]:
            print("FAIL trunk wire changed by the ECO: %s %s %d %d-%d" % (w[5], w[0], w[2], w[3], w[4]))
        return 1

    # released neighbours that the ECO took away
    candidates = {}
    for layer, horizontal, track, lo, hi, net in trunk:
        for other in start.wires:
            o_layer, o_horizontal, o_track, o_lo, o_hi, o_net = other
            if o_layer != layer or o_horizontal != horizontal or o_net == net:
                continue
            if abs(o_track - track) > reach or o_track == track:
                continue
            a, b = max(lo, o_lo), min(hi, o_hi)
            if b <= a or other in eco_wires:
                continue
            key = (layer, horizontal, o_track)
            candidates.setdefault(key, {"spans": [], "beside": set(), "was": set()})
            candidates[key]["spans"].append((a, b))
            candidates[key]["beside"].add(net)
            candidates[key]["was"].add(o_net)

    clearance = round(args.clearance * dbu)
    cut_clearance = round(args.cut_clearance * dbu)
    min_length = round(args.min_length * dbu)
    order = sorted(layers, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0)
    cut_of = {}
    for name, boxes in tech_vias.items():
        metals = sorted((l for l in boxes if l in layers), key=order.index)
        cuts = [l for l in boxes if l not in layers]
        if len(metals) == 2 and len(cuts) == 1:
            cut_of[tuple(metals)] = (name, cuts[0])
    via_pitch = round(args.via_pitch * dbu)
    placed = {}
    lines, report = [], []
    for (layer, horizontal, track), cand in sorted(candidates.items()):
        width, spacing, wide_spacing = layers[layer]
        half = round(width * dbu) // 2
        narrow = round(width * dbu)
        pieces = join(cand["spans"])
        for box in eco.shapes.get(layer, []):
            x1, y1, x2, y2, _ = box
            across = (y1, y2) if horizontal else (x1, x2)
            along = (x1, x2) if horizontal else (y1, y2)
            gap = round((spacing if across[1] - across[0] <= narrow else wide_spacing) * dbu)
            if across[1] <= track - half - gap or across[0] >= track + half + gap:
                continue
            pieces = subtract(pieces, (along[0] - clearance, along[1] + clearance))
        pieces = [p for p in pieces if p[1] - p[0] >= min_length]
        beside = sorted(cand["beside"])
        for lo, hi in pieces:
            crossings = []
            index = order.index(layer)
            for neighbour in (order[index - 1] if index else None, order[index + 1] if index + 1 < len(order) else None):
                pair = tuple(sorted((layer, neighbour), key=order.index)) if neighbour else None
                if pair not in cut_of:
                    continue
                via, cut_layer = cut_of[pair]
                boxes = eco.vias[via]
                near_cuts = [b for b in eco.shapes.get(cut_layer, [])
                             if (b[1] < track + 1000 and b[3] > track - 1000 if horizontal
                                 else b[0] < track + 1000 and b[2] > track - 1000)]
                for s_layer, x1, y1, x2, y2 in eco.special.get(args.supply, []):
                    if s_layer != neighbour:
                        continue
                    if horizontal:
                        if x2 - x1 >= y2 - y1 or not (y1 <= track <= y2):
                            continue
                        x, y = (x1 + x2) // 2, track
                    else:
                        if y2 - y1 >= x2 - x1 or not (x1 <= track <= x2):
                            continue
                        x, y = track, (y1 + y2) // 2
                    pad = boxes[neighbour]
                    own = boxes[layer]
                    if not (x1 <= x + pad[0] and x + pad[2] <= x2 and y1 <= y + pad[1] and y + pad[3] <= y2):
                        continue
                    if horizontal and not (lo <= x + own[0] and x + own[2] <= hi):
                        continue
                    if not horizontal and not (lo <= y + own[1] and y + own[3] <= hi):
                        continue
                    c = boxes[cut_layer]
                    cut = (x + c[0], y + c[1], x + c[2], y + c[3])
                    if not crowded(cut, near_cuts, cut_clearance):
                        crossings.append((x if horizontal else y, via, x, y, cut_layer, cut))
            # along the piece, a via at most every --via-pitch um, none near a cut that this run has placed
            # (two shields on neighbouring tracks would otherwise put their cuts side by side at a stripe)
            vias = []
            last = None
            for along, via, x, y, cut_layer, cut in sorted(crossings):
                if last is not None and along - last < via_pitch:
                    continue
                if crowded(cut, placed.get(cut_layer, []), cut_clearance):
                    continue
                vias.append((via, x, y))
                placed.setdefault(cut_layer, []).append(cut + ("shield",))
                last = along
            if not vias:
                report.append("dropped %s %s %.3f %.3f-%.3f um: no via to %s" % (
                    layer, "y" if horizontal else "x", track / dbu, lo / dbu, hi / dbu, args.supply))
                continue
            if horizontal:
                lines.append("wire %s %d %d %d %d %s" % (layer, lo, track - half, hi, track + half, beside[0]))
            else:
                lines.append("wire %s %d %d %d %d %s" % (layer, track - half, lo, track + half, hi, beside[0]))
            lines.extend("via %s %d %d" % v for v in vias)
            report.append("shield %s %s %.3f um, %.3f to %.3f um (%.3f um), %d vias to %s; beside %s; released "
                          "wire of %s" % (layer, "y" if horizontal else "x", track / dbu, lo / dbu, hi / dbu,
                                          (hi - lo) / dbu, len(vias), args.supply, " ".join(beside),
                                          " ".join(sorted(cand["was"]))))
    with open(args.out, "w") as out:
        out.write("# generated by eco/shield_tracks.py: grounded shields beside the clock trunk's wires\n")
        out.write("\n".join(lines) + "\n")
    print("\n".join(report))
    print("shields: %d pieces, %d vias" % (sum(l.startswith("wire") for l in lines), sum(l.startswith("via") for l in lines)))
    return 0 if lines else 1


if __name__ == "__main__":
    sys.exit(main())
