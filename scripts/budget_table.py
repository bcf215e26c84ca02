import argparse
import re
import sys

# The first set, by the port group of the column constraints, as the specification's
# Port budgets section gives it. The feedthrough is under the name of its input bus.
FIRST_SET = {
    "lane_inputs": 5.5,
    "lane_outputs": 6.5,
    "south_inputs": 4.22,
    "south_outputs": 4.22,
    "test_inputs": 4.22,
    "test_outputs": 4.22,
    "win_w_in": 1.4,
    "win_e_in": 1.4,
}

parser = argparse.ArgumentParser(description="write the column's port budgets as a reStructuredText table")
parser.add_argument("func_sdc")
parser.add_argument("shift_sdc")
parser.add_argument("output")
args = parser.parse_args()

QUERY = r"\[(?:get_ports \{[^}]*\}|all_inputs[^\]]*|all_outputs[^\]]*)\]"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def ports_of(query):
    match = re.fullmatch(r"\[get_ports \{([^}]*)\}\]", query)
    if match:
        return ", ".join(port.removesuffix("[*]") for port in match.group(1).split())
    return "every input" if "all_inputs" in query else "every output"


def budgets(path):
    with open(path) as handle:
        text = handle.read()
    period = re.search(r"create_clock -name core_clk -period (\S+)", text)
    uncertainty = re.search(r"set_clock_uncertainty -setup (\S+)", text)
    if not period or not uncertainty:
        fail(f"{path} has no core_clk period or setup uncertainty")
    usable = float(period.group(1)) - float(uncertainty.group(1))
    groups = {name: query for name, query in re.findall(rf"set (\w+) ({QUERY})", text)}
    rows = []
    delays = {}
    for direction, value, target in re.findall(rf"set_(input|output)_delay \S+ -max (\S+) (\$\w+|{QUERY})", text):
        name = target[1:] if target.startswith("$") else target
        if name not in groups and not target.startswith("["):
            fail(f"{path} sets a delay on ${name}, which it does not define")
        query = groups.get(name, target)
        delays[(direction, name)] = float(value)
        rows.append((name, ports_of(query), f"{direction} delay", float(value), usable - float(value)))
    pattern = r"set_max_delay (?:\[expr \{)?([\d.]+)[^\n]*? -from \[get_ports \{(\w+)\[\*\]\}\] -to \[get_ports \{(\w+)\[\*\]\}\]"
    for total, source, target in re.findall(pattern, text):
        into = [value for (direction, name), value in delays.items() if direction == "input" and source in groups.get(name, "")]
        out = [value for (direction, name), value in delays.items() if direction == "output" and target in groups.get(name, "")]
        if len(into) != 1 or len(out) != 1:
            fail(f"{path} bounds {source} to {target}, but not exactly one budget is on each end")
        feedthrough = float(total) - into[0] - out[0]
        rows.append((source, f"{source} to {target}", "feedthrough", feedthrough, feedthrough))
    if not rows:
        fail(f"{path} has no port budget")
    return usable, rows


def table(header, lines):
    widths = [max(len(str(line[index])) for line in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(f"{field:<{width}}" for field, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(f"{field:<{width}}" for field, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(out + [rule])


usable, func_rows = budgets(args.func_sdc)
lines = []
for name, ports, kind, value, left in func_rows:
    if name not in FIRST_SET:
        fail(f"{args.func_sdc} has a group {name} that the first set does not have")
    lines.append([ports, kind, f"{FIRST_SET[name]:.2f}", f"{value:.2f}", f"{left:.2f}"])
func_table = table(["Ports", "Budget", "First set (ns)", "Second set (ns)", "Left for the column (ns)"], lines)

shift_usable, shift_rows = budgets(args.shift_sdc)
shift_table = table(["Ports", "Budget", "Tester (ns)", "Left for the column (ns)"],
                    [[ports, kind, f"{value:.2f}", f"{left:.2f}"] for name, ports, kind, value, left in shift_rows])

with open(args.output, "w") as handle:
    handle.write(f"""Column port budgets
===================

Written by ``scripts/budget_table.py`` from ``{args.func_sdc}``
and ``{args.shift_sdc}``. Every budget counts from the mean clock
arrival at the registers. The constraints hold the second set, which replaced
the first. What is left for the column is the usable period ({usable:.2f} ns in
func, {shift_usable:.2f} ns in shift) less the budget outside, and for a
feedthrough the bound itself. A later row replaces an earlier one on the ports
that both name.

Functional mode
---------------

{func_table}

Shift mode
----------

{shift_table}
""")
print(f"budget table in {args.output}: {len(func_rows)} rows in func, {len(shift_rows)} in shift")
