#!/usr/bin/env python3
import csv
import glob
import os
import re
import sys

LIMIT_PCT = 3.0
TYPICAL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def supply_volts():
    path = os.path.join(os.environ["PDK_ROOT"], TYPICAL_LIBERTY)
    with open(path) as stream:
        match = re.search(r'\bnom_voltage\s*:\s*"?([\d.]+)', stream.read())
    if not match:
        sys.exit(f"FAIL {path} states no nom_voltage")
    return float(match[1])


def rails(folder):
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "ir", "*.voltage.csv"))):
        with open(path) as stream:
            rows = [(row["Instance"].replace("\\", ""), float(row["Voltage"])) for row in csv.DictReader(stream)]
        if rows:
            found[os.path.basename(path)[:-len(".voltage.csv")]] = rows
    return found


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "build/signoff"
    volts = supply_volts()
    array = rails(os.path.join(root, "array"))
    column = rails(os.path.join(root, "column"))
    if not array or not column:
        sys.exit(f"FAIL no ir results under {root}/array/ir or {root}/column/ir")
    if array.keys() != column.keys():
        sys.exit(f"FAIL the levels have different rails: array {sorted(array)}, column {sorted(column)}")

    # A rail near the supply is a power rail, and one near zero is a ground rail.
    failures = 0
    limit_mv = 1e3 * volts * LIMIT_PCT / 100
    print(f"{'rail':6} {'array at columns':>17} {'column':>8} {'sum':>8} {'limit':>8}")
    for rail in sorted(array):
        level = sum(value for _, value in array[rail]) / len(array[rail])
        reference = volts if level > volts / 2 else 0.0
        at_pins = [abs(value - reference) for name, value in array[rail] if re.match(r"u_column_\d+$", name)]
        if not at_pins:
            print(f"FAIL {rail}: the array's results hold no column supply pin")
            failures += 1
            continue
        inside = max(abs(value - reference) for _, value in column[rail])
        total_mv = 1e3 * (max(at_pins) + inside)
        result = "FAIL" if total_mv > limit_mv else "pass"
        failures += total_mv > limit_mv
        print(f"{rail:6} {1e3 * max(at_pins):14.2f} mV {1e3 * inside:5.2f} mV {total_mv:5.2f} mV {limit_mv:5.2f} mV"
              f"  {100 * total_mv / (1e3 * volts):.2f}% {result}")
    if failures:
        sys.exit(f"FAIL summed static drop over {LIMIT_PCT:g}% on {failures} rails")
    print(f"PASS summed static drop within {LIMIT_PCT:g}% on every rail")


main()
