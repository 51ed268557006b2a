# Cells of a streamed GDS made safe to merge into a higher level (run by the finish stage with
# klayout -zz -r)
#
# The platform's merge reads every GDS that it is given into one layout and adds the shapes of
# cells of the same name together. In the top's first GDS that drew every standard cell that
# the bank uses twice (AND2x2_ASAP7_75t_R with 158 shapes against the library's 79) and every
# via cell that both levels define twice, and one via of the same name (VIA_VIA56_2_2_66_58)
# had different enclosures at the two levels, so sign-off's lvs found adf_bank not drawn as in
# its library. This script
#   - gives each via cell that the level's DEF defines (VIA_*) the level's name as a prefix,
#     so that no two levels share a via cell;
#   - redraws every cell that the library GDS files define with the library's own shapes.
# It fails on a library cell with instances in it, which it does not handle.
#
# Variables (klayout -rd): gds (read and rewritten in place), design (the level's top cell),
# libraries (space-separated GDS files of the standard cells).
import pya

layout = pya.Layout()
layout.read(gds)
if not layout.has_cell(design):
    raise RuntimeError("gds_cells: %s has no cell %s" % (gds, design))
top = layout.cell(design)

library_names = set()
redrawn = 0
removed = 0
for path in libraries.split():
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        raise RuntimeError("gds_cells: %s has a database unit of %g, the GDS %g"
                           % (path, library.dbu, layout.dbu))
    for source in library.each_cell():
        library_names.add(source.name)
        if not layout.has_cell(source.name):
            continue
        if source.child_cells() > 0:
            raise RuntimeError("gds_cells: library cell %s has instances" % source.name)
        target = layout.cell(source.name)
        before = 0
        for index in layout.layer_indexes():
            before += target.shapes(index).size()
            target.shapes(index).clear()
        after = 0
        for index in library.layer_indexes():
            shapes = source.shapes(index)
            if shapes.size() == 0:
                continue
            target.shapes(layout.layer(library.get_info(index))).insert(shapes)
            after += shapes.size()
        removed += before - after
        redrawn += 1

# Only the via cells that this level's own DEF made are renamed; a merged block's cells
# already carry the block's prefix.
renamed = 0
prefix = design + "_"
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        layout.rename_cell(index, prefix + cell.name)
        renamed += 1

layout.write(gds)
print("gds_cells: %d library cells redrawn from the library (%d repeated shapes removed), "
      "%d via cells renamed" % (redrawn, removed, renamed))
