import json
import math
import os
import re
import sys
import time

import odb
import openroad


def fail(message):
    print("metal patch: " + message)
    sys.exit(1)


def env(name):
    if name not in os.environ:
        fail("%s is not set" % name)
    return os.environ[name]


start_db = env("PATCH_START")
edits_file = env("PATCH_EDITS")
out_dir = env("PATCH_DIR")
stage = env("PATCH_STAGE")
threads = int(os.environ.get("THREADS", "8"))
for path in (start_db, edits_file):
    if not os.path.isfile(path):
        fail("no file %s" % path)

# The change may draw on Metal1 up to this layer, and routes from Metal2
TOP_LAYER = int(os.environ.get("PATCH_TOP_METAL", "4"))
ALLOWED_LAYERS = {"Metal%d" % level for level in range(1, TOP_LAYER + 1)}
ALLOWED_CUTS = {"Via%d" % level for level in range(1, TOP_LAYER)}
TIE_FANOUT = 8

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString("set_thread_count %d" % threads)
design.readDb(start_db)
db = openroad.get_db()
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# EDIT LIST
edits = []
for number, line in enumerate(open(edits_file), 1):
    text = line.split("#", 1)[0].split()
    if not text:
        continue
    verb = text[0]
    shapes = {"rewire": 4, "take": 2, "drive": 4, "free": 2, "tie": 4, "net": 2, "reroute": 2}
    if verb not in shapes or len(text) != shapes[verb]:
        fail("line %d not understood: %s" % (number, line.strip()))
    if verb == "tie" and text[3] not in ("low", "high"):
        fail("line %d: a tie is low or high" % number)
    edits.append((number, text))


def find_inst(name, number):
    inst = block.findInst(name)
    if inst is None:
        fail("line %d: no instance %s" % (number, name))
    return inst


def find_iterm(inst, pin, number):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail("line %d: %s has no pin %s" % (number, inst.getName(), pin))
    return iterm


# A net is named, or given as INSTANCE/PIN for the net on that pin, which
# holds when a buffer tree has renamed the net's branches.
def find_net(name, number):
    if "/" in name:
        inst_name, pin = name.rsplit("/", 1)
        iterm = find_iterm(find_inst(inst_name, number), pin, number)
        net = iterm.getNet()
        if net is None:
            fail("line %d: %s has no net" % (number, name))
        return net
    net = block.findNet(name)
    if net is None:
        fail("line %d: no net %s" % (number, name))
    return net


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Tie nets with room left under the fanout limit. The spare groups' own
# ties are left alone, so that every spare stays as the base has it.
def tie_nets(kind):
    master = "sg13g2_tielo" if kind == "low" else "sg13g2_tiehi"
    nets = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != master or inst.getName().startswith("spare_g"):
            continue
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None and not iterm.getNet().getBTerms():
                nets.append(iterm.getNet())
    return nets


def nearest_tie(iterm, kind):
    x, y = centre(iterm.getInst())
    best = None
    for net in tie_nets(kind):
        if len(net.getITerms()) - 1 >= TIE_FANOUT:
            continue
        tx, ty = centre([it for it in net.getITerms() if it.isOutputSignal()][0].getInst())
        distance = math.hypot(tx - x, ty - y)
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        fail("no %s tie net with room for %s" % (kind, iterm.getInst().getName()))
    return best[1]


old_pins = {}


def remember(net):
    if net is not None and net.getName() not in old_pins:
        old_pins[net.getName()] = sorted("%s/%s" % (it.getInst().getName(), it.getMTerm().getName())
                                         for it in net.getITerms())


# dont_touch cells and nets (spares and their tie nets) refuse edits, so
# the mark is lifted around each one
def move(iterm, net):
    remember(iterm.getNet())
    remember(net)
    objects = [obj for obj in (iterm.getInst(), iterm.getNet(), net) if obj is not None]
    held = [obj.isDoNotTouch() for obj in objects]
    for obj in objects:
        obj.setDoNotTouch(False)
    iterm.disconnect()
    if net is not None:
        iterm.connect(net)
    for obj, touch in zip(objects, held):
        obj.setDoNotTouch(touch)


taken = []
freed = []
created = []
rerouted = []
log = []
for number, text in edits:
    verb = text[0]
    # A net whose wiring blocks the pin access of a changed one is routed
    # again with them, though its pins stay as they are
    if verb == "reroute":
        net = find_net(text[1], number)
        rerouted.append(net.getName())
        log.append("reroute %s" % net.getName())
        continue
    if verb == "net":
        if block.findNet(text[1]) is not None:
            fail("line %d: net %s exists" % (number, text[1]))
        odb.dbNet.create(block, text[1])
        created.append(text[1])
        old_pins[text[1]] = []
        log.append("net %s" % text[1])
        continue
    inst = find_inst(text[1], number)
    if verb == "take":
        if not inst.getName().startswith("spare_g"):
            fail("line %d: %s is not a spare" % (number, inst.getName()))
        # A taken spare is a cell like the others from now on, which a later
        # ECO may buffer around or resize
        inst.setDoNotTouch(False)
        taken.append(inst.getName())
        log.append("take %s" % inst.getName())
    elif verb in ("rewire", "drive"):
        iterm = find_iterm(inst, text[2], number)
        net = find_net(text[3], number)
        if verb == "drive" and not iterm.isOutputSignal():
            fail("line %d: %s/%s is not an output" % (number, text[1], text[2]))
        if verb == "drive" and any(it.isOutputSignal() for it in net.getITerms()):
            fail("line %d: %s already has a driver, so free it first" % (number, net.getName()))
        if verb == "rewire" and not iterm.isInputSignal():
            fail("line %d: %s/%s is not an input" % (number, text[1], text[2]))
        if inst.getName().startswith("spare_g") and inst.getName() not in taken:
            fail("line %d: %s is a spare that no take line names" % (number, inst.getName()))
        old = iterm.getNet()
        move(iterm, net)
        log.append("%s %s/%s %s -> %s" % (verb, text[1], text[2], old.getName() if old else "-", net.getName()))
    elif verb == "tie":
        iterm = find_iterm(inst, text[2], number)
        net = nearest_tie(iterm, text[3])
        old = iterm.getNet()
        move(iterm, net)
        log.append("tie %s/%s %s -> %s" % (text[1], text[2], old.getName() if old else "-", net.getName()))
    elif verb == "free":
        for iterm in inst.getITerms():
            if iterm.getNet() is None or not (iterm.isInputSignal() or iterm.isOutputSignal()):
                continue
            if iterm.isOutputSignal():
                old = iterm.getNet()
                move(iterm, None)
                log.append("free %s/%s cut from %s" % (text[1], iterm.getMTerm().getName(), old.getName()))
            else:
                net = nearest_tie(iterm, "high" if iterm.getMTerm().getName() == "RESET_B" else "low")
                old = iterm.getNet()
                move(iterm, net)
                log.append("free %s/%s %s -> %s" % (text[1], iterm.getMTerm().getName(), old.getName(), net.getName()))
        freed.append(inst.getName())

# CHANGED NETS
changed = []
for name in sorted(old_pins):
    net = block.findNet(name)
    now = sorted("%s/%s" % (it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms())
    if now != old_pins[name] or name in rerouted:
        changed.append(net)
for name in sorted(set(rerouted) - set(old_pins)):
    net = block.findNet(name)
    old_pins[name] = sorted("%s/%s" % (it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms())
    changed.append(net)


def path_shapes(wire):
    """Each shape of a wire with its point: segments, vias and patches."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape, shape.point


def wire_rects(wire):
    """The patches of a wire, which the path iterator leaves out: each RECT
    holds four offsets from the point before it, on the current layer."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return
        if op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = [wire.getData(index + k) for k in range(4)]
            yield decoder.getLayer(), point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2


def wire_layers(wire):
    layers = set()
    if wire is None:
        return layers
    layers.update(rect[0].getName() for rect in wire_rects(wire))
    for box, _ in path_shapes(wire):
        if box.isVia():
            via = box.getTechVia() or box.getVia()
            layers.update(via_box.getTechLayer().getName() for via_box in via.getBoxes())
        else:
            layers.add(box.getTechLayer().getName())
    return layers


def wire_shapes(wire):
    shapes = []
    for box, _ in path_shapes(wire):
        if box.isVia():
            name = (box.getTechVia() or box.getVia()).getName()
        else:
            name = box.getTechLayer().getName()
        shapes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


allowed = ALLOWED_LAYERS | ALLOWED_CUTS
report = {"taken": taken, "freed": freed, "created": created, "edits": log, "nets": {}}
for net in changed:
    layers = wire_layers(net.getWire())
    if net.isSpecial():
        fail("net %s is special" % net.getName())
    if net.getNonDefaultRule() is not None:
        fail("net %s has a non-default rule" % net.getName())
    outside = sorted(layers - allowed)
    if outside:
        fail("net %s is routed on %s, outside the layers that the change may draw on" % (net.getName(), ", ".join(outside)))
    report["nets"][net.getName()] = {"old_layers": sorted(layers), "old_pins": old_pins[net.getName()]}
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())

# Nets left without pins are removed, as a freed gate's output net, and so
# are tie nets left without loads, whose tie cell then stays unconnected
removed_nets = []
for net in changed:
    pins = net.getITerms()
    if len(pins) == 1 and not net.getBTerms() and pins[0].getInst().getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi"):
        tie = pins[0].getInst()
        held = tie.isDoNotTouch()
        net.setDoNotTouch(False)
        tie.setDoNotTouch(False)
        pins[0].disconnect()
        tie.setDoNotTouch(held)
    if len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
        net.setDoNotTouch(False)
        removed_nets.append(net.getName())
        odb.dbNet.destroy(net)
changed = [block.findNet(name) for name in report["nets"] if name not in removed_nets]
report["removed_nets"] = removed_nets
for net in changed:
    if len(net.getITerms()) < 2:
        fail("net %s is left with %d pins" % (net.getName(), len(net.getITerms())))
print("metal patch: %d edits, %d nets to route, %d created, %d removed"
      % (len(log), len(changed), len(created), len(removed_nets)))
for line in log:
    print("  " + line)

edited_db = os.path.join(out_dir, stage + "_edit.odb")
odb.write_db(db, edited_db)

# HELD NETS
# Every other routed net becomes special, with its shapes as special wires,
# so that the router treats them as fixed. This copy is never written.
start = time.time()
changed_names = {net.getName() for net in changed}
held = 0
patches = 0
unrouted = []
for net in block.getNets():
    net.clearGuides()
    if net.isSpecial() or net.getName() in changed_names:
        continue
    wire = net.getWire()
    if wire is None:
        unrouted.append("%s(%d)" % (net.getName(), len(net.getITerms()) + len(net.getBTerms())))
        net.setSpecial()
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    for box, point in path_shapes(wire):
        if box.isVia():
            odb.dbSBox.create(swire, box.getTechVia() or box.getVia(), point.x(), point.y(), "NONE")
        else:
            odb.dbSBox.create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    for layer, x1, y1, x2, y2 in wire_rects(wire):
        odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
        patches += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print("metal patch: %d nets held as special wiring, with %d patches, in %.0f s" % (held, patches, time.time() - start))
print("metal patch: %d nets without wires held as they are: %s" % (len(unrouted), " ".join(unrouted[:20])))

# The router writes its pin access back into the database and crashes on
# the access points that the base's route left there, so they go first.
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
for point in list(block.getAccessPoints()):
    odb.dbAccessPoint.destroy(point)

# ROUTE
report_dir = os.path.join(out_dir, "reports")
os.makedirs(report_dir, exist_ok=True)
start = time.time()


def tcl(command):
    result = design.evalTclString("if {[catch {%s} message]} { set message \"ERROR $message\" } else { set message ok }" % command)
    if str(result).startswith("ERROR"):
        fail("%s: %s" % (command.split()[0], result))


tcl("set_routing_layers -signal Metal2-Metal%d" % TOP_LAYER)
tcl("global_route -verbose -congestion_report_file %s/%s.congestion.rpt" % (report_dir, stage))
tcl("detailed_route -output_drc %s/%s.drc.rpt -droute_end_iter %d -verbose 1"
    % (report_dir, stage, int(os.environ.get("PATCH_ITERATIONS", "64"))))
print("metal patch: routed in %.0f s" % (time.time() - start))

# A violation left stops the stage, naming the held nets in its way, which
# the edit list can then route again with a reroute line
drc_file = os.path.join(report_dir, stage + ".drc.rpt")
violations = 0
blockers = set()
if os.path.isfile(drc_file):
    for line in open(drc_file):
        if line.startswith("violation type"):
            violations += 1
        elif line.strip().startswith("srcs:"):
            blockers.update(name[4:] for name in line.split()[1:] if name.startswith("net:") and name[4:] not in changed_names)
if violations:
    fail("%d routing violations left (%s), beside the held nets %s" % (violations, drc_file, " ".join(sorted(blockers))))

# The routed nets must keep the antenna rules, since the stage adds no
# diode: a long run takes a repeater instead
antenna_file = os.path.join(report_dir, stage + ".antenna.rpt")
tcl("check_antennas -report_file %s" % antenna_file)
antenna_nets = []
if os.path.isfile(antenna_file):
    net_name = None
    for line in open(antenna_file):
        if line.startswith("Net:"):
            net_name = line.split()[1]
        elif "(VIOLATED)" in line and net_name not in antenna_nets:
            antenna_nets.append(net_name)
if antenna_nets:
    fail("antenna rules broken on %s (%s)" % (" ".join(antenna_nets), antenna_file))
print("metal patch: antenna rules kept on the routed nets")

# SPLICE
# The routed wires are copied into the edited database, shape by shape.
target = odb.dbDatabase.create()
odb.read_db(target, edited_db)
target_block = target.getChip().getBlock()
target_tech = target.getTech()
Decoder = odb.dbWireDecoder
for net in changed:
    wire = net.getWire()
    if wire is None:
        fail("net %s was not routed" % net.getName())
    layers = wire_layers(wire)
    outside = sorted(layers - allowed)
    if outside:
        fail("net %s was routed on %s" % (net.getName(), ", ".join(outside)))
    report["nets"][net.getName()]["new_layers"] = sorted(layers)
    dest_net = target_block.findNet(net.getName())
    dest_wire = odb.dbWire.create(dest_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(dest_wire)
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op == Decoder.PATH:
            encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == Decoder.POINT:
            x, y = decoder.getPoint()
            encoder.addPoint(x, y)
        elif op == Decoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            encoder.addPoint(x, y, ext)
        elif op == Decoder.TECH_VIA:
            encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
        elif op == Decoder.VIA:
            via = decoder.getVia()
            dest_via = target_block.findVia(via.getName())
            if dest_via is None:
                dest_via = odb.dbVia.create(target_block, via.getName())
                if via.getViaGenerateRule() is not None:
                    dest_via.setViaGenerateRule(target_tech.findViaGenerateRule(via.getViaGenerateRule().getName()))
                if via.hasParams():
                    dest_via.setViaParams(via.getViaParams())
                else:
                    for via_box in via.getBoxes():
                        odb.dbBox.create(dest_via, target_tech.findLayer(via_box.getTechLayer().getName()),
                                         via_box.xMin(), via_box.yMin(), via_box.xMax(), via_box.yMax())
            encoder.addVia(dest_via)
        elif op == Decoder.RECT:
            # getRect has no Python form: the four offsets follow the opcode
            index = decoder.getJunctionId()
            encoder.addRect(*[wire.getData(index + k) for k in range(4)])
        elif op == Decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target_block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        else:
            fail("net %s: wire code %d is not copied" % (net.getName(), op))
    encoder.end()
    if wire_shapes(dest_wire) != wire_shapes(wire):
        fail("net %s: the copied wire differs from the routed one" % net.getName())

odb.write_db(target, os.path.join(out_dir, stage + ".odb"))
with open(os.path.join(report_dir, stage + ".patch.json"), "w") as stream:
    json.dump(report, stream, indent=1, sort_keys=True)
with open(os.path.join(report_dir, stage + ".nets.txt"), "w") as stream:
    for name in sorted(report["nets"]):
        if name not in removed_nets:
            stream.write(name + "\n")
print("metal patch: wrote %s" % os.path.join(out_dir, stage + ".odb"))
