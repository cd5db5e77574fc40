"""Test of the TopMetal2 wide-line spacing deck (signoff/rules/tm2_wide_space.drc).

Draws small layouts of TopMetal2 lines, one top cell each, runs the deck on
each in KLayout and compares the number of TM2.bR markers with the count
that the rule asks for. Run with a Python that has the klayout module
($PYTHON_EXE); klayout must be on PATH. Exits 1 on any mismatch, and on a
run that writes no report.
"""

import os
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
# TM2_DECK names another deck to test in its place
DECK = os.environ.get("TM2_DECK", os.path.join(ROOT, "signoff", "rules", "tm2_wide_space.drc"))
TOPMETAL2 = (134, 0)

# name: (boxes in um as x0, y0, x1, y1, TM2.bR markers expected)
CASES = {
    # two 12 um buses 4 um apart over 500 um, as the south buses stood
    "wide_wide_4": ([(0, 0, 500, 12), (0, 16, 500, 28)], 1),
    "wide_wide_5": ([(0, 0, 500, 12), (0, 17, 500, 29)], 0),
    "wide_wide_4_run_50": ([(0, 0, 500, 12), (100, 16, 150, 28)], 0),
    "wide_wide_4_run_51": ([(0, 0, 500, 12), (100, 16, 151, 28)], 1),
    "wide_narrow_4": ([(0, 0, 500, 12), (0, 16, 500, 19)], 1),
    "narrow_narrow_4": ([(0, 0, 500, 3), (0, 7, 500, 10)], 0),
    "wide_5_wide_4": ([(0, 0, 500, 5), (0, 9, 500, 14)], 0),
    "vertical_4": ([(0, 0, 12, 500), (16, 0, 28, 500)], 1),
    # one polygon: a tap joins the buses, leaving a notch on each side
    "notch_4": ([(0, 0, 500, 12), (0, 16, 500, 28), (100, 12, 129, 16)], 2),
}


def draw(path):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(*TOPMETAL2)
    for name, (boxes, _) in CASES.items():
        cell = layout.create_cell(name)
        for box in boxes:
            cell.shapes(layer).insert(db.Box(*[round(value * 1000) for value in box]))
    # the same two buses as instances of one cell
    bar = layout.create_cell("bar")
    bar.shapes(layer).insert(db.Box(0, 0, 500000, 12000))
    cell = layout.create_cell("instances_4")
    cell.insert(db.CellInstArray(bar.cell_index(), db.Trans(0, 0)))
    cell.insert(db.CellInstArray(bar.cell_index(), db.Trans(0, 16000)))
    layout.write(path)


def markers(report):
    tree = ElementTree.parse(report)
    return sum(1 for item in tree.getroot().iter("item") if item.findtext("category").strip("'") == "TM2.bR")


def main():
    expected = {name: count for name, (_, count) in CASES.items()}
    expected["instances_4"] = 1
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        gds = os.path.join(folder, "cases.gds")
        draw(gds)
        for name, count in expected.items():
            report = os.path.join(folder, name + ".lyrdb")
            run = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", "input=" + gds, "-rd", "top_cell=" + name,
                                  "-rd", "report=" + report], capture_output=True, text=True)
            if run.returncode != 0 or not os.path.exists(report):
                print(f"{name}: the deck did not run (exit {run.returncode})\n{run.stdout}{run.stderr}")
                failed += 1
                continue
            found = markers(report)
            verdict = "ok" if found == count else "WRONG"
            print(f"{name}: {found} TM2.bR markers, {count} expected: {verdict}")
            failed += found != count
    if failed:
        print(f"TM2 WIDE SPACE TEST FAIL: {failed} of {len(expected)} layouts")
        return 1
    print(f"TM2 WIDE SPACE TEST PASS: {len(expected)} layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
