# Bethel-DFE decision-feedback loop map
import argparse
import pathlib
import re
import sys

import numpy
import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from ir_map import BLACK, WHITE, draw_text, text_width, write_png  # noqa: E402

# Registers of the loop, by group, and the colour of each class
GROUPS = [
    ("sums (u_feedback)", re.compile(r"^u_feedback\."), (214, 39, 40)),
    ("slicers and label copies", re.compile(r"^g_slicer\\\[\d\\\]\.u_slicer\."), (31, 119, 180)),
    ("product words (u_table)", re.compile(r"^u_table\.product_words"), (255, 127, 14)),
]
CONE = (148, 103, 189)
OTHER = (200, 200, 200)
LANE = (120, 120, 120)
SEQUENTIAL = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_sdfbbp", "sg13g2_dllrq", "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_dlh")
SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def is_register(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(SEQUENTIAL)


def signal_nets(inst, output):
    for iterm in inst.getITerms():
        if (iterm.isOutputSignal() if output else iterm.isInputSignal()):
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND", "CLOCK"):
                yield net


def neighbours(inst, forward):
    for net in signal_nets(inst, forward):
        for iterm in net.getITerms():
            other = iterm.getInst()
            if other != inst and (iterm.isInputSignal() if forward else iterm.isOutputSignal()):
                yield other


def reach(starts, forward):
    """Return the combinational cells reached from the registers without passing a register."""
    seen = set()
    pending = [other for inst in starts for other in neighbours(inst, forward)]
    while pending:
        inst = pending.pop()
        name = inst.getName()
        if name in seen or is_register(inst):
            continue
        seen.add(name)
        pending.extend(neighbours(inst, forward))
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    # Read the database
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Find the loop's registers and the logic between them
    registers = {}
    for inst in block.getInsts():
        if not is_register(inst) or inst.getMaster().isBlock():
            continue
        for index, (_, pattern, _) in enumerate(GROUPS):
            if pattern.match(inst.getName()):
                registers[inst.getName()] = index
    if not all(index in registers.values() for index in range(len(GROUPS))):
        sys.exit("loop_map: a register group of the loop matches no instance")
    loop = [block.findInst(name) for name in registers]
    cone = reach(loop, True) & reach(loop, False)
    print(f"loop_map: {len(registers)} loop registers, {len(cone)} cells of loop logic")

    # Draw the east region, where the top's own logic lies
    die = block.getDieArea()
    west = min((inst.getBBox().xMin() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getName().split(".")[0] in ("u_feedback", "u_table")), default=die.xMin())
    west = max(die.xMin(), west - 40 * dbu)
    scale = arguments.width / (die.xMax() - west)
    height = int((die.yMax() - die.yMin()) * scale)
    legend = 24 * (len(GROUPS) + 3)
    image = numpy.full((height + legend, arguments.width, 3), WHITE, dtype=numpy.uint8)

    def box(rect, colour):
        left = int((rect.xMin() - west) * scale)
        right = max(left + 1, int((rect.xMax() - west) * scale))
        top = int((die.yMax() - rect.yMax()) * scale)
        bottom = max(top + 1, int((die.yMax() - rect.yMin()) * scale))
        image[max(top, 0):bottom, max(left, 0):right] = colour

    # Cells, the loop last so that it stays visible
    layers = [[], [], []]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(SKIPPED) or not inst.isPlaced():
            continue
        name = inst.getName()
        if master.isBlock():
            layers[0].append((inst.getBBox(), LANE))
        elif name in registers:
            layers[2].append((inst.getBBox(), GROUPS[registers[name]][2]))
        elif name in cone:
            layers[1].append((inst.getBBox(), CONE))
        else:
            layers[0].append((inst.getBBox(), OTHER))
    for layer in layers:
        for rect, colour in layer:
            box(rect, colour)

    # Legend
    top = height + 8
    entries = [("loop logic", CONE)] + [(label, colour) for label, _, colour in GROUPS] + [("other cells, lanes", OTHER)]
    for label, colour in entries:
        image[top:top + 14, 8:22] = colour
        draw_text(image, 30, top + 3, label, 1)
        top += 24
    note = f"{len(registers)} loop registers, {len(cone)} loop cells"
    draw_text(image, arguments.width - text_width(note, 1) - 8, height + 11, note, 1)
    image[height, :] = BLACK
    write_png(pathlib.Path(arguments.picture), image, "scripts/loop_map.py")
    print(f"loop_map: wrote {arguments.picture}")


main()
