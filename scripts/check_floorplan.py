# Bethel-DFE floorplan check

import argparse
import fnmatch
import re
import sys

import odb

LANE = "dfe_lane"
TOP = "bethel_dfe"
LANE_COUNT = 4
SRAM_PREFIX = "RM_IHPSG13_"

# Targets of each level: pin sides in order of precedence, routing layers, chains
TARGETS = {
    LANE: {
        "sides": [("window_*", "west"), ("*", "east")],
        "top_layer": "Metal5",
        "chains": 2,
    },
    TOP: {
        "sides": [("sample_*", "west"), ("symbol_*", "east"), ("*", "north")],
        "top_layer": "TopMetal1",
        "chains": 9,
    },
}

parser = argparse.ArgumentParser(description="Measure a placed Bethel-DFE database against its floorplan targets.")
parser.add_argument("odb", help="placed database of dfe_lane or bethel_dfe")
parser.add_argument("--side", action="append", default=[], metavar="PATTERN=SIDE",
                    help="expect the ports that match PATTERN on SIDE, ahead of the level's own rules")
parser.add_argument("--utilization", type=float, default=53.0, help="lane utilization target in percent")
parser.add_argument("--tolerance", type=float, default=3.0, help="allowed utilization error in points")
parser.add_argument("--region-utilization", type=float, default=75.0,
                    help="highest utilization of each of the top's own regions in percent")
parser.add_argument("--channel", type=float, default=30.0, help="widest channel in um")
parser.add_argument("--halo", type=float, default=20.0, help="SRAM halo in um")
parser.add_argument("--aspect", type=float, default=1.6, help="die aspect ratio of the top, width over height")
arguments = parser.parse_args()

failures = []


def report(name, good, text):
    print(f"{'pass' if good else 'FAIL'}  {name}: {text}")
    if not good:
        failures.append(name)


def microns(value):
    return value / units


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def gap(first, second):
    """Edge-to-edge distance of two boxes, 0 where they touch or overlap."""
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def side_of(box):
    die = box_of(block.getDieArea())
    distances = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


# Read the database
print(f"reading {arguments.odb}")
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.odb) is None or database.getChip() is None:
    print(f"FAIL  read: {arguments.odb} holds no design")
    sys.exit(1)
block = database.getChip().getBlock()
level = block.getName()
if level not in TARGETS:
    print(f"FAIL  level: {level} is neither {LANE} nor {TOP}")
    sys.exit(1)
targets = TARGETS[level]
units = block.getDbUnitsPerMicron()
core = box_of(block.getCoreArea())
die = box_of(block.getDieArea())
instances = list(block.getInsts())
print(f"level {level}: die {microns(die[2] - die[0]):.1f} x {microns(die[3] - die[1]):.1f} um, "
      f"core {microns(core[2] - core[0]):.1f} x {microns(core[3] - core[1]):.1f} um, {len(instances)} instances")

# Check that everything is placed
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
report("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))

# Check pin sides
rules = []
for rule in arguments.side:
    pattern, _, side = rule.partition("=")
    if side not in ("north", "south", "east", "west"):
        parser.error(f"--side {rule}: the side must be north, south, east or west")
    rules.append((pattern, side))
rules += targets["sides"]
misplaced = []
counts = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if not pins:
        misplaced.append(f"{bterm.getName()} (no pin)")
        continue
    expected = next(side for pattern, side in rules if fnmatch.fnmatchcase(bterm.getName(), pattern))
    found = side_of(box_of(pins[0].getBBox()))
    counts[found] = counts.get(found, 0) + 1
    if found != expected:
        misplaced.append(f"{bterm.getName()} on {found}, expected {expected}")
summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
report("pin_sides", not misplaced,
       f"{summary}; {len(misplaced)} on the wrong side" + (f": {'; '.join(misplaced[:5])}" if misplaced else ""))

# Check routing layers
tech = database.getTech()
limit = tech.findLayer(targets["top_layer"]).getRoutingLevel()
above = []
setting = block.getMaxRoutingLayer()
if setting > 0:
    report("routing_setting", setting <= limit,
           f"the block's top routing layer is level {setting}, {targets['top_layer']} is level {limit}")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            if shape.getTechLayer().getRoutingLevel() > limit:
                above.append(f"pin {bterm.getName()} on {shape.getTechLayer().getName()}")
wired = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    layers = {guide.getLayer().getName() for guide in net.getGuides()}
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                        odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layers.add(decoder.getLayer().getName())
            elif code == odb.dbWireDecoder.TECH_VIA:
                layers.add(decoder.getTechVia().getTopLayer().getName())
            elif code == odb.dbWireDecoder.VIA:
                layers.add(decoder.getVia().getTopLayer().getName())
    if layers:
        wired += 1
    above += [f"net {net.getName()} on {name}" for name in sorted(layers)
              if tech.findLayer(name).getRoutingLevel() > limit]
report("routing_layers", not above,
       f"pins and the wires or guides of {wired} signal nets checked against {targets['top_layer']}; "
       f"{len(above)} above it" + (f": {'; '.join(above[:5])}" if above else ""))

# Utilization, SRAMs and keep-outs of the lane
if level == LANE:
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0
    for inst in instances:
        master = inst.getMaster()
        if not master.isFiller():
            used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / core_area
    report("utilization", abs(utilization - arguments.utilization) <= arguments.tolerance,
           f"{utilization:.1f}% of the core (cells and macros), target {arguments.utilization:.0f} "
           f"+/- {arguments.tolerance:.0f}")

    srams = sorted((inst for inst in instances if inst.getMaster().getName().startswith(SRAM_PREFIX)),
                   key=lambda inst: inst.getBBox().xMin())
    report("sram_count", len(srams) == 2, f"{len(srams)} SRAMs, expected 2")
    middle = (core[0] + core[2]) / 2
    cells = [box_of(inst.getBBox()) for inst in instances if not inst.getMaster().isBlock() and inst.isPlaced()]
    for sram in srams:
        name = sram.getName()
        box = box_of(sram.getBBox())
        height = box[3] - box[1]
        centres = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2
                   for iterm in sram.getITerms() if iterm.getSigType() == "SIGNAL"]
        lowest = max(centres) - box[1]
        report(f"sram_pins_south/{name}", lowest <= 0.1 * height,
               f"{sram.getOrient()}, signal pins within {microns(lowest):.1f} um of its south edge "
               f"(height {microns(height):.1f} um)")
        report(f"sram_north_edge/{name}", core[3] - box[3] <= arguments.halo / 4 * units,
               f"north edge {microns(core[3] - box[3]):.2f} um below the core's")
        report(f"sram_east_half/{name}", box[0] >= middle,
               f"west edge at {microns(box[0]):.1f} um, the core's middle at {microns(middle):.1f} um")
        nearest = min((gap(box, cell) for cell in cells), default=None)
        if nearest is None:
            report(f"sram_halo/{name}", False, "no placed cell to measure against")
        else:
            report(f"sram_halo/{name}", nearest >= arguments.halo * units - 1,
                   f"nearest cell {microns(nearest):.2f} um away, halo {arguments.halo:.0f} um")
    if len(srams) == 2:
        between = srams[1].getBBox().xMin() - srams[0].getBBox().xMax()
        same_row = srams[0].getBBox().yMin() == srams[1].getBBox().yMin()
        report("sram_pair", same_row and between >= arguments.halo * units - 1,
               f"side by side {'in one row' if same_row else 'at different heights'}, {microns(between):.1f} um apart")

# Lane stack, channels and die shape of the top
if level == TOP:
    width = die[2] - die[0]
    height = die[3] - die[1]
    report("aspect", abs(width / height - arguments.aspect) <= 0.05,
           f"die {microns(width):.1f} x {microns(height):.1f} um, aspect {width / height:.3f}, target {arguments.aspect}")
    lanes = [inst for inst in instances if inst.getMaster().getName() == LANE]

    def lane_index(inst):
        digits = re.findall(r"\d+", inst.getName())
        return int(digits[-1]) if digits else -1

    lanes.sort(key=lane_index)
    report("lanes", len(lanes) == 4, f"{len(lanes)} instances of {LANE}: {', '.join(inst.getName() for inst in lanes)}")
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in lanes if inst.getOrient() != "R0"]
    report("lane_orientation", not turned, "all R0" if not turned else "; ".join(turned))
    descending = all(lanes[k].getBBox().yMin() > lanes[k + 1].getBBox().yMin() for k in range(len(lanes) - 1))
    report("lane_order", descending, "stacked north to south in index order" if descending else
           "not stacked north to south in index order")

    # Measure the channels between neighbouring lanes
    by_height = sorted(lanes, key=lambda inst: -inst.getBBox().yMin())
    for upper, lower in zip(by_height, by_height[1:]):
        channel = upper.getBBox().yMin() - lower.getBBox().yMax()
        report(f"channel/{upper.getName()}-{lower.getName()}", 0 <= channel <= arguments.channel * units,
               f"{microns(channel):.1f} um, at most {arguments.channel:.0f}")

    # Measure the channels to the top's regions, west and east of each lane:
    # the fences where the flow made them, otherwise the nearest top cells
    regions = [box_of(box) for region in block.getRegions() for box in region.getBoundaries()]
    if regions:
        print(f"regions: {len(regions)} region boxes")
    else:
        print("regions: none in the database, measuring to the nearest placed top cells")
    obstacles = regions or [box_of(inst.getBBox()) for inst in instances
                            if not inst.getMaster().isBlock() and inst.isPlaced() and not inst.getMaster().isFiller()]
    for lane in lanes:
        box = box_of(lane.getBBox())
        beside = [other for other in obstacles if other[1] < box[3] and other[3] > box[1]]
        west = [box[0] - other[2] for other in beside if other[2] <= box[0]]
        east = [other[0] - box[2] for other in beside if other[0] >= box[2]]
        for side, gaps in (("west", west), ("east", east)):
            if not gaps:
                report(f"channel/{lane.getName()}-{side}", False, f"no top region {side} of the lane")
            else:
                report(f"channel/{lane.getName()}-{side}", min(gaps) <= arguments.channel * units,
                       f"{microns(min(gaps)):.1f} um, at most {arguments.channel:.0f}")

    # Measure the utilization of the top's own regions, the rows west and
    # east of the lane column, by the cells that stand in them
    lane_x0 = min(inst.getBBox().xMin() for inst in lanes) if lanes else core[0]
    lane_x1 = max(inst.getBBox().xMax() for inst in lanes) if lanes else core[2]
    for name, inside in (("west_strip", lambda x: x < lane_x0), ("east_region", lambda x: x >= lane_x1)):
        rows = [box_of(row.getBBox()) for row in block.getRows() if inside((row.getBBox().xMin() + row.getBBox().xMax()) / 2)]
        row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows)
        used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances
                   if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
                   and inside((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2))
        if row_area == 0:
            report(f"utilization/{name}", False, "no rows")
            continue
        utilization = 100.0 * used / row_area
        report(f"utilization/{name}", utilization <= arguments.region_utilization,
               f"{utilization:.1f}% of {microns(microns(row_area)) / 1e6:.3f} mm2 of rows, at most {arguments.region_utilization:.0f}")

# Find the clock port behind a clock pin, through tree buffers, the useful-skew
# delay cells and clock gates
CLOCK_INPUTS = {"A": r"_(buf|inv|dlygate\w*)_\d+$", "CLK": r"_s?lgcp_\d+$"}
clock_roots = {}


def clock_root(net):
    path = []
    root = None
    while net is not None and root is None:
        if net.getId() in clock_roots:
            root = clock_roots[net.getId()]
            break
        path.append(net.getId())
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if ports:
            root = ports[0]
        elif driver is None:
            root = "undriven"
        else:
            master = driver.getInst().getMaster().getName()
            pin = next((pin for pin, cells in CLOCK_INPUTS.items() if re.search(cells, master)), None)
            if pin is None:
                root = f"{master} output"
            else:
                net = driver.getInst().findITerm(pin).getNet()
    root = root or "unconnected"
    for net_id in path:
        clock_roots[net_id] = root
    return root


def clock_of(inst, pin):
    iterm = inst.findITerm(pin)
    return clock_root(iterm.getNet() if iterm is not None else None)


# Trace the scan chains from each scan input, through buffers and the lanes
scan_flops = 0
chains = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if not bterm.getName().startswith("scan_in"):
        continue
    net = bterm.getNet()
    flops = 0
    lanes = []
    clocks = set()
    seen = set()
    end = None
    while net is not None and end is None:
        frontier = [net]
        following = None
        while frontier and following is None and end is None:
            current = frontier.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            for out in current.getBTerms():
                if out.getIoType() == "OUTPUT" and out.getName().startswith("scan_out"):
                    end = out.getName()
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if pin in ("SCD", "SI"):
                    flops += 1
                    clocks.add(clock_of(inst, "CLK"))
                    following = next(term.getNet() for term in inst.getITerms() if term.isOutputSignal())
                    break
                if master.getName() == LANE and pin.startswith("scan_in"):
                    lanes.append(f"{inst.getName()}/{pin}")
                    clocks.add(clock_of(inst, "clk"))
                    output = inst.findITerm(pin.replace("scan_in", "scan_out"))
                    following = output.getNet() if output is not None else None
                    break
                if re.search(r"_(buf|inv|dlygate\w*)_\d+$", master.getName()):
                    frontier += [term.getNet() for term in inst.getITerms()
                                 if term.isOutputSignal() and term.getNet() is not None]
        net = following
    scan_flops += flops
    chains.append((bterm.getName(), end, flops, lanes, clocks))
    through = f" and {', '.join(lanes)}" if lanes else ""
    print(f"chain {bterm.getName()}: {flops} flops{through}, clocks {', '.join(sorted(clocks)) or 'none'}, "
          f"ends at {end or 'nothing'}")
complete = [chain for chain in chains if chain[1] is not None]
report("scan_chains", len(complete) == targets["chains"] and len(complete) == len(chains),
       f"{len(complete)} complete chains of {len(chains)} scan inputs, {scan_flops} scan flops, "
       f"expected {targets['chains']}")

# Check each chain against the plan: its own output, its lane and one clock
misrouted = []
for name, end, flops, lanes, clocks in chains:
    index = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0
    if level == LANE:
        plan_lanes, plan_clock = [], "clk"
    elif index < 2 * LANE_COUNT:
        plan_lanes, plan_clock = [f"u_lane{index // 2}/scan_in[{index % 2}]"], "clk"
    else:
        plan_lanes, plan_clock = [], "pclk"
    if end is not None and end != name.replace("scan_in", "scan_out"):
        misrouted.append(f"{name} ends at {end}")
    if lanes != plan_lanes:
        misrouted.append(f"{name} passes {', '.join(lanes) or 'no lane'}, expected {', '.join(plan_lanes) or 'no lane'}")
    if clocks != {plan_clock}:
        misrouted.append(f"{name} is clocked by {', '.join(sorted(clocks)) or 'nothing'}, expected {plan_clock} alone")
report("scan_plan", not misrouted,
       f"{len(chains)} chains against their outputs, lanes and clocks; {len(misrouted)} differences"
       + (f": {'; '.join(misrouted[:5])}" if misrouted else ""))

# Count every scan flop by its clock, and hold the chains to them: each flop on
# a chain, the chains of one clock within a flop of each other
by_clock = {}
for inst in instances:
    if inst.findITerm("SCD") is not None or inst.findITerm("SI") is not None:
        clock = clock_of(inst, "CLK")
        by_clock[clock] = by_clock.get(clock, 0) + 1
uneven = []
for clock in sorted(by_clock):
    lengths = [chain[2] for chain in chains if chain[4] == {clock}]
    if sum(lengths) != by_clock.get(clock, 0):
        uneven.append(f"{clock} has {by_clock.get(clock, 0)} scan flops, its chains hold {sum(lengths)}")
    if lengths and max(lengths) - min(lengths) > 1:
        uneven.append(f"chains on {clock} hold {min(lengths)} to {max(lengths)} flops")
counts = ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items()))
report("scan_balance", not uneven,
       f"scan flops by clock: {counts}; {len(uneven)} differences" + (f": {'; '.join(uneven)}" if uneven else ""))

print(f"{len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
sys.exit(1 if failures else 0)
