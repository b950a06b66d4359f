import json
import os
import time

import klayout.db as db

# SETTINGS
# Given with -rd: in_gds, out_gds, seal_gds and top (the design's top cell).
started = time.time()
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
with open(os.path.join(kit, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")) as file:
    rule = json.load(file)["drc_rules"]

TILE_UM = 200.0           # fill is worked out tile by tile


def log(text):
    print(f"[finish_gds {time.time() - started:5.0f} s] {text}", flush=True)


# MERGED STREAM
layout = db.Layout()
layout.read(in_gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    raise RuntimeError(f"{in_gds} must hold the single top cell {top}, and holds {tops}")
chip = layout.cell(top)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
VIAS = [19, 29, 49, 66, 125, 133]
FILLER, NOFILL, SLIT = 22, 23, 24
outline = db.Region(chip.shapes(layer(189, 4))).bbox()
log(f"read {in_gds}: die {outline.to_dtype(dbu)}, {chip.child_instances()} instances")

# SEAL RING
# The kit's generator draws the ring with its EdgeSeal boundary on the die outline. The boundary
# must match the die of the merged stream, or the ring would not enclose the design.
seal_layout = db.Layout()
seal_layout.read(seal_gds)
seal_top = seal_layout.top_cell()
boundary = db.Region(seal_top.begin_shapes_rec(seal_layout.layer(39, 4))).bbox()
if boundary.to_dtype(seal_layout.dbu) != outline.to_dtype(dbu):
    raise RuntimeError(f"the seal ring's boundary {boundary.to_dtype(seal_layout.dbu)} is not the die {outline.to_dtype(dbu)}")
seal = layout.create_cell(seal_top.name)
seal.copy_tree(seal_top)
# Fill keeps Seal.b (4.9 um) off the ring's inner edge, the kit's spacing from Activ to the ring.
inside_ring = db.Region(seal.begin_shapes_rec(layer(39, 0))).holes()
fillable = inside_ring.sized(-um(rule["Seal_b"]))
log(f"seal ring {seal.name}: inner edge {inside_ring.bbox().to_dtype(dbu)}")

# CELL OUTLINES
# Vias hold metal and cuts alone. Every other cell is a standard cell, a pad, a bond pad or a
# memory, and front-end fill stays outside all of them. Metal fill also keeps off the memories up to
# their own top metal (the kit's SRAM layer marks them), since their layout sets its own density.
plain = {layer(number, datatype) for _, number in METALS for datatype in (0, 2)}
plain |= {layer(number) for number in VIAS}
memory_marker = layer(25)
device_cells, memory_top = set(), {}
for index in chip.each_child_cell():
    cell = layout.cell(index)
    if all(li in plain for li in layout.layer_indexes() if not cell.bbox(li).empty()):
        continue
    device_cells.add(index)
    if not cell.bbox(memory_marker).empty():
        used = [at for at, (_, number) in enumerate(METALS) if not cell.bbox(layer(number)).empty()]
        memory_top[index] = max(used)

cell_outlines = db.Region()
memory_outlines = [db.Region() for _ in METALS]
for instance in chip.each_inst():
    if instance.cell_index in device_cells:
        cell_outlines.insert(instance.bbox())
    for at in range(memory_top.get(instance.cell_index, -1) + 1):
        memory_outlines[at].insert(instance.bbox())
cell_outlines.merge()
for region in memory_outlines:
    region.merge()
log(f"{len(device_cells)} cells, of them {len(memory_top)} memories")


# FILL
def tiles(step_x, step_y):
    """Tiles of whole fill pitches over the die, so that the global fill grid never straddles one."""
    width, height = um(step_x * round(TILE_UM / step_x)), um(step_y * round(TILE_UM / step_y))
    for x in range(outline.left, outline.right, width):
        for y in range(outline.bottom, outline.top, height):
            yield db.Box(x, y, x + width, y + height)


def keep_out(box, sources, top_only):
    """Existing shapes near the box, each grown by its spacing to the fill."""
    region = db.Region()
    for index, distance in sources:
        shapes = chip.begin_shapes_rec_touching(index, box.enlarged(um(distance) + 1))
        if top_only:
            shapes.max_depth = 0
        region += db.Region(shapes).sized(um(distance))
    return region


# Fill is worked out in a layout of its own on the kit's 5 nm grid, since a pattern placed per
# polygon may otherwise land between grid points. Instances added to the top cell while filling
# would also have its large instance tree sorted anew for every tile.
GRID_UM = 0.005
grid_layout = db.Layout()
grid_layout.dbu = GRID_UM
grid_holder = grid_layout.create_cell("lauderdale_fill")
to_grid = db.ICplxTrans(dbu / GRID_UM)


def fill(name, patterns, spaces, sources, blocked, top_only=False):
    """Fill the die inside the seal ring tile by tile. The first pattern lies on one grid over the
    whole die. Each further one takes what the patterns before it left, placed per polygon, and keeps
    its space off the tile's edges, where the next tile's fill may reach. Spaces lists each fill layer
    with the least space that its fill shapes keep from each other."""
    cells = []
    for at, (shapes, size, space) in enumerate(patterns):
        cell = grid_layout.create_cell(f"{name}_{at}")
        for (number, datatype), box in shapes:
            cell.shapes(grid_layout.layer(number, datatype)).insert(db.DBox(*box))
        cells.append((cell, db.DBox(0, 0, *size), db.DVector(*space)))
    first_box, first_space = cells[0][1], cells[0][2]
    for tile in tiles(first_box.width() + first_space.x, first_box.height() + first_space.y):
        area = (fillable & db.Region(tile)) - blocked
        if area.is_empty():
            continue
        area -= keep_out(area.bbox(), sources, top_only)
        for at, (cell, box, space) in enumerate(cells):
            origin = (to_grid * outline.p1) if at == 0 else None
            if at > 0:
                area &= db.Region(tile.enlarged(-um(space.x), -um(space.y)))
            on_grid = area.transformed(to_grid)
            left = db.Region()
            margin = cells[at + 1][2] if at + 1 < len(cells) else db.DVector()
            step = box.width() + space.x, box.height() + space.y
            grid_holder.fill_region(on_grid, cell.cell_index(), box.to_itype(GRID_UM),
                                    db.DVector(step[0], 0).to_itype(GRID_UM), db.DVector(0, step[1]).to_itype(GRID_UM),
                                    origin, left, margin.to_itype(GRID_UM), None)
            area = left.transformed(to_grid.inverted())
    removed = clear_close_fill(cells, spaces)
    placed = [sum(parent.inst().size() for parent in cell.each_parent_inst()) for cell, _, _ in cells]
    log(f"{name}: {' + '.join(map(str, placed))} fill cells, {removed} taken out for space")


def fill_markers(layer_index, space):
    """Places where fill shapes of one layer stand closer than the space, as edge pairs."""
    shapes = db.Region(grid_holder.begin_shapes_rec(layer_index))
    return shapes.space_check(int(round(space / GRID_UM)))


def clear_close_fill(cells, spaces):
    """Take out every fill cell that stands closer to another than the kit's least fill space on one of
    its layers. A pattern after the first is placed per polygon of the area that the patterns before it
    left, each polygon with an origin of its own, so cells of two neighbouring polygons are not held
    to the pattern's space and can come closer than the rule allows. Both cells of such a pair go."""
    indexes = {cell.cell_index() for cell, _, _ in cells}
    for instance in [each for each in grid_holder.each_inst()
                     if each.cell_index in indexes and each.is_regular_array()]:
        instance.explode()
    close = {}
    for (number, datatype), space in spaces:
        for pair in fill_markers(grid_layout.layer(number, datatype), space).each():
            for instance in grid_holder.each_touching_inst(pair.bbox()):
                if instance.cell_index in indexes:
                    close[(instance.cell_index, instance.trans.disp.x, instance.trans.disp.y)] = instance
    for instance in close.values():
        instance.delete()
    for (number, datatype), space in spaces:
        left = fill_markers(grid_layout.layer(number, datatype), space).count()
        if left:
            raise RuntimeError(f"{left} places of layer {number}/{datatype} fill closer than {space} um remain")
    return len(close)


# FRONT END
# Activ and GatPoly fill lie outside every cell outline, which no front-end layer of the kit's
# cells reaches beyond, so only shapes drawn in the top cell are looked at besides the outlines.
# The widest of the kit's spacings to other layers, AFil.i (1.5 um), is kept to the outlines, and
# Pad.d1R (11.2 um) to the bond pads. Little room is left outside the cells, so the pattern is
# dense: an Activ square as wide as AFil.a allows at AFil.b, and a 2 um GatPoly bar AFil.c away
# from it on each side. The kit's smaller square (AFil_size) with its own bar takes what is left.
gap = rule["AFil_c"]
bar = 2.0
front = []
for side in (rule["AFil_a"], rule["AFil_size_x"]):
    shapes = [((1, FILLER), (0, 0, side, side)), ((5, FILLER), (0, side + gap, side, side + gap + bar))]
    front.append((shapes, (side, side + gap + bar), (rule["AFil_b"], gap)))
front_sources = [(layer(1), rule["AFil_c1"]), (layer(1, NOFILL), 0), (layer(5), rule["GFil_d"]),
                 (layer(5, NOFILL), 0), (layer(6), rule["AFil_c"]), (layer(31), rule["AFil_d"]),
                 (layer(26), rule["AFil_e"]), (layer(46, 21), rule["AFil_i"])]
bond_pads = db.Region(chip.begin_shapes_rec(layer(41))).sized(um(rule["Pad_d1R"]))
# The kit's extra rules keep Activ fill 0.42 um apart (AFil.b) and GatPoly fill GFil.c apart.
front_spaces = [((1, FILLER), 0.42), ((5, FILLER), rule["GFil_c"])]
fill("lauderdale_fill_front", front, front_spaces, front_sources,
     cell_outlines.sized(um(rule["AFil_i"])) + bond_pads, top_only=True)

# METAL1 TO METAL5
# Metal1 and Metal2 start with the largest square that MFil.a2 allows (5 um), the upper layers, whose
# wiring and memories already bring more metal, with the kit's MFil_size bar, both at MFil_space.
# Smaller shapes down to the kit's MFil_a1 (2 um; its extra rules allow 1 um, MnFil.a1) then take the
# gaps between wires, where most of the core's fill goes, at MFil.c (0.42 um), which is also the
# kit's least space between fill shapes (MnFil.b). Long shapes lie along the layer's routing
# direction (Metal1 horizontal). Fill keeps MFil.c to the metal of its own layer and MFil.d to TRANS.
unit, space = rule["MFil_a1"], rule["MFil_c"]
for at, (name, number) in enumerate(METALS[:5]):
    first = (rule["MFil_a2"],) * 2 if at < 2 else (rule["MFil_size_x"], rule["MFil_size_y"])
    sizes = [first, (2 * unit, 2 * unit), (2 * unit, unit), (unit, unit)]
    sizes = sizes if at % 2 == 0 else [size[::-1] for size in sizes]
    gaps = [rule["MFil_space"]] + [space] * 3
    patterns = [([((number, FILLER), (0, 0, *size))], size, (gap, gap)) for size, gap in zip(sizes, gaps)]
    sources = [(layer(number, datatype), space) for datatype in (0, 2, FILLER, SLIT)]
    sources += [(layer(number, NOFILL), 0), (layer(160), 0), (layer(26), rule["MFil_d"])]
    fill(f"lauderdale_fill_{name.lower()}", patterns, [((number, FILLER), space)], sources,
         memory_outlines[at].sized(um(space)))

# TOPMETAL1 AND TOPMETAL2
# TopMetal fill is TMnFil_size (5 x 10 um), laid along the straps, at TMnFil_b from other fill and
# TMnFil_c from the layer's own metal.
for at, (name, number) in enumerate(METALS[5:], start=5):
    prefix = "TM1Fil" if number == 126 else "TM2Fil"
    size = (rule[f"{prefix}_size_x"], rule[f"{prefix}_size_y"])
    size = size if number == 126 else size[::-1]
    gap = rule[f"{prefix}_b"]
    sources = [(layer(number, datatype), rule[f"{prefix}_c"]) for datatype in (0, 2, FILLER, SLIT)]
    sources += [(layer(number, NOFILL), 0), (layer(160), 0), (layer(26), rule[f"{prefix}_d"])]
    fill(f"lauderdale_fill_{name.lower()}", [([((number, FILLER), (0, 0, *size))], size, (gap, gap))],
         [((number, FILLER), gap)], sources, memory_outlines[at].sized(um(rule[f"{prefix}_c"])))

# FINISHED STREAM
# The fill is flattened into its cell, since the kit's density deck took about five times as long on
# the same fill kept as instances.
fill_holder = layout.create_cell(grid_holder.name)
fill_holder.copy_tree(grid_holder)
fill_holder.flatten(True)
chip.insert(db.CellInstArray(fill_holder.cell_index(), db.Trans()))
chip.insert(db.CellInstArray(seal.cell_index(), db.Trans()))
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_gds, options)
log(f"wrote {out_gds}")
