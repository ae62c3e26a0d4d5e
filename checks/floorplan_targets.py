import fnmatch

from database import Verdict, arguments, instances_of, kind_of, microns, open_block

# top ports by edge (the specification's port list); slice ports all on
# the spine edge, the south edge of the R0 image, in its east half
TOP_EDGES = [("tap_*", "west"), ("fill_*", "west"), ("res_*", "east"), ("ring_*", "south"),
             ("clk", "south"), ("rst_n", "south"), ("scan_*", "south")]
SLICE_EDGES = [("*", "south")]

# macros keep their poly direction
ORIENTATIONS = {"R0", "MX", "MY", "R180"}

# slice copies: name, orientation, quadrant
SLICE_COPIES = [("u_slice0", "R0", "north west"), ("u_slice1", "MY", "north east"),
                ("u_slice2", "MX", "south west"), ("u_slice3", "R180", "south east")]

# highest routing level for signals and clocks: slices M6, the top M7
TOP_LAYER = {"tmu_slice": 6, "tmu": 7}

# the flow's scan swap writes 3_scan.odb; every later stage has scan flops
SCAN_STAGE = 3

# the sensor sits at the die centre, to one site across and one row up
SITE_UM = 0.054
ROW_UM = 0.27


def edges_of(box, die):
    touched = set()
    if box.xMin() <= die.xMin():
        touched.add("west")
    if box.xMax() >= die.xMax():
        touched.add("east")
    if box.yMin() <= die.yMin():
        touched.add("south")
    if box.yMax() >= die.yMax():
        touched.add("north")
    return touched


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def some(names):
    return ": " + ", ".join(names[:5]) + (" ..." if len(names) > 5 else "") if names else ""


def check_pins():
    rules = TOP_EDGES if options.level == "tmu" else SLICE_EDGES
    misplaced = []
    ports = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports += 1
        name = bterm.getName()
        edge = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)), None)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if edge is None:
            misplaced.append(f"{name} (no edge rule)")
        elif not boxes:
            misplaced.append(f"{name} (not placed)")
        elif any(edge not in edges_of(box, die) for box in boxes):
            misplaced.append(f"{name} (not on the {edge} edge)")
        elif options.level == "tmu_slice" and min(box.xMin() for box in boxes) < centre(die)[0]:
            misplaced.append(f"{name} (west half)")
        elif max(box.getTechLayer().getRoutingLevel() for box in boxes) > TOP_LAYER[options.level]:
            misplaced.append(f"{name} (above the top routing layer)")
    where = "west: tap_ fill_, east: res_, south: ring_ clk rst_n scan_" if options.level == "tmu" \
        else "south edge, east half"
    verdict.judge(not misplaced, f"pins: {ports - len(misplaced)} of {ports} signal ports placed by rule ({where})"
                  + some(misplaced))


def check_macros():
    macros = [inst for inst in block.getInsts() if kind_of(inst.getMaster()) == "macro"]
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
    verdict.judge(bool(macros) and not turned,
                  f"macro orientation: {len(macros) - len(turned)} of {len(macros)} macros in R0, MX, MY or R180"
                  + some(turned))


def check_slices():
    middle_x, middle_y = centre(die)
    wrong = []
    for name, orientation, quadrant in SLICE_COPIES:
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != "tmu_slice":
            wrong.append(f"{name} missing")
            continue
        x, y = centre(inst.getBBox())
        found = ("north" if y > middle_y else "south") + " " + ("east" if x > middle_x else "west")
        if inst.getOrient() != orientation or found != quadrant:
            wrong.append(f"{name} {inst.getOrient()} {found}")
    extra = len(instances_of(block, "tmu_slice")) - len(SLICE_COPIES)
    if extra:
        wrong.append(f"{extra} more tmu_slice instances")
    verdict.judge(not wrong, "slice copies: u_slice0 R0 north west, u_slice1 MY north east, u_slice2 MX south west, "
                  "u_slice3 R180 south east" + some(wrong))


def check_sensor():
    sensors = instances_of(block, "droop_sensor")
    if len(sensors) != 1:
        verdict.judge(False, f"sensor: {len(sensors)} droop_sensor instances, not 1")
        return
    x, y = centre(sensors[0].getBBox())
    middle_x, middle_y = centre(die)
    off_x, off_y = microns(block, abs(x - middle_x)), microns(block, abs(y - middle_y))
    verdict.judge(off_x <= SITE_UM and off_y <= ROW_UM,
                  f"sensor: centre {off_x:.3f} um across and {off_y:.3f} um up or down from the die centre "
                  f"(at most one site, {SITE_UM} um, and one row, {ROW_UM} um)")


# the layers that the flow's set_routing_layers stored in the database
def check_routing_layers():
    tech = block.getDataBase().getTech()
    limit = TOP_LAYER[options.level]
    settings = {"signal": (block.getMinRoutingLayer(), block.getMaxRoutingLayer()),
                "clock": (block.getMinLayerForClock(), block.getMaxLayerForClock())}
    words = []
    passed = True
    for use, (low, high) in settings.items():
        if low < 1 or high < low:
            words.append(f"{use} not set")
            passed = False
            continue
        names = [tech.findRoutingLayer(level).getName() for level in (low, high)]
        words.append(f"{use} {names[0]} to {names[1]}")
        passed = passed and high <= limit
    verdict.judge(passed, f"routing layers: {', '.join(words)} (at most {tech.findRoutingLayer(limit).getName()})")


# a register has a clock input and Q or QN; a scan register also SI and SE
def check_scan():
    registers = 0
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if kind_of(master) != "cell":
            continue
        pins = {mterm.getName() for mterm in master.getMTerms()}
        if "CLK" in pins and pins & {"Q", "QN"}:
            registers += 1
            if not {"SI", "SE"} <= pins:
                plain.append(f"{inst.getName()} {master.getName()}")
    if options.stage is None:
        verdict.judge(False, f"scan: cannot tell the stage of {options.database} (not NUMBER_NAME.odb)")
    elif options.stage < SCAN_STAGE:
        verdict.note(f"scan: stage {options.stage} is before the scan swap; {len(plain)} of {registers} registers plain")
    else:
        verdict.judge(registers > 0 and not plain,
                      f"scan: {registers - len(plain)} of {registers} registers are scan flip-flops" + some(plain))


verdict = Verdict("floorplan_targets")
options = arguments(verdict, "tmu")
if options.level not in TOP_LAYER:
    verdict.stop(f"no rules for level {options.level}")
block = open_block(verdict, options.database)
die = block.getDieArea()
verdict.note(f"{options.level} {options.database}")

check_pins()
check_macros()
if options.level == "tmu":
    check_slices()
    check_sensor()
check_routing_layers()
check_scan()
verdict.end()
