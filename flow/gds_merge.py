"""GDS of the final layout: the DEF's wires and vias with the kit's layouts of the cells and SRAMs.

Run by KLayout's Python as: gds_merge.py DEF GDS PLATFORM_DIR
"""

import sys

import klayout.db as db

SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def main(def_file, gds_file, platform):
    lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
    lef_files += [f"{platform}/lef/{name}.lef" for name in SRAMS]
    cell_gds = [f"{platform}/gds/sg13g2_stdcell.gds"] + [f"{platform}/gds/{name}.gds" for name in SRAMS]

    # DEF with the LEF paths given in full, so that no via depends on the folder it is read from
    technology = db.Technology()
    technology.load(f"{platform}/sg13g2.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.map_file = f"{platform}/sg13g2.map"
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Metal fill from the DEF's FILLS comes in as a child cell; its shapes belong in the top cell
    fill_cell = layout.cell(f"{top.name}_DEF_FILL")
    if fill_cell is not None:
        for instance in list(top.each_inst()):
            if instance.cell_index == fill_cell.cell_index():
                instance.flatten()
        layout.delete_cell(fill_cell.cell_index())

    # Cell abstracts from the LEF are emptied and filled from the kit's GDS
    abstracts = {layout.cell(index).name for index in top.each_child_cell()}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    # Every cell the design places has a layout
    empty = sorted(
        name
        for name in abstracts
        if not name.startswith("VIA") and layout.cell(name) is not None and layout.cell(name).is_empty()
    )
    if empty:
        sys.exit(f"no layout for {', '.join(empty[:10])}")

    # Only the design's cells go into the file
    output = db.SaveLayoutOptions()
    output.select_cell(top.cell_index())
    layout.write(gds_file, output)
    print(f"gds: {gds_file}, top cell {top.name}, {len(abstracts)} cell masters")


if __name__ == "__main__":
    main(*sys.argv[1:4])
