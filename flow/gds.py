# ============================================================================
# gds.py  Final DEF merged with cell layouts into GDS
# ============================================================================

import fnmatch
import os
import sys

import klayout.db as db


def main():
    platform_dir = os.environ["PLATFORM_DIR"]
    build_dir = os.environ["BUILD_DIR"]
    design = "ovl"
    def_file = os.path.join(build_dir, "6_final.def")
    gds_file = os.path.join(build_dir, "6_final.gds")

    # Technology and views
    # The LEF paths are given in full, because those of the technology file
    # count from the DEF's folder and vias would be lost without a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(platform_dir, "lef")
    options.lefdef_config.lef_files = [
        os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
        os.path.join(lef_dir, "fakeram_256x128.lef"),
        os.path.join(lef_dir, "fakeram7_64x256.lef"),
    ]
    options.lefdef_config.macro_resolution_mode = 1

    # Cell layouts
    cell_gds = [
        os.path.join(platform_dir, "gds", "asap7sc7p5t_28_L_220121a.gds"),
        os.path.join(platform_dir, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
    ]

    # The SRAM macros come without a layout in the kit and stay empty cells,
    # which sign-off treats as black boxes.
    allowed_empty = ["fakeram*"]

    # Routed design
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: no cell {design} in {def_file}")

    # Cell abstracts out, cell layouts in
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    # Top cell alone, with its cells kept as instances
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(design)
    result_top.copy_tree(top)

    missing = []
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index():
            continue
        if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            missing.append(cell.name)
    if missing:
        sys.exit("gds: cells without layout: " + " ".join(sorted(missing)))

    result.write(gds_file)
    print(f"gds: wrote {gds_file}, {result.cells()} cells")


if __name__ == "__main__":
    main()
