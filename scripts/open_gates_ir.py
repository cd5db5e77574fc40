#!/usr/bin/env python3
# Bethel-DFE power and IR drop with every clock gate open

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_virus import HELD_OPEN

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Run each event gate's branch at the full clock rate: every pin of the gated
# clock nets toggles as the gate's own clock pin does, with a duty of one
# half, and the gate's enable is held high. Register outputs keep the activity
# of the run, so only the clock network's power is added.
BRANCH_TCL = r"""
namespace eval ::so {}
foreach library $libraries { read_liberty $library }
read_db $odb
read_spef $spef
source $activity

proc power_of {cells} {
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    }
    return $total
}

# Walk each event gate's branch through buffers and inverters to its sinks
set gates 0
set cells {}
set pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] {
    incr gates
    set name [string map {\\ {}} [get_full_name $gate]]
    if {[lsearch -exact $held $name] >= 0} {
        continue
    }
    set clock [lindex [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] activity] 0]
    lappend cells $gate
    lappend pins [list [get_pins -of_objects $gate -filter "lib_pin_name == GATE"] 0.0 1.0]
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net] {
            lappend pins [list $pin $clock 0.5]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            lappend cells $cell
            set library_cell [get_lib_cells -of_objects $cell]
            if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                # Clock tree load cells leave their outputs open
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    if {[$output net] ne "NULL"} {
                        lappend nets [$output net]
                    }
                }
            }
        }
    }
}
set opened [expr {$gates - [llength $held]}]
puts "GATES $gates OPENED $opened CELLS [llength $cells] PINS [llength $pins]"

# Compare the branches' power before and after
set cells [lsort -unique $cells]
set before [power_of $cells]
foreach entry $pins {
    sta::set_power_pin_activity {*}$entry
}
set after [power_of $cells]
puts "BRANCHES $before $after"
puts "LANES [llength [get_cells -quiet -filter "ref_name == dfe_lane"]]"
"""


def fail(message):
    print("OPEN GATES FAIL: " + message)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail("missing input: " + path)
    return path


def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        fail("cannot parse %s: %s" % (path, error))
    checks = report.get("checks", {})
    if "power" not in checks or "ir" not in checks:
        fail("%s holds no power or ir check" % path)
    power = checks["power"]["figures"]["power_mw"]["value"]
    corner = None
    for item in checks["power"]["items"]:
        match = re.search(r"corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            corner = match.group(1)
    drops = {}
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if corner is None or sorted(drops) != ["VDD", "VSS"]:
        fail("%s lacks the power corner or the VDD and VSS drops" % path)
    lane_mw = None
    for note in checks["power"].get("notes", []):
        match = re.search(r"each dfe_lane counts with the ([0-9.]+) mW of its own run", note)
        if match:
            lane_mw = float(match.group(1))
    return power, corner, drops, lane_mw


def limit(level):
    path = need(os.path.join(ROOT, "signoff", level + ".limits.toml"))
    with open(path, "rb") as handle:
        value = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if value is None:
        fail("%s has no [limits] ir_drop_pct" % path)
    return value


def branches(level, folder, corner, out):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    libraries = [need(os.path.join(platform, "sg13g2_stdcell_%s.lib" % corner))]
    if level == "bethel_dfe":
        if not corner.startswith("typ"):
            fail("the top's power corner %s has no lane view here" % corner)
        libraries.append(need(os.path.join(ROOT, "build", "dfe_lane", "dfe_lane_typ.lib")))
        held = [pattern + ".u_gate" for pattern in HELD_OPEN if not pattern.startswith("u_lane")]
    else:
        libraries.append(need(os.path.join(sram, "RM_IHPSG13_2P_256x16_c2_bm_bist_%s.lib" % corner)))
        held = [pattern.split(".", 1)[1] + ".u_gate" for pattern in HELD_OPEN if pattern.startswith("u_lane")]
    settings = {
        "libraries": libraries,
        "odb": need(os.path.join(folder, "layout", "final.odb")),
        "spef": need(os.path.join(folder, "parasitics", corner + ".spef")),
        "activity": need(os.path.join(folder, "activity", "activity.tcl")),
        "held": held,
    }
    script = os.path.join(out, level + ".tcl")
    with open(script, "w") as handle:
        handle.write("# Generated by scripts/open_gates_ir.py\n")
        for name, value in settings.items():
            value = value if isinstance(value, list) else [value]
            handle.write("set %s [list %s]\n" % (name, " ".join("{%s}" % entry for entry in value)))
            if name in ("odb", "spef", "activity"):
                handle.write("set %s [lindex $%s 0]\n" % (name, name))
        handle.write(BRANCH_TCL)
    log = os.path.join(out, level + ".log")
    print("%s: timing the gated branches in OpenROAD, log %s" % (level, log))
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", script],
                                cwd=out, stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
    text = open(log).read()
    gates = re.search(r"^GATES (\d+) OPENED (\d+) CELLS (\d+) PINS (\d+)$", text, re.M)
    power = re.search(r"^BRANCHES (\S+) (\S+)$", text, re.M)
    lanes = re.search(r"^LANES (\d+)$", text, re.M)
    if status != 0 or not gates or not power or not lanes or "Error" in text or "WARNING" in text:
        fail("%s: OpenROAD did not finish, see %s" % (level, log))
    gates = [int(value) for value in gates.groups()]
    if gates[1] != gates[0] - len(held) or gates[1] <= 0:
        fail("%s: %d gates, of which %d should stay gated" % (level, gates[0], gates[0] - len(held)))
    before, after = (1000.0 * float(value) for value in power.groups())
    print("%s: %d of %d gates opened, %d cells and %d pins on their branches, %.3f mW before and %.3f mW after"
          % (level, gates[1], gates[0], gates[2], gates[3], before, after))
    return after - before, int(lanes.group(1))


def main():
    parser = argparse.ArgumentParser(description="Power and IR drop with the event-gated clocks running every cycle")
    parser.add_argument("--lane", required=True, help="the lane's sign-off output folder (power and ir)")
    parser.add_argument("--top", required=True, help="the top's sign-off output folder (power and ir)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "open_gates"))
    args = parser.parse_args()
    # OpenROAD runs in the output folder, so every folder is made absolute
    args.lane, args.top, args.out = (os.path.abspath(path) for path in (args.lane, args.top, args.out))
    os.makedirs(args.out, exist_ok=True)

    # Lane: its own run, plus its branches
    lane_mw, lane_corner, lane_drops, _ = read_report(args.lane)
    lane_added, _ = branches("dfe_lane", args.lane, lane_corner, args.out)
    lane_open = lane_mw + lane_added

    # Top: its run counts each lane at a stored figure, replaced here by the lane's run
    top_mw, top_corner, top_drops, counted_lane_mw = read_report(args.top)
    if counted_lane_mw is None:
        fail("the top's report does not say what power each lane counts with")
    top_added, lanes = branches("bethel_dfe", args.top, top_corner, args.out)
    if lanes != 4:
        fail("the top holds %d lanes, expected 4" % lanes)
    top_lanes_mw = top_mw + lanes * (lane_mw - counted_lane_mw)
    top_open = top_lanes_mw + top_added + lanes * lane_added

    # Scale each drop with the power, as a static drop follows the current
    rows = [
        ("dfe_lane", lane_mw, lane_mw, lane_open, lane_drops),
        ("bethel_dfe", top_mw, top_lanes_mw, top_open, top_drops),
    ]
    print("\n%-11s %10s %14s %10s %5s %9s %9s %7s" % ("level", "sign-off", "lane run", "gates open", "net",
                                                     "sign-off", "open", "limit"))
    misses = []
    for level, measured, corrected, opened, drops in rows:
        bar = limit(level)
        for net in ("VDD", "VSS"):
            scaled = drops[net] * opened / measured
            print("%-11s %7.2f mW %11.2f mW %7.2f mW %5s %8.3f%% %8.3f%% %6.2f%%"
                  % (level, measured, corrected, opened, net, drops[net], scaled, bar))
            if scaled > bar:
                misses.append("%s %s drop %.3f%% at %.2f mW is over %.2f%%" % (level, net, scaled, opened, bar))

    # Report the specification's bar too, which the levels' drops share
    worst = [1.25 * max(drops.values()) * opened / measured for _, measured, _, opened, drops in rows]
    print("at 1.25 times the all-open power: lane %.3f%%, top %.3f%%, together %.3f%% (specification: 2%%)"
          % (worst[0], worst[1], sum(worst)))
    if misses:
        for miss in misses:
            print("miss: " + miss)
        fail("the drop with every gate open does not fit")
    print("OPEN GATES PASS: both levels' drops fit their limits with every gate open")


if __name__ == "__main__":
    main()
