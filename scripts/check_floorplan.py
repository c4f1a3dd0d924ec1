import argparse
import re
import sys

import odb

# TARGETS
# From the specification (sections Floorplan and Scan and clock gating) and the locked limits.
ASPECT = 1.6
START_UTILIZATION = 0.52
PLACED_UTILIZATION_MAX = 0.70
MIN_CHANNEL_UM = 14.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
CHAINS = ["core_clk"] * 13 + ["disp_clk"] * 2 + ["apb_clk"]
CHAIN_MAX = 1000
ROWS = {
    "north": ["g_lane[0].u_lane.u_bank_cur_%d.u_ram" % b for b in range(4)]
    + ["u_fixup.u_raw_0.u_ram", "u_fixup.u_raw_1.u_ram"]
    + ["g_lane[1].u_lane.u_bank_cur_%d.u_ram" % b for b in range(4)],
    "south": ["g_lane[0].u_lane.u_bank_prev_%d.u_ram" % b for b in range(4)]
    + ["u_fixup.u_fix_0.u_ram", "u_fixup.u_fix_1.u_ram"]
    + ["g_lane[1].u_lane.u_bank_prev_%d.u_ram" % b for b in range(4)],
}
SIDES = [
    (r"(row_|mv_|core_clk$|core_rst_n$)", "north", ("M5", "M7")),
    (r"(pix_|apb_|scan_|test_mode$)", "south", ("M5", "M7")),
    (r"(xbus_in\[|disp_clk$)", "west", ("M4", "M6")),
    (r"xbus_out\[", "east", ("M4", "M6")),
]
CENTRED = {"core_clk": "north", "apb_clk": "south"}
CENTRE_TOLERANCE_UM = 10.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def plain(name):
    return name.replace("\\", "")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def read_settings(makefile):
    settings = {}
    with open(makefile) as file:
        for line in file:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def check_settings(check, settings):
    check.expect(settings.get("CORE_UTILIZATION") == str(START_UTILIZATION),
                 "settings: CORE_UTILIZATION is %s, not %s" % (settings.get("CORE_UTILIZATION"), START_UTILIZATION))
    check.expect(float(settings.get("MIN_CHANNEL", 0)) >= MIN_CHANNEL_UM,
                 "settings: MIN_CHANNEL is under %.0f um" % MIN_CHANNEL_UM)
    check.expect(int(settings.get("SCAN_MAX_LENGTH", CHAIN_MAX + 1)) <= CHAIN_MAX,
                 "settings: SCAN_MAX_LENGTH is over %d" % CHAIN_MAX)
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        top = settings.get(key, "").split("-")[-1]
        check.expect(top in LAYER_ORDER and LAYER_ORDER.index(top) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
                     "settings: %s reach %s, above %s" % (key, top or "nothing", TOP_SIGNAL_LAYER))


def check_outline(check, floorplan, placed):
    die = placed.getDieArea()
    aspect = die.dx() / die.dy()
    check.expect(abs(aspect - ASPECT) < 0.005, "outline: die is %.3f:1, not %.1f:1" % (aspect, ASPECT))

    core = floorplan.getCoreArea()
    core_area = microns(floorplan, core.dx()) * microns(floorplan, core.dy())
    used = sum(area(floorplan, inst.getMaster()) for inst in floorplan.getInsts())
    start = used / core_area
    check.expect(START_UTILIZATION - 0.03 <= start <= START_UTILIZATION,
                 "utilization: %.1f%% at the floorplan, not just under %.0f%%" % (100 * start, 100 * START_UTILIZATION))

    core = placed.getCoreArea()
    core_area = microns(placed, core.dx()) * microns(placed, core.dy())
    used = sum(area(placed, inst.getMaster()) for inst in placed.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    check.expect(used / core_area <= PLACED_UTILIZATION_MAX,
                 "utilization: %.1f%% placed, over %.0f%%" % (100 * used / core_area, 100 * PLACED_UTILIZATION_MAX))
    return start, used / core_area


def check_macros(check, block, settings):
    core = block.getCoreArea()
    macros = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    listed = ROWS["north"] + ROWS["south"]
    check.expect(sorted(macros) == sorted(listed), "macros: the design's macros are not the planned twenty")
    halo = block.getDbUnitsPerMicron() * float(settings.get("MACRO_HALO", 0))

    for row, names in ROWS.items():
        insts = [macros[name] for name in names if name in macros]
        if len(insts) != len(names):
            continue
        for inst in insts:
            box = inst.getBBox()
            inside = (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                      and core.yMin() <= box.yMin() and box.yMax() <= core.yMax())
            check.expect(inside, "macros: %s lies outside the core" % plain(inst.getName()))
            flush = box.yMax() == core.yMax() if row == "north" else box.yMin() == core.yMin()
            check.expect(flush, "macros: %s is not flush with the %s core edge" % (plain(inst.getName()), row))
            check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                         "macros: %s is not fixed" % plain(inst.getName()))
        for index in range(len(insts) - 1):
            check.expect(insts[index].getBBox().xMax() <= insts[index + 1].getBBox().xMin(),
                         "macros: %s is not west of %s" % (names[index], names[index + 1]))
        check.expect(insts[0].getBBox().xMin() == core.xMin(),
                     "macros: the %s row does not start at the west core edge" % row)
        check.expect(insts[-1].getBBox().xMax() == core.xMax(),
                     "macros: the %s row does not end at the east core edge" % row)
        for pair in range(0, len(insts), 2):
            west, east = insts[pair], insts[pair + 1]
            check.expect(west.getOrient() == "MY" and east.getOrient() == "R0",
                         "macros: pair %s, %s is %s, %s, not MY, R0" % (
                             names[pair], names[pair + 1], west.getOrient(), east.getOrient()))
            channel = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
            check.expect(channel >= MIN_CHANNEL_UM, "keep-outs: channel of %.2f um in pair %s" % (channel, names[pair]))
            if pair + 2 < len(insts):
                check.expect(east.getBBox().xMax() == insts[pair + 2].getBBox().xMin(),
                             "macros: pair %s does not abut the next pair" % names[pair])

    # No placed cell lies within the halo of a macro, and every row beside a macro holds a tap cell.
    boxes = [inst.getBBox() for inst in macros.values()]
    intruders = []
    taps = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.getName().startswith("TAPCELL"):
            x, y = inst.getLocation()
            taps.setdefault(y, []).append(x)
        cell = inst.getBBox()
        for box in boxes:
            if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                    and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
                intruders.append(plain(inst.getName()))
                break
    check.expect(not intruders, "keep-outs: %d cells inside a macro halo, such as %s" % (len(intruders), intruders[:3]))

    bare = []
    for row in block.getRows():
        box = row.getBBox()
        if not any(box.yMin() < macro.yMax() and box.yMax() > macro.yMin() for macro in boxes):
            continue
        if not any(box.xMin() <= x < box.xMax() for x in taps.get(box.yMin(), [])):
            bare.append(row.getName())
    check.expect(not bare, "keep-outs: %d rows beside macros without a tap, such as %s" % (len(bare), bare[:3]))


def pin_edge(block, box):
    die = block.getDieArea()
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def check_pins(check, block):
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
            check.expect(layers == {SUPPLY_PIN_LAYER}, "pins: supply %s on %s" % (name, sorted(layers)))
            continue
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if not check.expect(len(boxes) == 1, "pins: %s has %d shapes" % (name, len(boxes))):
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        edge = pin_edge(block, box)
        places[name] = (edge, layer, box)
        for pattern, side, layers in SIDES:
            if re.match(pattern, name):
                check.expect(edge == side and layer in layers, "pins: %s is on the %s edge on %s, not %s on %s"
                             % (name, edge, layer, side, "/".join(layers)))
                break
        else:
            check.expect(False, "pins: %s has no planned side" % name)

    for name, side in CENTRED.items():
        if name in places:
            box = places[name][2]
            centre = (die.xMin() + die.xMax()) / 2
            offset = microns(block, abs((box.xMin() + box.xMax()) / 2 - centre))
            check.expect(offset <= CENTRE_TOLERANCE_UM,
                         "pins: %s lies %.1f um from the %s centre" % (name, offset, side))

    for bit in range(512):
        source, sink = places.get("xbus_in[%d]" % bit), places.get("xbus_out[%d]" % bit)
        if source and sink:
            check.expect(source[1] == sink[1] and source[2].yMin() == sink[2].yMin(),
                         "pins: xbus_in[%d] and xbus_out[%d] differ in height or layer" % (bit, bit))


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate
                break
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_load(net):
    """The scan flop or port that a chain net feeds next, through buffers and inverter pairs."""
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI":
            return ("flop", iterm.getInst())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return ("port", bterm)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
            output = inst.findITerm("Y")
            if output and output.getNet():
                found = scan_load(output.getNet())
                if found:
                    return found
    return None


def check_scan(check, block):
    flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
    plain_flops = [plain(inst.getName()) for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    check.expect(not plain_flops, "scan: %d flops are not scan flops, such as %s" % (len(plain_flops), plain_flops[:3]))

    seen = set()
    for chain, clock in enumerate(CHAINS):
        bterm = block.findBTerm("scan_in[%d]" % chain)
        if not check.expect(bterm is not None and bterm.getNet() is not None, "scan: no scan_in[%d]" % chain):
            continue
        net = bterm.getNet()
        members = []
        end = None
        while len(members) <= len(flops):
            found = scan_load(net)
            if found is None:
                break
            kind, item = found
            if kind == "port":
                end = item.getName()
                break
            members.append(item)
            net = item.findITerm("QN").getNet()
            if net is None:
                break
        if not check.expect(end == "scan_out[%d]" % chain, "scan: chain %d from scan_in[%d] ends at %s" % (
                chain, chain, end or "a dead end")):
            continue
        check.expect(0 < len(members) <= CHAIN_MAX, "scan: chain %d holds %d flops" % (chain, len(members)))
        clocks = {clock_port(inst.findITerm("CLK")) for inst in members}
        check.expect(clocks == {clock},
                     "scan: chain %d is clocked by %s, not %s" % (chain, sorted(map(str, clocks)), clock))
        last = plain(members[-1].getName())
        check.expect("meta_q" not in last, "scan: chain %d ends on the synchroniser stage %s" % (chain, last))
        for inst in members:
            name = plain(inst.getName())
            check.expect(name not in seen, "scan: %s is on two chains" % name)
            seen.add(name)

    missing = [plain(inst.getName()) for inst in flops if plain(inst.getName()) not in seen]
    check.expect(not missing, "scan: %d flops on no chain, such as %s" % (len(missing), missing[:3]))
    return len(seen)


def check_layers(check, block):
    top = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in odb_shapes(wire):
            if LAYER_ORDER.index(shape) > top:
                high.append(net.getName())
                break
    check.expect(not high, "layers: signal wires above %s on %s" % (TOP_SIGNAL_LAYER, high[:3]))


def check_supplies(check, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            wanted = "VDD" if kind == "POWER" else "VSS"
            if net is None or net.getName() != wanted:
                loose.append("%s/%s" % (plain(inst.getName()), iterm.getMTerm().getName()))
    check.expect(not loose, "supplies: %d supply pins not on VDD or VSS, such as %s" % (len(loose), loose[:3]))


def odb_shapes(wire):
    layers = set()
    decoder = odb.dbWireShapeItr()
    decoder.begin(wire)
    shape = odb.dbShape()
    while decoder.next(shape):
        if not shape.isVia():
            layers.add(shape.getTechLayer().getName())
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed database")
    parser.add_argument("--floorplan", required=True,
                        help="database of the floorplan stage, for the starting utilization")
    parser.add_argument("--settings", default="flow/flow.mk")
    arguments = parser.parse_args()

    check = Check()
    settings = read_settings(arguments.settings)
    check_settings(check, settings)
    placed = load(arguments.placed)
    floorplan = load(arguments.floorplan)
    start, final = check_outline(check, floorplan, placed)
    check_macros(check, placed, settings)
    check_pins(check, placed)
    scanned = check_scan(check, placed)
    check_layers(check, placed)
    check_supplies(check, placed)

    print("check_floorplan: utilization %.1f%% at the floorplan, %.1f%% placed; %d flops on %d chains"
          % (100 * start, 100 * final, scanned, len(CHAINS)))
    for failure in check.failures:
        print("FAIL " + failure)
    if check.failures:
        print("check_floorplan: FAIL (%d of %d checks)" % (len(check.failures), len(check.failures) + check.passes))
        sys.exit(1)
    print("check_floorplan: PASS (%d checks)" % check.passes)


if __name__ == "__main__":
    main()
