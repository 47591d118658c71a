# ==============================================================================
# held_route.py                 Detailed route of the changed nets only
# ==============================================================================
#
# OpenROAD's detailed router also reroutes the wires of untouched neighbours
# when it routes a few nets on a routed block; wire type FIXED and dont_touch
# do not stop it. This scratch session reads the ECO database as DEF, turns
# every other net into a special net whose shapes are special wires, so that
# the router sees them as fixed, routes the changed nets along the guides that
# the ECO session wrote, and writes their wiring as a list of wire-encoder
# steps. held_route.tcl in the ECO session puts those steps back into the
# database. The DEF route is taken because a scratch session from the .odb
# crashed on this conversion.
#
# A neighbour whose held wires block a changed net (a violation that the
# router reports against it) is released by the ECO session for the next
# round: its wires are taken out here and it is routed with the changed nets.
#
# Run as: openroad -python -exit held_route.py
# Environment: HELD_DEF, HELD_GUIDES, HELD_NETS (changed nets, one a line,
# without wires), HELD_RELEASE (released neighbours, one a line, may be
# empty), HELD_OUT (wire steps), HELD_LOG (router log), HELD_DRC (router
# report), HELD_ITER (router iterations), HELD_LEFS (space-separated LEF
# files), NUM_CORES.

import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"held_route: FAIL {message}")
    sys.exit(1)


def env(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


tech = Tech()
for lef in env("HELD_LEFS").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env("HELD_DEF"))
block = design.getBlock()

with open(env("HELD_NETS")) as handle:
    changed = [line.strip() for line in handle if line.strip()]
with open(env("HELD_RELEASE")) as handle:
    released = [line.strip() for line in handle if line.strip()]
routed = changed + released
routed_set = set(routed)
if len(routed_set) != len(routed):
    fail("a net is listed twice among the changed and released nets")
for name in routed:
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in the DEF")
    if net.isSpecial():
        fail(f"net {name} is special")
    if name in released:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    elif net.getWire() is not None:
        fail(f"net {name} still has wires in the DEF")

# ==============================================================================
# Hold every other net as special wiring
# ==============================================================================

held_nets = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed_set:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    count = 0
    # Patches (RECT steps) are not path shapes: each is an offset box on the
    # current layer from the last point
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            last = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            last = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            odb.dbSBox_create(swire, decoder.getLayer(), last[0] + dx1, last[1] + dy1,
                              last[0] + dx2, last[1] + dy2, "NONE")
            count += 1
        elif op in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            fail(f"net {net.getName()}: short or virtual wire steps are not handled")
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            count += 1
    if count == 0:
        fail(f"net {net.getName()} has a wire without shapes")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held_nets += 1
    held_shapes += count
print(f"held_route: {held_nets} nets held as special wiring, {held_shapes} shapes")

# ==============================================================================
# Route the changed nets along the ECO session's guides
# ==============================================================================

# The ECO session writes every net's guides; the router reads those of the
# changed nets only
guides = env("HELD_GUIDES") + ".routed"
kept = set()
with open(env("HELD_GUIDES")) as source, open(guides, "w") as target:
    keep = False
    for line in source:
        text = line.strip()
        if text and not text.startswith("(") and not text.startswith(")") and " " not in text:
            keep = text in routed_set
            if keep:
                kept.add(text)
        if keep:
            target.write(line)


def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


missing = [name for name in routed if name not in kept and pin_count(block.findNet(name)) > 1]
if missing:
    fail(f"{len(missing)} changed nets have no guides: {' '.join(missing[:10])}")
threads = int(env("NUM_CORES"))
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"read_guides {guides}")
design.evalTclString(
    f"tee -file {env('HELD_LOG')} "
    f"{{detailed_route -output_drc {env('HELD_DRC')} -droute_end_iter {int(env('HELD_ITER'))} "
    f"-verbose 1}}")

# ==============================================================================
# Write the routed nets as wire-encoder steps
# ==============================================================================

decoder_ops = {
    odb.dbWireDecoder.PATH: "PATH",
    odb.dbWireDecoder.JUNCTION: "JUNCTION",
    odb.dbWireDecoder.SHORT: "SHORT",
    odb.dbWireDecoder.VWIRE: "VWIRE",
    odb.dbWireDecoder.POINT: "POINT",
    odb.dbWireDecoder.POINT_EXT: "POINT_EXT",
    odb.dbWireDecoder.VIA: "VIA",
    odb.dbWireDecoder.TECH_VIA: "TECH_VIA",
    odb.dbWireDecoder.RECT: "RECT",
    odb.dbWireDecoder.ITERM: "ITERM",
    odb.dbWireDecoder.BTERM: "BTERM",
    odb.dbWireDecoder.RULE: "RULE",
    odb.dbWireDecoder.END_DECODE: "END",
}

lines = []
unrouted = []
for name in routed:
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        if pin_count(net) > 1:
            unrouted.append(name)
        continue
    lines.append(f"NET {name}")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        kind = decoder_ops.get(op)
        if kind is None:
            fail(f"net {name}: unknown wire step {op}")
        if kind == "END":
            break
        if kind == "PATH":
            lines.append(f"PATH {decoder.getLayer().getName()} {decoder.getWireType()}")
        elif kind == "JUNCTION":
            lines.append(f"JUNCTION {decoder.getJunctionValue()} {decoder.getWireType()}")
        elif kind in ("SHORT", "VWIRE"):
            lines.append(f"{kind} {decoder.getJunctionValue()} {decoder.getLayer().getName()} "
                         f"{decoder.getWireType()}")
        elif kind == "POINT":
            x, y = decoder.getPoint()
            lines.append(f"POINT {decoder.getJunctionId()} {x} {y}")
        elif kind == "POINT_EXT":
            x, y, ext = decoder.getPoint_ext()
            lines.append(f"POINT_EXT {decoder.getJunctionId()} {x} {y} {ext}")
        elif kind == "VIA":
            lines.append(f"VIA {decoder.getJunctionId()} {decoder.getVia().getName()}")
        elif kind == "TECH_VIA":
            lines.append(f"TECH_VIA {decoder.getJunctionId()} {decoder.getTechVia().getName()}")
        elif kind == "RECT":
            index = decoder.getJunctionId()
            lines.append("RECT " + " ".join(str(wire.getData(index + k)) for k in range(4)))
        elif kind == "ITERM":
            iterm = decoder.getITerm()
            lines.append(f"ITERM {iterm.getInst().getName()} {iterm.getMTerm().getName()}")
        elif kind == "BTERM":
            lines.append(f"BTERM {decoder.getBTerm().getName()}")
        elif kind == "RULE":
            rule = decoder.getRule()
            lines.append(f"RULE {rule.getNonDefaultRule().getName()} {rule.getLayer().getName()}")
    lines.append("END")

if unrouted:
    fail(f"{len(unrouted)} nets left without wires: {' '.join(unrouted[:10])}")

with open(env("HELD_OUT"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"held_route: {len(changed)} changed and {len(released)} released nets routed, "
      f"{len(lines)} wire steps written")
