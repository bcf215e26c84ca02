#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time

import klayout.db  # binds the geometry types that report values return
import klayout.rdb as rdb

LIMIT = 200.0
ALLOWED = 220.0
THREADS = os.environ.get("ANTENNA_THREADS", "4")
DECKS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# The kit's deck counts a diode that only a higher metal joins, so it passes a net that is
# unprotected while its lower metals are etched. These edits make every layer's ratio count
# unless a diode is joined at or below that layer, and drop the relaxed limits with a diode.
STRICT_EDITS = [
    "-e", 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/',
    "-e", f"s|^ *script_dir = .*|script_dir = '{DECKS}'|",
]
STRICT_MARKS = ["put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})", f"script_dir = '{DECKS}'"]

LAYER_CODES = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
               "TopMetal1": "tm1", "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3",
               "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# cumulative ratio that the rule compares, from the marker's values
def ratio_tag(category):
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", category)
    if not match or match.group(2) not in LAYER_CODES:
        return None
    code = LAYER_CODES[match.group(2)]
    if match.group(1) in "be":
        return "m1_ratio" if code == "m1" else f"sum_m1_{code}"
    return "sum_v1" if code == "v1" else f"sum_v1_{code}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: antenna_strict.py GDS TOPCELL WORKDIR")
    gds, top, work = sys.argv[1:]
    if not os.path.isfile(gds):
        fail(f"missing {gds}")
    base = os.path.join(DECKS, "antenna.drc")
    if not os.path.isfile(base):
        fail(f"missing the kit's deck {base}")
    os.makedirs(work, exist_ok=True)

    # stricter deck, made afresh from the kit's
    deck = os.path.join(work, "strict.drc")
    with open(deck, "w") as stream:
        subprocess.run(["sed", *STRICT_EDITS, base], stdout=stream, check=True)
    with open(deck) as stream:
        text = stream.read()
    missing = [mark for mark in STRICT_MARKS if mark not in text]
    if missing:
        fail(f"the kit's deck no longer takes the stricter edits ({missing[0]} not in {deck})")

    # deck run
    report_path = os.path.abspath(os.path.join(work, "antenna.lyrdb"))
    log = os.path.join(work, "antenna.log")
    if os.path.exists(report_path):
        os.remove(report_path)
    start = time.time()
    with open(log, "w") as stream:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
                              "-rd", f"report={report_path}", "-rd", f"threads={THREADS}"],
                             stdout=stream, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    print(f"{gds} ({top}): stricter antenna deck, {THREADS} threads, {minutes:.1f} min, log {log}")
    if run.returncode != 0:
        fail(f"klayout stopped with status {run.returncode}, see {log}")
    if not os.path.isfile(report_path):
        fail(f"klayout wrote no report {report_path}")

    # report
    report = rdb.ReportDatabase("")
    try:
        report.load(report_path)
    except Exception as error:
        fail(f"cannot read {report_path}: {error}")
    categories = {category.name() for category in report.each_category()}
    if "Ant.i" not in categories:
        fail(f"{report_path} lacks the deck's last rule (Ant.i), so the run did not finish")
    if report.top_cell_name != top:
        fail(f"{report_path} is of {report.top_cell_name}, not {top}")

    # markers by rule, each with its ratio where the rule gives one
    markers = {}
    for item in report.each_item():
        category = report.category_by_id(item.category_id()).name()
        tag = ratio_tag(category)
        ratio = None
        where = None
        for value in item.each_value():
            if value.tag_id and report.tag_name(value.tag_id) == tag:
                ratio = value.float()
            elif value.is_polygon():
                where = value.polygon().bbox().center()
            elif value.is_box():
                where = value.box().center()
        cell = report.cell_by_id(item.cell_id()).name()
        markers.setdefault(category, []).append((ratio, cell, where))

    if not markers:
        print("PASS no antenna marker")
        return

    # Positions are in the coordinates of the cell that holds the marker. A marker in the
    # column's cell stands for every placement of the column.
    over = 0
    other = 0
    gates = {}
    for category in sorted(markers):
        found = sorted(markers[category], key=lambda marker: -marker[0] if marker[0] is not None else -float("inf"))
        ratios = [marker[0] for marker in found if marker[0] is not None]
        worst = f", worst ratio {max(ratios):.1f}" if ratios else ", no ratio given"
        print(f"{category}: {len(found)} markers{worst}")
        for ratio, cell, where in found:
            gates.setdefault(cell, set()).add(None if where is None else (round(where.x, 3), round(where.y, 3)))
            if not category.startswith("Ant.b_") or ratio is None:
                other += 1
            elif ratio > ALLOWED:
                over += 1
        for ratio, cell, where in found[:5]:
            shown = "-" if ratio is None else f"{ratio:.1f}"
            position = "" if where is None else f" at ({where.x:.2f}, {where.y:.2f})"
            print(f"  ratio {shown} in {cell}{position}")

    print("gates with markers: " + ", ".join(f"{len(places)} in {cell}" for cell, places in sorted(gates.items())))
    if over or other:
        fail(f"{over} Ant.b markers above the allowed ratio of {ALLOWED:g}, and {other} markers of other rules")
    print(f"PASS every marker is of Ant.b at a ratio of at most {ALLOWED:g} against its limit of {LIMIT:g}, which may stand")

main()
