# klayout -n sg13g2 -zz -r flow/chip_gds.py -rd input=IN.gds -rd keepout=FILE -rd output=OUT.gds
# Seal ring and fill, both in the top cell. The kit's filler runs flat and takes too long
# on this die, so fill is drawn tile by tile with the kit's fill rules; the keep-out stays
# empty on every layer, and Activ and GatPoly fill stay off every cell.
import re
import sys

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

boxes = {}
for line in open(keepout):
    name, *values = line.split()
    boxes[name] = pya.DBox(*[float(value) for value in values])
die = boxes['die']
keepout_box = boxes['keepout'].to_itype(dbu)


def um(value):
    return int(round(value / dbu))


# seal ring along the die edge
library = pya.Library.library_by_name('SG13_dev')
if library is None:
    sys.exit('chip_gds: the SG13_dev library is not loaded (klayout -n sg13g2)')
declaration = library.layout().pcell_declaration('sealring')
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub('[a-zA-Z]+', '', defaults['edgeBox'].default))
# the PCell's w runs along y
variant = layout.add_pcell_variant(library, declaration.id(), {
    'w': f'{die.height() - 2 * edge}u', 'l': f'{die.width() - 2 * edge}u'})
ring = top.insert(pya.CellInstArray(variant, pya.Trans()))
ring.flatten()
layout.cleanup()


def layer(number, datatype):
    return layout.layer(number, datatype)


def drawn(number):
    """every layer index with this layer number, fill excepted"""
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype != 22]


# SRAMs and pad cells are left whole: no fill enters them, so their shapes need not be read
whole = [cell.cell_index() for cell in layout.each_cell()
         if cell.name.startswith(('RM_IHPSG13', 'sg13g2_IOPad', 'sg13g2_Corner', 'sg13g2_Filler', 'bondpad'))]


def shapes(numbers, box):
    region = pya.Region()
    for number in numbers:
        for index in drawn(number):
            shapes_in = pya.RecursiveShapeIterator(layout, top, index, box)
            shapes_in.unselect_cells(whole)
            region.insert(shapes_in)
    return region.merged()


def own_shapes(numbers, box):
    """shapes drawn in the top cell itself, such as the seal ring"""
    region = pya.Region()
    for number in numbers:
        for index in drawn(number):
            shapes_in = pya.RecursiveShapeIterator(layout, top, index, box)
            shapes_in.max_depth = 0
            region.insert(shapes_in)
    return region.merged()


def edges_band(region, distance):
    return region.sized(um(distance)) - region.sized(-um(distance))


# fill inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layer(39, 0))).merged()
inside = None
for polygon in (pya.Region(die.to_itype(dbu)) - seal).each():
    outline = polygon.bbox()
    if outline.left > um(die.left) and outline.bottom > um(die.bottom):
        inside = pya.Region(polygon)
if inside is None:
    sys.exit('chip_gds: no area inside the seal ring')
inside -= pya.Region(keepout_box)


def pattern(name, number, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layer(number, 22)).insert(pya.Box(0, 0, um(width), um(height)))
    return cell


# rows of the standard cells, for the bars between their rails
filler = next(instance for instance in top.each_inst() if instance.cell.name.startswith('sg13g2_fill_'))
row = filler.cell.bbox_per_layer(layer(189, 4)).transformed(filler.trans)

# Activ and GatPoly fill stays 1.5 um off every cell, which covers their clearances to
# the cells' own shapes and wells. Metal fill keeps its clearance to the metal of the
# standard cells and the routing, and stays out of the SRAMs up to Metal4 and the pad cells.
# patterns: suffix, width, height, space, aligned to the rows
squares = [('', 3.5, 3.5, 1.2, False)]
# Metal1 takes bars between the rails of a row of filler cells, where 3.78 um less the rails
# and 0.42 um clearance leave 2.5 um, so the bars stand on the row grid, not on the squares'.
metal1 = squares + [('_bar', 5.0, 2.4, 1.2, True), ('_narrow', 1.0, 2.4, 1.2, True),
                    ('_small', 1.0, 1.0, 1.2, False)]
# Metal2 fill stands 0.8 um apart, since at 1.2 um the narrow gaps between the vertical
# routing left Metal2 at 35.0%, on the limit of M2.j.
metal2 = [('', 3.5, 3.5, 0.8, False), ('_bar', 2.4, 5.0, 0.8, False), ('_narrow', 1.0, 5.0, 0.8, False),
          ('_small', 1.0, 1.0, 0.8, False)]
# Metal3 to Metal5 take the squares alone, because with the routing they already come near
# 60% in the windows at the pad ring's corners.
# Activ fill within 800 um of the keep-out is drawn at 0.5 um spacing (AFil.b is 0.42) on
# grids that fill_region fits to each free polygon, because with the 3.4 um squares the density
# windows over the keep-out stay under the 25% of AFil.g2. fill_region may then put boxes of
# several grids into one polygon, and keeps the step's gap only between boxes of one grid. So
# each box is placed with half the spacing around it (its placement box), which no other
# placement box may overlap, and the free area is grown by that half first, so that the boxes
# reach as far as before: boxes of any grid stand at least the spacing apart.
crowded = inside & pya.Region(keepout_box.enlarged(um(800.0), um(800.0)))
areas = {'activ': inside - crowded, 'activ_dense': crowded}
dense_activ = [('', 5.0, 5.0, 0.5, False), ('_bar', 5.0, 2.4, 0.5, False), ('_column', 2.4, 5.0, 0.5, False),
               ('_small', 1.2, 1.2, 0.5, False)]
# name, layer, patterns, metal clearance, SRAMs blocked, least space between fill shapes
rules = [
    ('activ', 1, [('', 3.4, 3.4, 1.6, False)], None, True, 0.42),
    ('activ_dense', 1, dense_activ, None, True, 0.42),
    ('gatpoly', 5, [('', 5.0, 1.4, 3.6, False)], None, True, 0.8),
    ('metal1', 8, metal1, 0.42, True, 0.42),
    ('metal2', 10, metal2, 0.42, True, 0.42),
    ('metal3', 30, squares, 0.42, True, 0.42),
    ('metal4', 50, squares, 0.42, True, 0.42),
    ('metal5', 67, squares, 0.42, False, 0.42),
    ('topmetal1', 126, [('', 5.0, 10.0, 3.05, False)], 3.0, False, 3.0),
    ('topmetal2', 134, [('', 5.0, 10.0, 3.05, False)], 3.0, False, 3.0),
]

tile = um(200.0)
frame = inside.bbox()
for name, number, patterns, clearance, sram_blocked, fill_space in rules:
    local_grids = name == 'activ_dense'
    if local_grids and len({space for _, _, _, space, _ in patterns}) != 1:
        sys.exit(f'chip_gds: the patterns of {name} need one spacing')
    grow = 0
    cells = []
    for suffix, width, height, space, rows in patterns:
        cell = pattern(f'fill_{name}{suffix}', number, width, height)
        if rows:
            origin = pya.Point(0, row.bottom + (row.height() - um(height)) // 2)
            pitch_y = pya.Vector(0, row.height())
        else:
            origin = None if local_grids else pya.Point(0, 0)
            pitch_y = pya.Vector(0, um(height + space))
        cell_box = pya.Box(0, 0, um(width), um(height))
        margin = pya.Vector(um(space), um(space))
        if local_grids:
            cell_box = cell_box.enlarged(um(space / 2), um(space / 2))
            margin = pya.Vector(0, 0)
            grow = um(space / 2)
        cells.append((cell, cell_box, pya.Vector(um(width + space), 0), pitch_y, origin, margin))
    region = areas.get(name, inside)
    for x in range(frame.left, frame.right, tile):
        for y in range(frame.bottom, frame.top, tile):
            box = pya.Box(x, y, min(x + tile, frame.right), min(y + tile, frame.top))
            area = region & pya.Region(box)
            if area.is_empty():
                continue
            reach = box.enlarged(um(6.0), um(6.0))
            blocked = pya.Region()
            for instance in top.each_overlapping_inst(reach):
                if instance.cell.name.startswith('fill_'):
                    continue
                device = clearance is None
                big = instance.cell_index in whole
                sram = instance.cell.name.startswith('RM_IHPSG13')
                # metal fill runs over I/O fillers and the corner cell on a layer they leave
                # empty (Metal2), as the kit's filler does, for M2Fil.h beside the keep-out
                ring = instance.cell.name.startswith(('sg13g2_Filler', 'sg13g2_Corner'))
                if ring and not device and all(instance.cell.bbox_per_layer(index).empty() for index in drawn(number)):
                    continue
                if device or (big and not sram) or (sram and sram_blocked):
                    margin = um(1.5 if device else (clearance or 0.0))
                    blocked.insert(instance.bbox().enlarged(margin, margin))
            if number == 1:
                blocked += own_shapes((1,), reach).sized(um(0.42))
                blocked += own_shapes((5, 6), reach).sized(um(1.1))
                blocked += own_shapes((26,), reach).sized(um(1.0))
                blocked += edges_band(own_shapes((31,), reach), 1.0)
            if name == 'gatpoly':
                blocked += own_shapes((1, 5, 6, 7, 14, 28, 26), reach).sized(um(1.1))
                blocked += edges_band(own_shapes((31,), reach), 1.1)
            if clearance is not None:
                blocked += shapes((number,), reach).sized(um(clearance))
                blocked += shapes((26,), reach).sized(um(4.9 if number > 100 else 1.0))
                blocked += pya.Region(top.begin_shapes_rec_touching(layer(160, 0), reach))
            blocked += pya.Region(top.begin_shapes_rec_touching(layer(number, 23), reach))
            blocked += pya.Region(top.begin_shapes_rec_touching(layer(number, 24), reach))
            if name == 'gatpoly':
                blocked += pya.Region(top.begin_shapes_rec_touching(layer(1, 22), reach)).sized(um(1.1))
            # fill of the tiles done before reaches up to this tile's edge
            blocked += pya.Region(top.begin_shapes_rec_touching(layer(number, 22), reach)).sized(um(fill_space))
            area -= blocked
            if grow:
                area = area.sized(grow)
            for cell, cell_box, pitch_x, pitch_y, origin, margin in cells:
                if area.is_empty():
                    break
                # fill_region hands back a polygon that takes no fill apart from the remnants
                # of the filled ones, and both go on to the next pattern
                left = pya.Region()
                unfilled = pya.Region()
                top.fill_region(area, cell.cell_index(), cell_box, pitch_x, pitch_y, origin,
                                left, margin, unfilled)
                area = left + unfilled
    print(f'chip_gds: {name} fill done')

layout.write(output)
print(f'chip_gds: wrote {output}')
