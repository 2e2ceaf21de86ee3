import sys
import time

import pya

started = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def report(message):
    print(f"fill: {message} ({time.time() - started:.0f} s)", flush=True)


def shapes(specs, skip=(), cells_only=False, near=None):
    region = pya.Region()
    for layer, datatype in specs:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        if near is None:
            iterator = top.begin_shapes_rec(index)
        else:
            iterator = pya.RecursiveShapeIterator(layout, top, index, near, True)
        if cells_only:
            iterator.min_depth = 1
        if skip:
            iterator.unselect_cells(list(skip))
        region.insert(iterator)
    return region


# cell outlines and macros
# standard cells are one row high. taller outlines (srams, pads, corners,
# i/o fillers) and the bond pads are macros. a macro gets no activ fill and
# no metal fill up to the highest metal it uses, so the srams still get
# metal5 fill between the straps above them.
metal_specs = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67, 6: 126, 7: 134}
outline_layer = layout.find_layer(189, 4)
passiv_layer = layout.find_layer(9, 0)
seal_layer = layout.find_layer(39, 0)
macros = set()
macro_area = pya.Region()
macro_metal = {number: pya.Region() for number in metal_specs}
for index in top.each_child_cell():
    cell = layout.cell(index)
    if seal_layer is not None and not cell.bbox(seal_layer).empty():
        macros.add(index)
        continue
    outline = cell.bbox(outline_layer) if outline_layer is not None else pya.Box()
    if outline.empty():
        if passiv_layer is None or cell.bbox(passiv_layer).empty():
            continue
        outline = cell.bbox()
    elif outline.height() <= um(4.0):
        continue
    macros.add(index)
    used = [number for number, layer in metal_specs.items()
            if layout.find_layer(layer, 0) is not None
            and not cell.bbox(layout.find_layer(layer, 0)).empty()]
    for parent in cell.each_parent_inst():
        placed = outline.transformed(parent.child_inst().cplx_trans)
        macro_area.insert(placed)
        for number in range(1, max(used, default=0) + 1):
            macro_metal[number].insert(placed)
macro_area.merge()
rows = shapes([(189, 4)], macros, cells_only=True)
cell_area = (rows + macro_area).merged()

seal = shapes([(39, 0)])
inner = seal.merged().holes()
if inner.is_empty():
    print("fill: no seal ring (EdgeSeal 39/0) found")
    sys.exit(1)
inner = inner.sized(-um(5.0))

row_bottom = rows.bbox().bottom
row_height = max(layout.cell(index).bbox(outline_layer).height()
                 for index in top.each_child_cell() if index not in macros
                 and not layout.cell(index).bbox(outline_layer).empty())
report(f"{len(macros)} macro cells, rows from y = {row_bottom * dbu:.3f} um, {row_height * dbu:.3f} um high")


# each pass puts its tiles on one lattice from a fixed origin, which keeps
# them on the 5 nm grid and their spacing exact. the next pass fills what is
# left, one gap away from the tiles before it.
def fill(region, spec, passes, origin=pya.Point(0, 0)):
    layer = layout.layer(*spec)
    for width, height, x_step, y_step in passes:
        name = f"fill_{spec[0]}_{spec[1]}_{width}x{height}".replace(".", "p")
        cell = layout.create_cell(name)
        box = pya.Box(0, 0, um(width), um(height))
        cell.shapes(layer).insert(box)
        remaining = pya.Region()
        top.fill_region(region, cell.cell_index(), box, pya.Vector(um(x_step), 0),
                        pya.Vector(0, um(y_step)), origin, remaining,
                        pya.Vector(um(x_step - width), um(y_step - height)), None)
        region = remaining


# activ filler
# outside every cell outline, with the spacings of AFil.c, c1, d, e and i
# plus 10 nm
activ_region = inner - cell_area
near = activ_region.sized(um(2.0))
activ_keep_out = (shapes([(1, 0), (1, 20)], near=near).sized(um(0.43))
                  + shapes([(5, 0), (6, 0)], near=near).sized(um(1.11))
                  + shapes([(31, 0), (32, 0), (26, 0)], near=near).sized(um(1.01))
                  + shapes([(46, 21)], near=near).sized(um(1.51))
                  + shapes([(1, 23), (1, 22)], near=near).sized(um(0.43)))
activ_region -= activ_keep_out
report(f"activ region {activ_region.area() * dbu * dbu / 1e6:.3f} mm2")
fill(activ_region, (1, 22), [(3.4, 3.4, 4.6, 4.6), (1.4, 1.4, 2.0, 2.0)])
report("activ filled")

# metal filler
# metal1 tiles are at most 2.4 um high, to fit the 2.5 um between the rails
# of a filled row. metal2 is the sparsest after routing, so it is packed
# closer and gets strips along its tracks as well.
row_pitch = row_height * dbu
squares = [(3.0, 3.0, 4.2, 4.2), (1.2, 1.2, 1.8, 1.8)]
metal_passes = {
    1: [(3.0, 2.4, 4.2, row_pitch), (1.2, 2.4, 1.8, row_pitch)],
    2: [(3.0, 3.0, 3.6, 3.6), (1.2, 4.0, 1.8, 4.6), (1.2, 1.2, 1.8, 1.8)],
    3: squares,
    4: squares,
    5: squares,
}
grid = um(0.005)
row_origin = pya.Point(0, row_bottom + (row_height - um(2.4)) // 2 // grid * grid)
metal_common = shapes([(26, 0)]).sized(um(1.01)) + shapes([(160, 0)])
for number, passes in metal_passes.items():
    layer = metal_specs[number]
    keep_out = (shapes([(layer, 0), (layer, 2), (layer, 22)], macros).sized(um(0.43))
                + shapes([(layer, 23), (layer, 24)]) + macro_metal[number].sized(um(1.0))
                + metal_common)
    origin = row_origin if number == 1 else pya.Point(0, 0)
    fill(inner - keep_out, (layer, 22), passes, origin)
    report(f"metal{number} filled")

die = top.bbox().area()
for layer, datatype in [(1, 22)] + [(metal_specs[number], 22) for number in metal_passes]:
    area = shapes([(layer, datatype)]).area()
    report(f"{layer}/{datatype} filler {100.0 * area / die:.1f}% of the die")

options = pya.SaveLayoutOptions()
options.write_context_info = False
# no dates in the library and cell headers, so that a rebuild of the same
# layout gives the same bytes
options.gds2_write_timestamps = False
layout.write(output, options)
report(f"wrote {output}")
