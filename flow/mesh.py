# MESH SHARE OVER THE LINE BUFFERS
# Run by OpenROAD's Python (openroad -python): MESH_IN, MESH_OUT, MESH_REPORT.
#
# The chip's bump array (50 um pitch from (25, 25) um, a VDD/VSS checkerboard,
# 16 um pads; see scripts/bump_sources.tcl) puts a VDD bump at (25, 125) um,
# over the six line-buffer SRAMs in the north-west corner, and the nearest VSS
# bumps 65 um away at (75, 125) and (25, 75) um. The six SRAMs draw 12 mW
# there, so on r21's equal mesh VSS dropped 17.0 mV (2.43%) at the corner and
# VDD 6.3 mV. West of the line buffers' east end, this stage gives VSS every
# M9 strap that lies under no VDD bump pad: each such VDD strap becomes a VSS
# strap, loses its vias to the VDD M8 straps and gets the same via at each
# crossing with a VSS M8 strap. VDD keeps its straps under the pads at
# x = 25 and 75 um, where its bumps feed it.
#
# M9 and its vias to M8 carry no signal (signals route on M2 to M7), so the
# change touches nothing that is routed, and the strap shapes and via shapes
# stay those that pdngen built. Every converted strap is also a pin shape of
# the rail's M9 pin, which moves with it.
import os
import sys

import odb
from openroad import Design, Tech

PITCH = 50.0      # bump array, as in scripts/bump_sources.tcl
ORIGIN = 25.0
PAD = 16.0

tech = Tech()
design = Design(tech)
design.readDb(os.environ["MESH_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
report = []


def fail(message):
    print("mesh: " + message)
    sys.exit(1)


def under_pad(x_um):
    """True when a strap centre lies under a bump pad column."""
    column = round((x_um - ORIGIN) / PITCH)
    return column >= 0 and abs(x_um - (ORIGIN + PITCH * column)) <= PAD / 2.0


line_buffers = [inst for inst in block.getInsts()
                if inst.isBlock() and inst.getName().startswith("u_linebuf/")]
if len(line_buffers) != 6:
    fail("expected 6 line-buffer SRAMs, found %d" % len(line_buffers))
east_end = max(inst.getBBox().xMax() for inst in line_buffers)

nets = {rail: block.findNet(rail) for rail in ("VDD", "VSS")}
wires = {}
straps = {}
vias = {}
for rail, net in nets.items():
    swires = net.getSWires()
    if len(swires) != 1:
        fail("%s has %d special wires, expected 1" % (rail, len(swires)))
    wires[rail] = swires[0]
    straps[rail] = {"M8": [], "M9": []}
    vias[rail] = []
    for box in wires[rail].getWires():
        if box.isVia():
            via = box.getBlockVia()
            if via and via.getName().startswith("via8_9"):
                vias[rail].append(box)
        elif box.getTechLayer().getName() in ("M8", "M9"):
            straps[rail][box.getTechLayer().getName()].append(box)
    if not straps[rail]["M8"] or not straps[rail]["M9"] or not vias[rail]:
        fail("%s lacks M8 or M9 straps or M8-M9 vias" % rail)

via_master = vias["VSS"][0].getBlockVia()
if any(box.getBlockVia().getName() != via_master.getName() for rail in nets for box in vias[rail]):
    fail("the M8-M9 vias are not all of one kind")

convert = [box for box in straps["VDD"]["M9"]
           if box.xMax() <= east_end and not under_pad((box.xMin() + box.xMax()) / 2.0 / dbu)]
if not convert:
    fail("no VDD M9 strap to give to VSS west of %.3f um" % (east_end / dbu))

for strap in convert:
    x_min, y_min, x_max, y_max = strap.xMin(), strap.yMin(), strap.xMax(), strap.yMax()
    shape = strap.getWireShapeType()
    layer = strap.getTechLayer()
    removed = [via for via in vias["VDD"] if x_min <= via.getViaXY()[0] <= x_max]
    if len(removed) != len(straps["VDD"]["M8"]):
        fail("VDD strap at x %d has %d vias to M8, expected %d"
             % (x_min, len(removed), len(straps["VDD"]["M8"])))
    for via in removed:
        vias["VDD"].remove(via)
        odb.dbSBox_destroy(via)
    odb.dbSBox_destroy(strap)
    odb.dbSBox_create(wires["VSS"], layer, x_min, y_min, x_max, y_max, shape)
    centre = (x_min + x_max) // 2
    added = 0
    for m8 in straps["VSS"]["M8"]:
        if m8.xMin() <= x_min and x_max <= m8.xMax() and y_min <= m8.yMin() and m8.yMax() <= y_max:
            odb.dbSBox_create(wires["VSS"], via_master, centre, (m8.yMin() + m8.yMax()) // 2, shape)
            added += 1
    if added != len(straps["VSS"]["M8"]):
        fail("VSS strap at x %d crosses %d of %d VSS M8 straps" % (x_min, added, len(straps["VSS"]["M8"])))
    report.append("M9 strap x %.3f to %.3f um: VDD to VSS, %d vias removed, %d added"
                  % (x_min / dbu, x_max / dbu, len(removed), added))

# PINS
# Each rail has one M9 pin whose shapes are its M9 straps. The pins are built
# again from the straps that each rail now has.
for rail, net in nets.items():
    bterms = net.getBTerms()
    if len(bterms) != 1:
        fail("%s has %d ports, expected 1" % (rail, len(bterms)))
    for pin in bterms[0].getBPins():
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterms[0])
    count = 0
    for box in wires[rail].getWires():
        if not box.isVia() and box.getTechLayer().getName() == "M9":
            odb.dbBox_create(pin, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            count += 1
    pin.setPlacementStatus("FIRM")
    report.append("%s: %d M9 straps, now the shapes of its pin" % (rail, count))

design.writeDb(os.environ["MESH_OUT"])
with open(os.environ["MESH_REPORT"], "w") as out:
    out.write("# Generated by flow/mesh.py: M9 straps given to VSS west of %.3f um\n" % (east_end / dbu))
    out.write("\n".join(report) + "\n")
print("\n".join(report))
