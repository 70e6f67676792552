import os
import re
import sys

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class CheckError(Exception):
    pass


def strip_netlist(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    """Split on semicolons and on endmodule, keeping escaped names whole."""
    current = []
    for token in re.findall(r"\\\S+|[^\\;]+|;|\\", text):
        if token == ";":
            yield " ".join("".join(current).split())
            current = []
            continue
        if not token.startswith("\\") and "endmodule" in token:
            parts = re.split(r"\bendmodule\b", token)
            for part in parts[:-1]:
                current.append(part)
                rest = " ".join("".join(current).split())
                if rest:
                    raise CheckError(f"unterminated statement before endmodule: {rest[:80]}")
                current = []
                yield "endmodule"
            current.append(parts[-1])
            continue
        current.append(token)
    rest = " ".join("".join(current).split())
    if rest:
        raise CheckError(f"unterminated statement at end of file: {rest[:80]}")


def read_netlist(path):
    """Modules of a netlist: {module: {cell or module name: count}}."""
    modules = {}
    module = None
    declaration = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1)\b")
    module_head = re.compile(rf"^module\s+({IDENT})\s*(\(.*\))?$", re.S)
    instance = re.compile(rf"^({IDENT})\s+(?:#\s*\(.*?\)\s*)?({IDENT})\s*(\[[^\]]*\])?\s*\(.*\)$", re.S)
    with open(path) as file:
        text = strip_netlist(file.read())
    for statement in statements(text):
        if not statement:
            continue
        if statement == "endmodule":
            if module is None:
                raise CheckError(f"{path}: endmodule outside a module")
            module = None
            continue
        head = module_head.match(statement)
        if head:
            if module is not None:
                raise CheckError(f"{path}: module {head.group(1)} inside module {module}")
            module = head.group(1).lstrip("\\")
            modules[module] = {}
            continue
        if module is None:
            raise CheckError(f"{path}: statement outside a module: {statement[:80]}")
        if declaration.match(statement) or statement.startswith("assign "):
            continue
        cell = instance.match(statement)
        if not cell:
            raise CheckError(f"{path}: unparsed statement in {module}: {statement[:80]}")
        name = cell.group(1).lstrip("\\")
        modules[module][name] = modules[module].get(name, 0) + 1
    if module is not None:
        raise CheckError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def flatten(modules, name, seen=()):
    if name in seen:
        raise CheckError(f"module {name} instantiates itself")
    counts = {}
    for cell, number in modules[name].items():
        if cell in modules:
            for leaf, inner in flatten(modules, cell, seen + (name,)).items():
                counts[leaf] = counts.get(leaf, 0) + number * inner
        else:
            counts[cell] = counts.get(cell, 0) + number
    return counts


def level_from_netlist(path):
    modules = read_netlist(path)
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {sorted(tops)}")
    return tops[0], flatten(modules, tops[0])


def level_from_odb(path):
    try:
        import odb
    except ImportError:
        raise CheckError(f"{path}: a database needs openroad -python")

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise CheckError(f"{path}: not a readable database")
    block = db.getChip().getBlock()
    counts = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        counts[name] = counts.get(name, 0) + 1
    return block.getName(), counts


def tally(counts, levels):
    """Cells by flavor of one level's own cells, and its instances of other levels."""
    flavors = {}
    blocks = {}
    for cell, number in counts.items():
        if cell in levels:
            blocks[cell] = blocks.get(cell, 0) + number
            continue
        match = KIT_CELL.match(cell)
        if not match:
            raise CheckError(f"cell {cell} is neither a kit cell nor a level given")
        if PHYSICAL.match(cell):
            continue
        flavor = FLAVORS[match.group(1)]
        flavors[flavor] = flavors.get(flavor, 0) + number
    return flavors, blocks


def main(argv):
    limit = 25.0
    files = []
    args = list(argv)
    while args:
        arg = args.pop(0)
        if arg == "--limit":
            limit = float(args.pop(0))
        elif arg.startswith("-"):
            raise CheckError(f"unknown option {arg}")
        else:
            files.append(arg)
    if not files:
        raise CheckError("usage: check_slvt.py [--limit PCT] NETLIST.v|DATABASE.odb ...")

    found = {}
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"{path}: no such file")
        if path.endswith(".odb"):
            name, counts = level_from_odb(path)
        elif path.endswith(".v"):
            name, counts = level_from_netlist(path)
        else:
            raise CheckError(f"{path}: neither .v nor .odb")
        if name in found:
            raise CheckError(f"level {name} given twice")
        found[name] = counts

    tallies = {name: tally(counts, found) for name, counts in found.items()}
    nested = {block for _, blocks in tallies.values() for block in blocks}
    roots = [name for name in found if name not in nested]
    if len(roots) != 1:
        raise CheckError(f"expected one top level, found {sorted(roots)}")

    def whole(name, seen=()):
        if name in seen:
            raise CheckError(f"level {name} contains itself")
        flavors, blocks = tallies[name]
        total = dict(flavors)
        for block, number in blocks.items():
            for flavor, count in whole(block, seen + (name,)).items():
                total[flavor] = total.get(flavor, 0) + number * count
        return total

    rows = [(name, tallies[name][0]) for name in found]
    if len(found) > 1:
        rows.append(("whole", whole(roots[0])))

    failed = False
    print(f"{'level':<12} {'cells':>9} {'SLVT':>9} {'share':>7}")
    for name, flavors in rows:
        cells = sum(flavors.values())
        if cells == 0:
            raise CheckError(f"level {name} has no cells")
        slvt = flavors.get("SLVT", 0)
        share = 100.0 * slvt / cells
        verdict = "ok" if share <= limit else "over"
        failed |= share > limit
        print(f"{name:<12} {cells:>9} {slvt:>9} {share:>6.1f}% {verdict}")
    if failed:
        print(f"check_slvt: FAIL, SLVT share over {limit:g}%")
        return 1
    print(f"check_slvt: PASS, SLVT share at most {limit:g}% at every level")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"check_slvt: FAIL, {error}")
        sys.exit(1)
