import argparse
import sys
from pathlib import Path

import klayout.db as db

WITHDRAWN = "256x128"

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--platform", required=True, type=Path)
parser.add_argument("--def", dest="def_file", required=True, type=Path)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--macro", default="fakeram_256x64")
args = parser.parse_args()

platform = args.platform.resolve()
for path in (platform, args.def_file):
    if not path.exists():
        sys.exit(f"merge_gds: {path} is missing")

# READER SET-UP
# The layer map and options come from the platform's technology file. Its LEF paths count from the
# DEF's folder, so they are replaced by absolute ones; otherwise the signal vias are lost quietly.
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = platform / "lef"
lefs = [lef_dir / "asap7_tech_1x_201209.lef"]
lefs += [lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lefs.append(lef_dir / f"{args.macro}.lef")
for lef in lefs:
    if not lef.exists():
        sys.exit(f"merge_gds: {lef} is missing")
config.lef_files = [str(lef) for lef in lefs]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(str(args.def_file.resolve()), options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
# Each cell that the DEF places takes the drawn layout of its GDS. The SRAM has no drawn layout in
# the platform unless one is given there, and then stays an empty cell (a black box of its LEF).
sources = sorted((platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds"))
macro_gds = platform / "gds" / f"{args.macro}.gds"
if macro_gds.exists():
    sources.append(macro_gds)
if not sources:
    sys.exit("merge_gds: no cell GDS in the platform")

# Via cells that the DEF reader makes are drawn already and need nothing.
placed = {layout.cell(index).name for index in top.each_child_cell()}
placed = {name for name in placed if not name.startswith("VIA_")}
merged = set()
for source in sources:
    library = db.Layout()
    library.read(str(source))
    for cell in library.each_cell():
        if cell.name not in placed or cell.name in merged:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        merged.add(cell.name)
    print(f"{source.name}: {len(merged)} cells merged so far")

empty = sorted(placed - merged)
black_boxes = [name for name in empty if name == args.macro]
missing = [name for name in empty if name != args.macro]
for name in black_boxes:
    layout.cell(name).clear()
    print(f"{name}: no drawn layout in the platform, kept as an empty cell")
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(missing)}")

# CHECKS
# The withdrawn SRAM must not appear anywhere in the stream.
named = [cell.name for cell in layout.each_cell() if WITHDRAWN in cell.name]
if named:
    sys.exit(f"merge_gds: cells naming {WITHDRAWN}: {', '.join(named)}")
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.delete_cell(cell.cell_index())

args.out.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(args.out))
texts = sum(1 for layer in layout.layer_indexes() for _ in top.shapes(layer).each(db.Shapes.STexts))
print(f"wrote {args.out}: top {args.top}, {len(placed)} cell kinds, {len(merged)} merged, "
      f"{len(black_boxes)} black boxes, {texts} pin labels")
if WITHDRAWN.encode() in args.out.read_bytes():
    sys.exit(f"merge_gds: {WITHDRAWN} appears in {args.out}")
