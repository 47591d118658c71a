# ==============================================================================
# gds.py                        Final DEF merged with cell GDS
# ==============================================================================
# Run as: klayout -zz -rd design=NAME -rd build=DIR -rd platform=DIR -r flow/gds.py

import glob
import os
import re
import sys

import pya

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef")
              for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# LEF paths are given absolute, because the technology's own paths count from
# the DEF's folder and vias vanish with only a warning when they miss
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

# The router ends some wires with a point a few nm past the last one and no
# extension. The DEF reader joins such a stub into the segment before it and
# drops that segment's own end extension, so the GDS lost a few nm of metal
# at each. Where the point before the stub keeps its default extension of
# half the wire width, the stub lies inside it, so the copy streamed here
# leaves the stub out. Only such a stub at the end of a path, at most 9 nm
# long (the smallest half width), is taken out.
stub = re.compile(r"\( (\d+) (\*|\d+) \)(\s+)\( (\d+) \* 0 \)(?=\s*(?:NEW|;))"
                  r"|\( (\*|\d+) (\d+) \)(\s+)\( \* (\d+) 0 \)(?=\s*(?:NEW|;))")


stubs = []


def drop_stub(match):
    # A stub right after a path's first point is the whole path, so it stays
    before = match.string[max(0, match.start() - 16):match.start()].split()
    if before and re.fullmatch(r"M\d+", before[-1]):
        return match.group(0)
    if match.group(1) is not None:
        short = abs(int(match.group(1)) - int(match.group(4))) <= 9
    else:
        short = abs(int(match.group(6)) - int(match.group(8))) <= 9
    if not short:
        return match.group(0)
    stubs.append(match.group(0).split(")")[-2] + ")")
    return match.group(0).split(")")[0] + ")"


with open(os.path.join(build, "6_final.def")) as handle:
    text = handle.read()
text = stub.sub(drop_stub, text)
streamed = os.path.join(build, "6_final.stream.def")
with open(streamed, "w") as handle:
    handle.write(text)

layout = pya.Layout()
layout.read(streamed, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds:
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAMs are abstracts with no GDS
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)_", cell.name):
        print("[ERROR] %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("[ERROR] orphan cell %s" % cell.name)
        errors += 1

merged.write(os.path.join(build, "6_final.gds"))
print("gds: %d wire end stubs left out of the streamed DEF" % len(stubs))
print("gds: %s written, %d errors" % (os.path.join(build, "6_final.gds"), errors))
sys.exit(1 if errors else 0)
