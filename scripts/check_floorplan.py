import argparse
import os
import re
import sys

LAYERS = [f"M{number}" for number in range(1, 10)]
PLAN_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 5.0
CHANNEL_MAX_UM = 10.0
TILE = "vxu_lane"
AHB_INPUTS = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready"]

# level: highest signal layer, highest supply layer
LEVELS = {
    "vxu_lane": ("M6", "M6"),
    "vxu": ("M7", "M9"),
}


class CheckError(Exception):
    pass


class Findings:
    def __init__(self):
        self.failures = []

    def check(self, ok, what, detail):
        status = "ok" if ok else "FAIL"
        print(f"{status:<5} {what}: {detail}")
        if not ok:
            self.failures.append(what)


# flow settings
def read_settings(path):
    """Values of the plain 'set NAME VALUE' lines; any other line is an error."""
    value = r"(\{[^{}]*\}|\"[^\"]*\"|[^\s{}\"\[\]$;]+)"
    setting = re.compile(rf"^set\s+([A-Za-z_]\w*)\s+{value}\s*(#.*)?$")
    settings = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = setting.match(text)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            settings[match.group(1)] = match.group(2).strip('{}"')
    return settings


def require(settings, name, path):
    if name not in settings:
        raise CheckError(f"{path}: no setting {name}")
    return settings[name]


# pin table of the specification
def expand_port(token):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+):(\d+)\])?", token)
    if not match:
        raise CheckError(f"port name not understood: {token}")
    name, high, low = match.groups()
    if high is None:
        return [name]
    high, low = int(high), int(low)
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def read_table(path, section):
    """Header and rows of the first list-table under the named heading."""
    underline = re.compile(r"([=\-^~\"'`#*+])\1+")
    with open(path) as file:
        lines = file.read().split("\n")
    heading = None
    for number in range(len(lines) - 1):
        if lines[number].strip() == section and underline.fullmatch(lines[number + 1].strip() or "x"):
            heading = number + 2
            break
    if heading is None:
        raise CheckError(f"{path}: no section '{section}'")

    start = None
    for number in range(heading, len(lines) - 1):
        if lines[number].strip() and not lines[number].startswith(" ") \
                and underline.fullmatch(lines[number + 1].strip() or "x"):
            break
        if lines[number].startswith(".. list-table::"):
            start = number + 1
            break
    if start is None:
        raise CheckError(f"{path}: section '{section}' has no list-table")

    rows = []
    for number in range(start, len(lines)):
        line = lines[number]
        if not line.strip():
            continue
        if not line.startswith(" "):
            break
        text = line.strip()
        row = re.fullmatch(r"\* - ?(.*)", text)
        cell = re.fullmatch(r"- ?(.*)", text)
        if re.fullmatch(r":[\w-]+:.*", text) and not rows:
            continue
        if row:
            rows.append([row.group(1)])
        elif cell and rows:
            rows[-1].append(cell.group(1))
        elif rows:
            rows[-1][-1] += " " + text
        else:
            raise CheckError(f"{path}:{number + 1}: unparsed table line: {text}")
    if not rows:
        raise CheckError(f"{path}: table of '{section}' is empty")
    header = [cell.strip() for cell in rows[0]]
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"{path}: row '{row[0][:40]}' of '{section}' has {len(row)} cells, not {len(header)}")
    return header, rows[1:]


def column(header, name, path, section):
    if name not in header:
        raise CheckError(f"{path}: table of '{section}' has no column '{name}'")
    return header.index(name)


def read_edge(text, path):
    edge = text.strip().lower()
    if edge not in ("north", "south", "east", "west"):
        raise CheckError(f"{path}: edge '{text.strip()}' is not a side")
    return edge


def tile_pin_edges(path):
    """{port bit: edge} from the table of tile ports, every port named with its range."""
    section = "Tile ports"
    header, rows = read_table(path, section)
    port_column = column(header, "Port", path, section)
    edge_column = column(header, "Edge", path, section)
    edges = {}
    for row in rows:
        edge = read_edge(row[edge_column], path)
        for name in row[port_column].split(","):
            token = re.fullmatch(r"``([^`]+)``", name.strip())
            if not token:
                raise CheckError(f"{path}: port cell not understood: {name.strip()}")
            for port in expand_port(token.group(1)):
                edges[port] = edge
    if not edges:
        raise CheckError(f"{path}: table of '{section}' lists no port")
    return edges


def top_pin_edges(path):
    """{port name without index: edge} from the unit's pin placement table."""
    section = "Pin placement"
    header, rows = read_table(path, section)
    pins_column = column(header, "Pins, in order", path, section)
    edge_column = column(header, "Edge", path, section)
    edges = {}
    for row in rows:
        edge = read_edge(row[edge_column], path)
        # one-letter names are the byte index of the text, not pins
        names = [name for name in re.findall(r"``([A-Za-z_]\w*)(?:\[[^\]`]*\])?``", row[pins_column])
                 if len(name) > 1]
        if "AHB-Lite inputs" in row[pins_column]:
            names += AHB_INPUTS
        if not names:
            raise CheckError(f"{path}: no pin named in row '{row[pins_column][:40]}'")
        for name in names:
            if edges.get(name, edge) != edge:
                raise CheckError(f"{path}: {name} is listed on {edges[name]} and {edge}")
            edges[name] = edge
    return edges


def read_lanes(path):
    with open(path) as file:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", file.read())
    if not match:
        raise CheckError(f"{path}: no LANES")
    return int(match.group(1))


# geometry
def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def side_of(box, die):
    sides = []
    if box.yMax() == die.yMax():
        sides.append("north")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    return sides


# checks
def check_utilization(block, settings, args, findings):
    dbu = block.getDbUnitsPerMicron()
    planned = float(require(settings, "core_utilization", args.settings)) * 100.0
    findings.check(abs(planned - PLAN_UTILIZATION) < 0.5, "start utilization",
                   f"flow sets {planned:.1f}%, plan {PLAN_UTILIZATION:.0f}%")
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    cell_area = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.isFiller():
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu ** 2
    findings.check(unplaced == 0, "placement", f"{unplaced} instances unplaced")
    measured = 100.0 * cell_area / core_area
    findings.check(abs(measured - PLAN_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                   f"{cell_area:.1f} um2 of cells in {core_area:.1f} um2 of core, {measured:.1f}% "
                   f"(plan {PLAN_UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE:.0f})")


def check_pins(block, edges, findings):
    die = block.getDieArea()
    misplaced = []
    missing = []
    seen = set()
    ports = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports += 1
        name = bterm.getName()
        if name not in edges:
            name = re.sub(r"\[\d+\]$", "", name)
        seen.add(name)
        if name not in edges:
            missing.append(name)
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} (no pin shape)")
            continue
        for box in boxes:
            if edges[name] not in side_of(box, die):
                misplaced.append(f"{bterm.getName()} on {'/'.join(side_of(box, die)) or 'no edge'}, not {edges[name]}")
                break
    unknown = sorted(set(edges) - seen)
    findings.check(not missing, "pins in the table", f"{len(missing)} ports without an edge {missing[:5]}")
    findings.check(not unknown, "table in the design", f"{len(unknown)} listed ports not in the design {unknown[:5]}")
    findings.check(not misplaced, "pin sides", f"{ports - len(misplaced)} of {ports} ports on their edge "
                   f"{misplaced[:5]}")


def check_layers(block, settings, args, findings):
    top_signal, top_supply = LEVELS[args.level]
    low = require(settings, "min_layer", args.settings)
    high = require(settings, "max_layer", args.settings)
    for layer in (low, high):
        if layer not in LAYERS:
            raise CheckError(f"{args.settings}: {layer} is not a routing layer")
    findings.check(LAYERS.index(low) <= LAYERS.index(high) <= LAYERS.index(top_signal), "routing layers",
                   f"flow routes {low} to {high}, limit M1 to {top_signal}")

    rank = {layer: LAYERS.index(layer) for layer in LAYERS}
    above = []
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        limit = top_supply if supply else top_signal
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in rank and rank[layer] > rank[limit]:
                    above.append(f"pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        if not net.getSWires():
            continue
        supply = net.getSigType() in ("POWER", "GROUND")
        limit = top_supply if supply else top_signal
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if box.getTechLayer() else None
                if layer in rank and rank[layer] > rank[limit]:
                    above.append(f"{'supply' if supply else 'signal'} net {net.getName()} on {layer}")
                    break
    findings.check(not above, "layers in the database",
                   f"signal up to {top_signal}, supply up to {top_supply}, {len(above)} shapes above {above[:5]}")


def check_macros(block, lanes, findings):
    dbu = block.getDbUnitsPerMicron()
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE]
    findings.check(len(tiles) == lanes, "tile count", f"{len(tiles)} instances of {TILE}, LANES = {lanes}")
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in tiles if inst.getOrient() != "R0"]
    findings.check(not turned, "macro orientation", f"{len(tiles) - len(turned)} of {len(tiles)} tiles in R0 {turned[:4]}")

    rows = {}
    for inst in tiles:
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append(box)
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    open_channels = []
    wide = []
    channels = 0
    for boxes in rows.values():
        boxes.sort(key=lambda box: box.xMin())
        for left, right in zip(boxes, boxes[1:]):
            gap = (right.xMin() - left.xMax()) / dbu
            if gap <= 0:
                continue
            if gap > CHANNEL_MAX_UM:
                wide.append(gap)
                continue
            channels += 1
            channel = (left.xMax(), max(left.yMin(), right.yMin()), right.xMin(), min(left.yMax(), right.yMax()))
            clipped = []
            for box in blockages:
                clip = (max(channel[0], box.xMin()), max(channel[1], box.yMin()),
                        min(channel[2], box.xMax()), min(channel[3], box.yMax()))
                if clip[0] < clip[2] and clip[1] < clip[3]:
                    clipped.append(clip)
            need = (channel[2] - channel[0]) * (channel[3] - channel[1])
            if union_area(clipped) < need:
                open_channels.append(f"{gap:.2f} um at x {left.xMax() / dbu:.2f}")
    # the centre column is the one gap wider than a channel in the tile row
    findings.check(len(wide) <= 1, "channel width", f"{channels} channels of at most {CHANNEL_MAX_UM:.0f} um, "
                   f"{len(wide)} wider gaps {['%.1f um' % gap for gap in wide]}")
    findings.check(channels > 0 and not open_channels, "channel blockages",
                   f"{channels - len(open_channels)} of {channels} channels under placement blockage {open_channels[:4]}")


def check_alignment(block, lanes, findings):
    """Load and store bits below their tile, tile i being instance gen_lane[i]."""
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == TILE:
            index = re.search(r"gen_lane\\?\[(\d+)\\?\]", inst.getName())
            if not index:
                raise CheckError(f"tile instance {inst.getName()} has no lane index")
            tiles[int(index.group(1))] = inst.getBBox()
    if sorted(tiles) != list(range(lanes)):
        raise CheckError(f"tile indices {sorted(tiles)} are not 0 to {lanes - 1}")
    width = {"ld_data": 32, "st_data": 32, "ld_fault": 4, "st_strb": 4}
    astray = []
    checked = 0
    for bterm in block.getBTerms():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
        if not match or match.group(1) not in width:
            continue
        tile = tiles[int(match.group(2)) // width[match.group(1)]]
        checked += 1
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.xMin() < tile.xMin() or box.xMax() > tile.xMax():
                    astray.append(bterm.getName())
    findings.check(checked == lanes * 72 and not astray, "bus alignment",
                   f"{checked - len(astray)} of {lanes * 72} load and store pins below their tile {astray[:5]}")


def trace_chains(block, expected, findings):
    """Follow each scan_in port through buffers, scan flops, lockup latches and tiles to scan_out."""
    def sinks(net, seen_nets):
        found = []
        if net is None or net.getId() in seen_nets:
            return found
        seen_nets.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("out", bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", inst))
            elif master == TILE and pin.startswith("scan_in"):
                found.append(("tile", iterm))
            elif re.match(r"(BUF|HB|INV)", master):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        found.extend(sinks(out.getNet(), seen_nets))
        return found

    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                return iterm.getNet()
        return None

    scan_flops = {inst.getId() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    visited = set()
    lengths = []
    broken = []
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if not bterm.getName().startswith("scan_in"):
            continue
        net = bterm.getNet()
        length = 0
        while True:
            found = sinks(net, set())
            if len(found) != 1:
                broken.append(f"{bterm.getName()} after {length} flops: {len(found)} next stages")
                break
            kind, item = found[0]
            if kind == "out":
                lengths.append(length)
                break
            if kind == "tile":
                pin = item.getMTerm().getName().replace("scan_in", "scan_out")
                net = item.getInst().findITerm(pin).getNet()
                continue
            if item.getId() in visited:
                broken.append(f"{bterm.getName()} loops at {item.getName()}")
                break
            visited.add(item.getId())
            if kind == "flop":
                length += 1
            net = output_net(item)
    findings.check(not broken and len(lengths) == expected, "scan chains",
                   f"{len(lengths)} chains of {expected}, lengths {min(lengths, default=0)} to "
                   f"{max(lengths, default=0)} {broken[:4]}")
    stray = len(scan_flops - visited)
    findings.check(stray == 0, "scan flops on a chain", f"{len(scan_flops) - stray} of {len(scan_flops)}")


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--package", default="rtl/vxu_pkg.sv")
    parser.add_argument("--chains", type=int, help="expected number of stitched scan chains")
    args = parser.parse_args()
    for path in (args.odb, args.settings, args.spec, args.package):
        if not os.path.isfile(path):
            raise CheckError(f"{path}: no such file")

    try:
        import odb
    except ImportError:
        raise CheckError("the database needs openroad -python")

    settings = read_settings(args.settings)
    edges = tile_pin_edges(args.spec) if args.level == TILE else top_pin_edges(args.spec)
    lanes = read_lanes(args.package)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{args.odb}: no block")
    block = chip.getBlock()
    if block.getName() != args.level:
        raise CheckError(f"{args.odb}: block {block.getName()}, not {args.level}")

    findings = Findings()
    if args.level == TILE:
        check_utilization(block, settings, args, findings)
    else:
        check_macros(block, lanes, findings)
        check_alignment(block, lanes, findings)
    check_pins(block, edges, findings)
    check_layers(block, settings, args, findings)
    if args.chains is not None:
        trace_chains(block, args.chains, findings)

    if findings.failures:
        print(f"check_floorplan: FAIL, {args.level}: {', '.join(findings.failures)}")
        return 1
    print(f"check_floorplan: PASS, {args.level}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"check_floorplan: FAIL, {error}")
        sys.exit(1)
