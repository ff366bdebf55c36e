# seal ring and fill on the streamed chip GDS, added as plain shapes to the
# design's top cell
#
#   klayout -n sg13g2 -zz -r scripts/finish_gds.py -rd input=IN.gds -rd output=OUT.gds
#
# the kit's seal ring generator is only found with PDK=ihp-sg13g2 and
# KLAYOUT_PATH at the kit's libs.tech/klayout
import sys
import time

import pya

# kit layers as (number, datatype)
OUTLINE = (189, 4)
EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)
NO_METAL_FILL = (160, 0)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24

# every fill box must sit on the kit's drawing grid
GRID = 0.005

# a cell whose outline is longer than this in either direction is an SRAM,
# an I/O cell, a corner, an I/O filler or a bond pad, and gets no fill at all
# but for OPEN_BLOCKS
BLOCK_SIZE = 50.0

# the I/O ring's filler and corner cells hold little more than the ring's
# supply buses, and make up about a fifth of its area: fill goes round
# their shapes, not round their outlines
OPEN_BLOCKS = ("sg13g2_Filler", "sg13g2_Corner")

# the I/O pad cells hold Metal3 to Metal5 at about 80% of their outline,
# but Metal2 at 7 to 66% (sg13g2_IOPadIn 11%, sg13g2_IOPadOut16mA 10%, as
# read from the kit's GDS); Metal2 to Metal5 fill goes round their shapes
IO_PADS = ("sg13g2_IOPad",)

# fill stays this far inside the seal ring, which covers the 4.9 um that
# Seal.b asks between Activ and the ring's metal
SEAL_CLEARANCE = 5.0

TILE = 250.0

# device layers with the space that both Activ and GatPoly fill keep to them
# (AFil.c, c1, d, e, i and GFil.d, e, f)
DEVICE_KEEPOUT = [
    ((1, 0), 1.1), ((1, 2), 1.1), ((1, 20), 1.1),
    ((5, 0), 1.1), ((5, 2), 1.1),
    ((6, 0), 1.1),
    ((7, 21), 1.1),
    ((14, 0), 1.1),
    ((26, 0), 1.1),
    ((28, 0), 1.1),
    ((31, 0), 1.1),
    ((32, 0), 1.1),
    ((46, 21), 1.5),
    ((1, FILL_DATATYPE), 1.0), ((5, FILL_DATATYPE), 0.8),
    ((1, NOFILL_DATATYPE), 0.0), ((5, NOFILL_DATATYPE), 0.0),
]
DEVICE_LAYERS = sorted({layer for (layer, _), _ in DEVICE_KEEPOUT})

# cell outlines stand for every device shape of a standard cell; their bounding
# box already holds the n-well that reaches past the row
CELL_KEEPOUT = 1.1


class Failure(Exception):
    pass


class Pattern:
    # fill boxes in um, repeated on a grid of step_x by step_y; a pattern on
    # rows starts its grid on a row boundary of the standard cells
    def __init__(self, name, boxes, step_x, step_y, keepouts, block_distance, on_rows=False,
                 own_grid=False, open_io=False):
        self.name = name
        # open_io: the I/O pad cells are filled round their own shapes
        self.open_io = open_io
        # own_grid: each part of the free area gets its own raster, in
        # place of one raster for the die; the area shrinks by half the
        # space between fill boxes, and parts that still come closer than
        # that space are filled one after another (fill_parts)
        self.own_grid = own_grid
        self.boxes = boxes
        self.step_x = step_x
        self.step_y = step_y
        self.keepouts = keepouts
        self.block_distance = block_distance
        self.on_rows = on_rows


def metal_pattern(name, number, box, step_x, step_y, metal_space, trans_space, on_rows=False,
                  own_grid=False, open_io=False):
    # fill already on the layer keeps the space between boxes; on an own
    # raster, the polygons' shrink by half of it gives the other half
    gap = min(step_x - box.width(), step_y - box.height())
    keepouts = [
        ((number, 0), metal_space),
        ((number, 2), metal_space),
        ((number, FILL_DATATYPE), gap / 2 if own_grid else gap),
        ((number, NOFILL_DATATYPE), 0.0),
        ((number, SLIT_DATATYPE), metal_space),
        ((26, 0), trans_space),
        (NO_METAL_FILL, 0.0),
    ]
    boxes = [((number, FILL_DATATYPE), box)]
    return Pattern(name, boxes, step_x, step_y, keepouts, metal_space, on_rows, own_grid, open_io)


ROW_HEIGHT = 3.78

PATTERNS = [
    # Activ and GatPoly fill share one cell so that neither lands on the
    # other: a 4.2 x 5.0 um Activ box and a 2.6 x 5.3 um GatPoly bar 1.1 um
    # beside it (GFil.d), on a 9.0 x 6.2 um grid, 38% Activ and 25% GatPoly.
    # The bar keeps 0.9 um to the next one above (GFil.c asks 0.8). With a
    # 4.4 um box and a 2.4 x 5.0 um bar the fourth round's GDS read 14.96%
    # of global GatPoly density against the 15% of GFil.g; on the placed
    # GDS of the next round the taller bar alone gave 13.08% against 12.92%
    Pattern("activ_gatpoly",
            [((1, FILL_DATATYPE), pya.DBox(0.0, 0.0, 4.2, 5.0)),
             ((5, FILL_DATATYPE), pya.DBox(5.3, 0.0, 7.9, 5.3))],
            9.0, 6.2, DEVICE_KEEPOUT, 1.5),

    # Metal1 fill runs along the rows, centred between the supply rails, so
    # that it also fits over filler cells; 0.6 um to the rails is above the
    # 0.42 um of MFil.c
    metal_pattern("metal1", 8, pya.DBox(0.0, 0.89, 5.0, 2.89), 6.2, ROW_HEIGHT, 0.6, 1.0, True),

    # Metal2 to Metal5 fill runs along each layer's routing direction
    # (Metal2 and Metal4 upright, Metal3 and Metal5 across), in strips of
    # 1.2 x 4.0 um that fit between the routes, each part of the free area
    # on its own raster: 0.2 um keepout to any metal plus half the 0.6 um space
    # between strips gives 0.5 um to metal, above the 0.42 um of MFil.c;
    # 0.6 um between strips is above the filler space rule's 0.42 um; 58%
    # where nothing else is. The first pass laid 5.0 x 2.0 um boxes across
    # the routes on one raster with 1.0 um to any metal, which left Metal2
    # at 25.1% of the die against its 35% minimum (M2.j): 4.8% in the core
    # outside the macros, where its routes cover 10.6%.
    # Metal2's free runs between the pin access are the narrowest: its
    # strips are 1.0 x 4.0 um, 0.43 um apart, and keep 0.45 um to any
    # metal (0.235 um keepout plus half the space); the keepouts are sized
    # with square corners, so that 0.45 um holds diagonally too
    metal_pattern("metal2", 10, pya.DBox(0.0, 0.0, 1.0, 4.0), 1.43, 4.43, 0.235, 1.0, own_grid=True, open_io=True),
    # Metal2 carries the pin access of every row and Metal3 the densest
    # routes, which leaves them the least room: a second pass puts 1.0 um
    # squares into what the strips left, 0.45 um apart, 0.5 um from any
    # metal and 0.45 um from the strips (Metal2: 0.43 um apart, 0.45 um to
    # metal and 0.43 um to its strips). With 1.2 um strips alone, four
    # 800 um windows in the middle of the core held 23.9 to 24.4% Metal2
    # and 24.6 to 24.9% Metal3, against 25% (MxFil.h); with the squares,
    # Metal3 there rose to 26.4% and Metal2 to 24.7%, and with Metal2's
    # 1.0 um strips at 0.5 um from metal to 24.95%
    metal_pattern("metal2_small", 10, pya.DBox(0.0, 0.0, 1.0, 1.0), 1.43, 1.43, 0.235, 1.0,
                  own_grid=True, open_io=True),
    metal_pattern("metal3", 30, pya.DBox(0.0, 0.0, 4.0, 1.2), 4.6, 1.8, 0.2, 1.0, own_grid=True, open_io=True),
    metal_pattern("metal3_small", 30, pya.DBox(0.0, 0.0, 1.0, 1.0), 1.45, 1.45, 0.275, 1.0,
                  own_grid=True, open_io=True),
    metal_pattern("metal4", 50, pya.DBox(0.0, 0.0, 1.2, 4.0), 1.8, 4.6, 0.2, 1.0, own_grid=True, open_io=True),
    metal_pattern("metal5", 67, pya.DBox(0.0, 0.0, 4.0, 1.2), 4.6, 1.8, 0.2, 1.0, own_grid=True, open_io=True),

    # the kit's own top metal fill keeps 3.05 um between boxes, because
    # exactly 3.0 um (TM1Fil.b) gave markers
    metal_pattern("topmetal1", 126, pya.DBox(0.0, 0.0, 5.0, 10.0), 8.05, 13.05, 3.0, 4.9),
    metal_pattern("topmetal2", 134, pya.DBox(0.0, 0.0, 10.0, 5.0), 13.05, 8.05, 3.0, 4.9),
]


def parameter(name, default=None):
    value = globals().get(name, default)
    # -rd input shadows the builtin, which is what an unset input finds
    if callable(value):
        return default
    return value


def layer_index(layout, layer):
    return layout.layer(layer[0], layer[1])


def top_cell(layout):
    name = parameter("topcell")
    if name:
        if not layout.has_cell(name):
            raise Failure(f"no cell {name} in the input")
        return layout.cell(name)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{len(tops)} top cells in the input; name one with -rd topcell")
    return tops[0]


def die_box(layout, top):
    text = parameter("die")
    if text:
        values = [float(v) for v in text.replace(",", " ").split()]
        if len(values) == 2:
            values = [0.0, 0.0] + values
        if len(values) != 4:
            raise Failure(f"die '{text}' is neither 'width height' nor 'x1 y1 x2 y2'")
        return pya.DBox(*values).to_itype(layout.dbu)

    # the die area that the stream carries in the top cell
    index = layout.find_layer(*OUTLINE)
    boxes = []
    if index is not None:
        boxes = [shape.bbox() for shape in top.shapes(index).each()]
    if len(boxes) != 1:
        raise Failure(f"{len(boxes)} die outlines on {OUTLINE[0]}/{OUTLINE[1]} in {top.name}; give -rd die")
    return boxes[0]


def tree_region(layout, top, layer, box, skipped):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    iterator = pya.RecursiveShapeIterator(layout, top, index, box, False)
    iterator.unselect_cells(skipped)
    return pya.Region(iterator)


def seal_ring(layout, top, die):
    for datatype in (0, 4):
        index = layout.find_layer(EDGESEAL[0], datatype)
        if index is not None and not top.bbox(index).empty():
            raise Failure("the input already holds EdgeSeal shapes")

    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        raise Failure("SG13_dev library not loaded (klayout -n sg13g2 with KLAYOUT_PATH at the kit)")
    declaration = library.layout().pcell_declaration("sealring")
    if declaration is None:
        raise Failure("SG13_dev has no sealring generator")
    edge = next(p.default for p in declaration.get_parameters() if p.name == "edgeBox")
    edge = float(str(edge).rstrip("u"))

    # the generator draws its boundary edgeBox outside the size it is given
    scratch = pya.Layout()
    scratch.dbu = 0.001
    width = die.width() * layout.dbu - 2 * edge
    height = die.height() * layout.dbu - 2 * edge
    ring = scratch.cell(scratch.add_pcell_variant(
        library, declaration.id(), {"l": f"{width:.3f}u", "w": f"{height:.3f}u"}))
    placement = pya.ICplxTrans(scratch.dbu / layout.dbu, 0, False, die.left, die.bottom)

    # the generator's two labels (its size and the kit's version) are notes for
    # the layout editor and are left out
    shapes = {}
    for index in scratch.layer_indexes():
        info = scratch.get_info(index)
        region = pya.Region(ring.begin_shapes_rec(index)).transformed(placement)
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region

    boundary = shapes.get(EDGESEAL_BOUNDARY, pya.Region())
    if boundary.count() != 1 or boundary.bbox() != die:
        raise Failure(f"seal ring boundary {boundary.bbox()} differs from the die {die}")
    return shapes


def seal_ring_inside(shapes):
    inside = shapes[EDGESEAL].merged().holes()
    if inside.count() != 1:
        raise Failure(f"seal ring encloses {inside.count()} areas")
    return inside


def check_seal_band(layout, top, die, inside):
    # every design shape must keep clear of the band that the ring takes
    band = pya.Region(die) - inside.sized(-int(round(SEAL_CLEARANCE / layout.dbu)))
    blocked = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE:
            continue
        shapes = pya.Region(pya.RecursiveShapeIterator(layout, top, index, band, False)) & band
        if not shapes.is_empty():
            blocked.append(f"{info.layer}/{info.datatype} at {shapes.bbox().to_dtype(layout.dbu)}")
    if blocked:
        raise Failure("design shapes in the seal ring band: " + ", ".join(blocked))


def insert_seal_ring(layout, top, shapes):
    count = 0
    for (number, datatype), region in shapes.items():
        top.shapes(layout.layer(number, datatype)).insert(region)
        count += region.count()
    return count


def classify_cells(layout, top):
    device_indexes = [i for i in layout.layer_indexes() if layout.get_info(i).layer in DEVICE_LAYERS]
    limit = int(BLOCK_SIZE / layout.dbu)
    outline = layer_index(layout, OUTLINE)
    rows = None
    regions = {"standard": pya.Region(), "block": pya.Region(), "io": pya.Region()}
    masters = {"standard": [], "block": [], "io": []}
    counts = {"standard": 0, "block": 0, "io": 0}
    for child in top.each_child_cell():
        cell = layout.cell(child)
        bbox = cell.bbox()
        if cell.name.startswith(OPEN_BLOCKS):
            # I/O fillers and corners: their own shapes keep the fill out,
            # as a standard cell's do, and the rest of them is filled
            continue
        if max(bbox.width(), bbox.height()) > limit:
            kind = "io" if cell.name.startswith(IO_PADS) else "block"
        elif any(not cell.bbox(i).empty() for i in device_indexes):
            kind = "standard"
        else:
            continue
        masters[kind].append(child)
        for parent in cell.each_parent_inst():
            instance = parent.child_inst()
            if instance.parent_cell.cell_index() == top.cell_index():
                regions[kind].insert(instance.bbox())
                counts[kind] += 1
                if kind == "standard" and rows is None:
                    rows = instance.bbox(outline)

    # the Metal1 fill grid starts on a row boundary
    if rows is None:
        raise Failure("no standard cells to find the rows from")
    if abs(rows.height() * layout.dbu - ROW_HEIGHT) > layout.dbu:
        raise Failure(f"row height {rows.height() * layout.dbu} um, not {ROW_HEIGHT} um")
    blocks = {"block": regions["block"].merged(), "io": regions["io"].merged()}
    return regions["standard"].merged(), blocks, masters, counts, rows.bottom


def sized(region, distance, dbu):
    if distance <= 0:
        return region
    return region.sized(int(round(distance / dbu)))


def on_grid(point, grid):
    return pya.Point(-(-point.x // grid) * grid, -(-point.y // grid) * grid)


def raster_origin(polygon, grid):
    # fill_region's own choice, the part's first hull point, moved up and
    # right onto the grid; the corner cells' 45 degree buses leave that
    # point off the grid, and the whole part's raster with it
    return on_grid(next(polygon.each_point_hull()), grid)


def fill_parts(target, fill_index, footprint, row_step, column_step, area, gap, grid):
    # fill_region opens the area along x, then along y, and gives every
    # part that falls out its own raster; such parts can lie far closer
    # than gap, so the split is made here first
    half_x = footprint.width() // 2 - 1
    half_y = footprint.height() // 2 - 1
    parts = area.sized(-half_x, 0, 3).sized(half_x, 0, 3).sized(0, -half_y, 3).sized(0, half_y, 3).merged()
    clusters = parts.sized((gap + 1) // 2).interacting(parts, 2)

    for part in parts.not_interacting(clusters).each():
        target.fill_region(pya.Region(part), fill_index, footprint, row_step, column_step,
                           raster_origin(part, grid))

    # parts closer than gap, cluster by cluster and the largest first, each
    # clear of the boxes already placed; what is left of a part shares one
    # raster. The placed boxes are taken from what fill_region leaves
    # unfilled, because reading them back from the layout for every part
    # cost minutes per layer
    for cluster in clusters.each():
        members = parts.interacting(pya.Region(cluster))
        placed = pya.Region()
        for part in sorted(members.each(), key=lambda polygon: polygon.area(), reverse=True):
            free = pya.Region(part) - placed
            if free.is_empty():
                continue
            largest = max(free.each(), key=lambda polygon: polygon.area())
            unfilled = pya.Region()
            target.fill_region(free, fill_index, footprint, row_step, column_step, raster_origin(largest, grid),
                               unfilled, pya.Vector())
            placed += (free - unfilled).sized(gap)


def fill_layer(layout, top, pattern, inside, cells, blocks, masters, rows, die):
    dbu = layout.dbu
    grid = int(round(GRID / dbu))

    fill_cell = layout.create_cell(f"finish_{pattern.name}")
    for layer, box in pattern.boxes:
        fill_cell.shapes(layer_index(layout, layer)).insert(box.to_itype(dbu))
    footprint = fill_cell.bbox()
    row_step = pya.Vector(int(round(pattern.step_x / dbu)), 0)
    column_step = pya.Vector(0, int(round(pattern.step_y / dbu)))
    sizes = [row_step.x, column_step.y]
    for _, box in pattern.boxes:
        box = box.to_itype(dbu)
        sizes += [box.left, box.bottom, box.right, box.top]
    if any(size % grid for size in sizes):
        raise Failure(f"{pattern.name}: fill boxes or steps off the {GRID} um grid")
    target = layout.create_cell(f"finish_{pattern.name}_array")

    # tiles sit on the fill grid, so no fill cell crosses a tile edge
    tile_x = row_step.x * max(1, int(TILE / pattern.step_x))
    tile_y = column_step.y * max(1, int(TILE / pattern.step_y))
    # the grid places the footprint's lower left corner, not the cell origin
    origin = on_grid(pya.Point(die.left, rows if pattern.on_rows else die.bottom) + footprint.p1, grid)
    start_x = origin.x - -(-(origin.x - die.left) // tile_x) * tile_x
    start_y = origin.y - -(-(origin.y - die.bottom) // tile_y) * tile_y

    # an opening by the footprint drops slivers that no fill cell fits,
    # which otherwise take most of the time
    gap = min(row_step.x - footprint.width(), column_step.y - footprint.height())
    space_half = (gap + 1) // 2
    half_x = footprint.width() // 2 - 1
    half_y = footprint.height() // 2 - 1
    halo = int(round(max([d for _, d in pattern.keepouts] + [pattern.block_distance, CELL_KEEPOUT]) / dbu)) + 1
    # outlines stand for the shapes of the cells that they cover, which are
    # then not read
    closed = ["block"] if pattern.open_io else ["block", "io"]
    excluded = pya.Region()
    skipped = []
    for kind in closed:
        excluded += sized(blocks[kind], pattern.block_distance, dbu)
        skipped += masters[kind]
    if pattern.name == "activ_gatpoly":
        excluded = excluded + sized(cells, CELL_KEEPOUT, dbu)
        skipped += masters["standard"]
    excluded = excluded.merged()

    y = start_y
    while y < die.top:
        x = start_x
        while x < die.right:
            tile = pya.Box(x, y, x + tile_x, y + tile_y)
            area = inside & pya.Region(tile)
            if not area.is_empty():
                search = tile.enlarged(halo, halo)
                keepout = excluded & pya.Region(search)
                for layer, distance in pattern.keepouts:
                    keepout += sized(tree_region(layout, top, layer, search, skipped), distance, dbu)
                area -= keepout
                if pattern.own_grid:
                    area = area.sized(-space_half)
                area &= area.sized(-half_x, -half_y, 2).sized(half_x, half_y, 2)
                if not area.is_empty():
                    if pattern.own_grid:
                        fill_parts(target, fill_cell.cell_index(), footprint, row_step, column_step, area, gap, grid)
                    else:
                        target.fill_region(area, fill_cell.cell_index(), footprint, row_step, column_step, origin)
            x += tile_x
        y += tile_y

    # flatten the fill into the top cell
    counts = {}
    for layer, box in pattern.boxes:
        index = layer_index(layout, layer)
        before = top.shapes(index).size()
        iterator = target.begin_shapes_rec(index)
        while not iterator.at_end():
            top.shapes(index).insert(iterator.shape(), iterator.trans())
            iterator.next()
        counts[layer] = (top.shapes(index).size() - before, box.area())
    layout.delete_cell(target.cell_index())
    layout.delete_cell(fill_cell.cell_index())
    return counts


def main():
    source = parameter("input")
    destination = parameter("output")
    if not source or not destination:
        raise Failure("give -rd input=GDS and -rd output=GDS")

    start = time.time()
    layout = pya.Layout()
    layout.read(source)
    top = top_cell(layout)
    die = die_box(layout, top)
    print(f"finish: {source}, top cell {top.name}, die {die.to_dtype(layout.dbu)} um, "
          f"read in {time.time() - start:.0f} s")

    # shapes outside the die would break Seal.l once the ring is in
    if not top.bbox().inside(die):
        raise Failure(f"layout extent {top.bbox()} reaches outside the die")

    step = time.time()
    ring = seal_ring(layout, top, die)
    inside = seal_ring_inside(ring)
    check_seal_band(layout, top, die, inside)
    count = insert_seal_ring(layout, top, ring)
    inside = inside.sized(-int(round(SEAL_CLEARANCE / layout.dbu)))
    print(f"finish: seal ring of {count} shapes, {time.time() - step:.0f} s")

    step = time.time()
    cells, blocks, masters, counts, rows = classify_cells(layout, top)
    print(f"finish: {counts['standard']} standard cells, {counts['block']} blocks kept free of fill, "
          f"{counts['io']} I/O pad cells kept free of all but Metal2 to Metal5 fill")

    die_area = die.area() * layout.dbu ** 2
    for pattern in PATTERNS:
        begin = time.time()
        for (number, datatype), (count, box_area) in fill_layer(
                layout, top, pattern, inside, cells, blocks, masters, rows, die).items():
            if count == 0:
                raise Failure(f"no fill placed on {number}/{datatype}")
            share = 100.0 * count * box_area / die_area
            print(f"finish: {number}/{datatype} {count} fill boxes, {share:.1f}% of the die, "
                  f"{time.time() - begin:.0f} s")
    print(f"finish: fill in {time.time() - step:.0f} s")

    step = time.time()
    layout.write(destination)
    print(f"finish: wrote {destination} in {time.time() - step:.0f} s, total {time.time() - start:.0f} s")


try:
    main()
except Failure as error:
    print(f"finish: error: {error}", file=sys.stderr)
    sys.exit(1)
