import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

# The kit ships these as LEF alone, with no layout in any of its GDS files (its config.mk lets
# them stay empty): the multi-bit flops and the fake memories.
KIT_WITHOUT_LAYOUT = {
    *(f"{family}x{drive}_ASAP7_75t_{flavor}"
      for family, drives in (("DFFHQNH2V2X", 3), ("DFFHQNV2X", 3), ("DFFHQNV4X", 3), ("DFHV2X", 4))
      for drive in range(1, drives + 1) for flavor in ("L", "R", "SL")),
    "fakeram7_128x64", "fakeram7_2048x39", "fakeram7_256x256", "fakeram7_256x32", "fakeram7_256x34",
    "fakeram7_64x21", "fakeram7_64x25", "fakeram7_64x256", "fakeram7_64x28",
    "fakeram_256x128", "fakeram_256x64", "fakeram_32x46", "fakeram_512x8", "fakeram_64x20", "fakeram_64x22",
    "fakeregfile_128x64", "fakeregfile_32x46", "fakeregfile_64x64",
}

# The DEF is in 1/1000 um and the kit in 1/4000 um, so the reader scales it exactly. Blockages are
# no layout, so they are meant to find no layer.
HARMLESS = [
    re.compile(r"^Warning: DEF UNITS does not match reader DBU \(DEF UNITS is 1000 .*reader DBU is set to 0\.00025\)"),
    re.compile(r"^Warning: No mapping for (layer '[^']*', )?purpose 'BLOCKAGE' - layer is ignored "),
    # The reader joins a router's piece of a few nm into the wire that it ends, and loses part of it,
    # so the pieces come again from the database (--patches).
    re.compile(r"^Warning: Joining path \(or parts of it\) because of short-edged begin or end segments "),
]


class StreamError(Exception):
    pass


def read(layout, path, options=None):
    """Read into layout and fail on anything that the reader prints, since a lost via or layer is only a warning."""
    if not os.path.isfile(path):
        raise StreamError(f"{path}: no such file")
    sys.stdout.flush()
    sys.stderr.flush()
    with tempfile.TemporaryFile() as log:
        saved = [os.dup(1), os.dup(2)]
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            if options is None:
                layout.read(path)
            else:
                layout.read(path, options)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        log.seek(0)
        lines = log.read().decode(errors="replace").splitlines()
    unexpected = [line for line in lines if line.strip() and not any(known.match(line) for known in HARMLESS)]
    if unexpected:
        raise StreamError(f"{path}: the reader printed {len(unexpected)} line(s), first: {unexpected[0]}")


def def_header(path):
    """The design name and component count that the DEF declares."""
    design, components = None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["COMPONENTS"]:
                components = int(words[1])
                break
    if design is None or components is None:
        raise StreamError(f"{path}: no DESIGN or COMPONENTS statement")
    return design, components


def same(cell, other):
    layers = {(info.layer, info.datatype) for each in (cell, other) for info in each.layout().layer_infos()}
    for number, datatype in layers:
        here, there = (db.Region(each.begin_shapes_rec(each.layout().find_layer(number, datatype)))
                       if each.layout().find_layer(number, datatype) is not None else db.Region()
                       for each in (cell, other))
        if not (here ^ there).is_empty():
            return False
    return True


class Merge:
    """Fills the DEF's empty macro cells from GDS files, earlier files first, so that a macro's own GDS
    brings only its own cells and uses the kit's copy of every standard cell."""

    def __init__(self, layout, files):
        self.layout, self.sources, self.copied = layout, [], {}
        for path in files:
            source = db.Layout()
            read(source, path)
            if abs(source.dbu - layout.dbu) > 1e-12:
                raise StreamError(f"{path}: unit {source.dbu:g} um, the kit's is {layout.dbu:g} um")
            self.sources.append((path, source))

    def owner(self, name):
        for path, source in self.sources:
            if source.has_cell(name) and not source.cell(name).is_empty():
                return path, source
        return None, None

    def fill(self, cell):
        path, source = self.owner(cell.name)
        if source is not None and (path, source.cell(cell.name).cell_index()) not in self.copied:
            self.copy(path, source, source.cell(cell.name).cell_index(), cell)
        return path

    def copy(self, path, source, index, target):
        for layer in source.layer_indexes():
            shapes = source.cell(index).shapes(layer)
            if not shapes.is_empty():
                target.shapes(self.layout.layer(source.get_info(layer))).insert(shapes)
        for instance in source.cell(index).each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.child(path, source, instance.cell_index)
            target.insert(array)
        self.copied[(path, index)] = target.cell_index()

    def child(self, path, source, index):
        if (path, index) in self.copied:
            return self.copied[(path, index)]
        cell = source.cell(index)
        owner_path, owner = self.owner(cell.name)
        if owner is not None and owner_path != path:
            # another file owns this name, so its copy is used and this one must match it
            if not same(cell, owner.cell(cell.name)):
                raise StreamError(f"{cell.name} in {path} differs from the one in {owner_path}")
            self.copied[(path, index)] = self.resolve(owner_path, owner, owner.cell(cell.name).cell_index())
            return self.copied[(path, index)]
        return self.resolve(path, source, index)

    def resolve(self, path, source, index):
        if (path, index) in self.copied:
            return self.copied[(path, index)]
        cell = source.cell(index)
        if self.layout.has_cell(cell.name):
            existing = self.layout.cell(cell.name)
            if existing.is_empty():
                self.copy(path, source, index, existing)
                return existing.cell_index()
            if same(cell, existing):
                self.copied[(path, index)] = existing.cell_index()
                return existing.cell_index()
            target = self.layout.create_cell(self.layout.unique_cell_name(cell.name))
        else:
            target = self.layout.create_cell(cell.name)
        self.copy(path, source, index, target)
        return target.cell_index()


def main(argv):
    parser = argparse.ArgumentParser(description="stream a level's DEF to GDS with the kit's and the macros' layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="the level's module name")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell GDS first, then the macros'")
    parser.add_argument("--out", dest="output", required=True)
    parser.add_argument("--patches", help="wire pieces from the database that the DEF reader joins, drawn again")
    args = parser.parse_args(argv)

    for path in [args.def_file, args.tech, *args.lef]:
        if not os.path.isfile(path):
            raise StreamError(f"{path}: no such file")
    design, components = def_header(args.def_file)
    if design != args.top:
        raise StreamError(f"{args.def_file}: the design is {design}, not {args.top}")

    # LEF paths in the technology file count from the DEF's folder, so they are replaced by the given ones.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    # An unmapped layer would otherwise take the next free number, which can be a mapped layer's.
    # Dropped instead, it draws a warning.
    options.create_other_layers = False
    config.create_other_layers = False

    layout = db.Layout()
    read(layout, args.def_file, options)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [args.top]:
        raise StreamError(f"the DEF gives top cells {sorted(cell.name for cell in tops)}, expected {args.top}")
    top = tops[0]

    # macro cells
    vias = {index for index in top.each_child_cell() if layout.cell(index).name.startswith(config.via_cellname_prefix)}
    placed = 0
    for instance in top.each_inst():
        if instance.cell_index not in vias:
            placed += instance.size()
    if placed != components:
        raise StreamError(f"{placed} cells placed in the layout, the DEF declares {components}")
    # the wire pieces that the reader joined, as boxes on their layers
    if args.patches is not None:
        if not os.path.isfile(args.patches):
            raise StreamError(f"{args.patches}: no such file")
        layers = {info.name: index for index, info in zip(layout.layer_indexes(), layout.layer_infos()) if info.name}
        with open(args.patches) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 5 or fields[0] not in layers:
                    raise StreamError(f"{args.patches}:{number}: not a wire piece on a known layer: {line.strip()}")
                top.shapes(layers[fields[0]]).insert(db.DBox(*(float(value) for value in fields[1:])))
    macros = [layout.cell(index) for index in top.each_child_cell() if index not in vias]
    for cell in macros:
        cell.clear()
    merge = Merge(layout, args.gds)
    sources = {}
    for cell in macros:
        sources.setdefault(merge.fill(cell), []).append(cell.name)

    # result
    keep = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]
    if unused:
        layout.delete_cells(unused)
    empty = sorted(layout.cell(index).name for index in keep if layout.cell(index).is_empty())
    allowed = [name for name in empty if name in KIT_WITHOUT_LAYOUT]
    missing = [name for name in empty if name not in KIT_WITHOUT_LAYOUT]
    if missing:
        raise StreamError(f"{len(missing)} cell(s) without layout: {', '.join(missing[:10])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    partial = args.output + ".tmp"
    layout.write(partial, save)
    os.replace(partial, args.output)

    for path, names in sources.items():
        if path is not None:
            print(f"gds: {len(names)} cells from {path}")
    if allowed:
        print(f"gds: empty in the kit, left empty: {', '.join(allowed)}")
    shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
    print(f"gds: wrote {args.output}, top {args.top}, {placed} cells placed, {len(vias)} via cells, {shapes} shapes at the top")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (StreamError, OSError, RuntimeError, ValueError) as error:
        print(f"gds: FAIL, {error}")
        sys.exit(1)
