# Usage: python3 scripts/integration_tables.py --run NAME --report report.json --checks DIR --handoff DIR
#          [--update doc/integration.rst]

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


class Missing(Exception):
    pass


def need(pattern, text, where, flags=0):
    found = re.search(pattern, text, flags)
    if not found:
        raise Missing(f"{where}: no line matches {pattern!r}")
    return found


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} is missing or empty")
    return path.read_text()


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


def clock_table(run, checks):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = Path(checks) / "clock" / f"{mode}_{corner}.log"
            text = read(path)
            insertion = need(r"insertion ([\d.]+) ps at", text, path)
            skew = need(r"skew ([\d.]+) ps over", text, path)
            taps = need(r"\d+ taps arrive from [\d.]+ to [\d.]+ ps, spread ([\d.]+) ps", text, path)
            slew = need(r"(pass|FAIL): slew ([\d.]+) ps at (\S+), worst of \d+ clock pins, (\d+) over 60 ps", text, path)
            ports = need(r"\d+ port registers, worst ([-+\d.]+) ps from the mean ([\d.]+) ps", text, path)
            over = int(slew.group(4))
            rows.append([mode, corner, insertion.group(1), skew.group(1), taps.group(1),
                         f"{slew.group(2)}{f' ({over} pins over 60)' if over else ''}",
                         ports.group(2), ports.group(1)])
    return table(f"Clock tree, ``scripts/clock_report.tcl`` on run {run} (ps)",
                 ["Mode", "Corner", "Insertion", "Skew", "Tap spread", "Largest clock-pin slew", "Mean arrival",
                  "Port registers from the mean"], rows, [8, 8, 10, 8, 9, 22, 10, 14])


def slice_table(run, checks):
    path = Path(checks) / "slice_table.log"
    text = read(path)
    rows = []
    for kind, index, count, columns, per_column, worst in re.findall(
            r"^slice_table: (lane|accumulator) (\d+), (\d+) registers in (\d+) columns, at most (\d+) a column, "
            r"largest displacement ([\d.]+) um$", text, re.M):
        rows.append([f"{'Lane' if kind == 'lane' else 'Accumulator bank'} {index}", count, columns, per_column, worst])
    array = need(r"^slice_table: array, (\d+) registers in (\d+) columns, (\d+) to (\d+) a column$", text, path, re.M)
    if not rows or "FAIL" in text:
        raise Missing(f"{path}: no lane or bank figures, or a failure")
    rows.append(["Whole array", array.group(1), array.group(2), f"{array.group(3)} to {array.group(4)}",
                 max(row[4] for row in rows)])
    return table(f"Bit-slice registers, ``scripts/slice_table.tcl`` on run {run}",
                 ["Row", "Registers", "Columns", "Registers a column", "Largest displacement (um)"], rows,
                 [30, 14, 14, 20, 22])


def scan_table(run, checks):
    chains = read(Path(checks) / "scan" / "chains.log")
    shift = read(Path(checks) / "scan" / "scan.log")
    found = re.findall(r"^scan_chains: chain (\d+), (\d+) flops, (inverting|not inverting)$", chains, re.M)
    compared = {chain: (bits, wrong) for chain, bits, wrong in re.findall(
        r"^scan_shift: chain (\d+), \d+ flops, (\d+) bits compared, (\d+) wrong$", shift, re.M)}
    if not found or "SCAN PASS" not in shift:
        raise Missing(f"{checks}/scan: no chains or no SCAN PASS")
    rows = []
    for chain, length, polarity in found:
        if chain not in compared:
            raise Missing(f"{checks}/scan/scan.log: chain {chain} was not shifted")
        bits, wrong = compared[chain]
        rows.append([f"``scan_in[{chain}]`` to ``scan_out[{chain}]``", length, polarity, f"{bits} bits, {wrong} wrong"])
    return table(f"Scan chains, ``scripts/scan_chains.tcl`` and ``scripts/scan_shift.sh`` on run {run}",
                 ["Chain", "Flops", "Polarity", "Shift simulation"], rows, [36, 12, 18, 34])


def supply_table(run, report, lef):
    _, _, pins = pin_table.read_lef(lef)
    items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    rows = []
    for rail in ("VDD", "VSS"):
        pin = next((pin for pin in pins if pin["name"] == rail), None)
        if pin is None or f"drop/{rail}" not in items:
            raise Missing(f"no {rail} pin in {lef} or no drop/{rail} in the report")
        widths = sorted({round(box[2] - box[0], 3) for box in pin["boxes"]})
        drop = need(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                    items[f"drop/{rail}"]["text"], f"drop/{rail}")
        rows.append([rail, ", ".join(pin["layers"]), f"{len(pin['boxes'])} straps, {' and '.join(map(str, widths))} um wide",
                     f"{float(drop.group(1)):.2f}% ({drop.group(3)} mV)", drop.group(2) + "%",
                     f"{drop.group(4)} at {drop.group(5)}, {drop.group(6)}"])
    return table(f"Supply pins and static IR drop, sign-off of run {run} (estimate)",
                 ["Rail", "Layer", "Pins", "Drop", "Limit", "Worst instance (um)"], rows, [8, 8, 26, 18, 8, 32])


def power_table(run, report):
    figures = report["figures"]
    total = need(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)",
                 next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"), "power")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            raise Missing(f"report.json has no figure {key}")
    # The memories' stated power is in the total and in the memories' group,
    # but in none of the Liberty kinds.
    stated = figures["power_mw"] - figures["internal_power_mw"] - figures["switching_power_mw"] - \
        figures["leakage_power_mw"]
    rows = [["By group", label, f"{figures[key]:.2f}"] for key, label in (
        ("clock_power_mw", "Clock network"), ("sequential_power_mw", "Registers"),
        ("combinational_power_mw", "Logic"), ("macro_power_mw", "Memories"))]
    rows += [["By kind", label, f"{figures[key]:.2f}"] for key, label in (
        ("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"), ("leakage_power_mw", "Leakage"))]
    rows.append(["By kind", "Stated for the memories", f"{stated:.2f}"])
    rows.append(["Total", "", f"{figures['power_mw']:.2f}"])
    return table(f"Power at {total.group(4)} in mode {total.group(3)} on the bench run ``+{total.group(2)}``, "
                 f"sign-off of run {run} (mW, estimate)", ["Split", "Part", "Power"], rows, [20, 40, 20])


def slack_table(run, report):
    figures = report["figures"]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup, hold = f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns"
            if setup not in figures or hold not in figures:
                raise Missing(f"report.json has no {setup} or {hold}")
            rows.append([mode, corner, f"{1000 * figures[setup]:+.1f}", f"{1000 * figures[hold]:+.1f}"])
    return table(f"Worst slack, sign-off of run {run} (ps)", ["Mode", "Corner", "Setup", "Hold"], rows, [15, 15, 20, 20])


def view_table(run, handoff):
    rows = []
    for corner in ("SS", "FF"):
        path = Path(handoff) / "logs" / f"check_model_{corner}.log"
        text = read(path)
        found = need(r"clock to output ([-\d.]+) to ([-\d.]+) ps, input setup ([-\d.]+) ps, input hold ([-\d.]+) ps",
                     text, path)
        library = read(Path(handoff) / f"eufaula_doa_{corner.lower()}.lib")
        tree = {kind: need(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) {{\s*values\(\"([-\d.]+)\"\)",
                           library, corner).group(1) for kind in ("min", "max")}
        rows.append([corner, f"{float(tree['min']):.1f} to {float(tree['max']):.1f}",
                     f"{found.group(1)} to {found.group(2)}", found.group(3), found.group(4)])
    return table(f"Timing views, read back in OpenSTA, run {run} (ps, estimate)",
                 ["Corner", "Clock tree path at ``clk``", "Clock to output", "Largest input setup",
                  "Largest input hold"], rows, [10, 22, 22, 18, 18])


def readback_table(run, handoff):
    path = Path(handoff) / "readback.txt"
    views = {}
    for line in read(path).splitlines():
        found = re.fullmatch(r"handoff_check (.+?): (pass|FAIL): (.+)", line)
        if not found:
            raise Missing(f"{path}: cannot read {line!r}")
        view, result, text = found.groups()
        if re.fullmatch(r"0 warnings or errors in \S+", text):
            text = "no warning or error"
        entry = views.setdefault(view, {"failed": 0, "texts": []})
        entry["failed"] += result == "FAIL"
        entry["texts"].append(text.replace(str(Path(handoff).resolve()) + "/", ""))
    if not views:
        raise Missing(f"{path} holds no result")
    rows = [[view, "FAIL" if entry["failed"] else "pass",
             ". ".join(text[0].upper() + text[1:] for text in entry["texts"]) + "."]
            for view, entry in views.items()]
    return table(f"Read-back of the views, ``scripts/handoff_check.py`` on run {run}", ["Check", "Result", "Findings"],
                 rows, [20, 8, 72])


def budget_table():
    limits = tomllib.loads(read(ROOT / "signoff" / "eufaula_doa.limits.toml"))
    config = tomllib.loads(read(ROOT / "signoff" / "eufaula_doa.toml"))
    periods = {clock["modes"][0]: 1000 * clock["period_ns"] for clock in limits["timing"]["clock"]}
    rows = []
    for port in limits["timing"]["port"] + config["timing"]["port"]:
        names = ", ".join(f"``{name}``" for name in port["name"])
        for mode in port.get("modes", MODES):
            if "input_ns" in port:
                low, high = (1000 * value for value in port["input_ns"])
            elif "input_pct" in port:
                low, high = (periods[mode] * value / 100 for value in port["input_pct"])
            else:
                continue
            late = f"{high:.1f}".removesuffix(".0")
            rows.append([names, mode, f"{periods[mode]:.0f}", f"{low:g} to {late}", f"{late}, no hold after {low:g}",
                         f"{port['driver']}, {port['load_ff']:g} fF"])
    rows.sort(key=lambda row: (MODES.index(row[1]), row[0]))
    return table("Port budgets from the mean clock arrival (ps), from the sign-off limits",
                 ["Ports", "Mode", "Period", "Inputs reach the pin", "Outputs leave to the capturing register",
                  "Driver and load"], rows, [20, 8, 8, 16, 24, 24])


def replace(document, block):
    title = block.splitlines()[0]
    key = re.sub(r"\(.*", "", title).split(",")[0].strip()
    lines = document.splitlines()
    for start, line in enumerate(lines):
        if line.startswith(".. list-table::") and re.sub(r"\(.*", "", line).split(",")[0].strip() == key:
            end = start + 1
            while end < len(lines) and (not lines[end].strip() or lines[end].startswith("   ")):
                end += 1
            while lines[end - 1].strip() == "":
                end -= 1
            return "\n".join(lines[:start] + block.splitlines() + lines[end:]) + "\n"
    raise Missing(f"no table '{key}' in the document")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--update")
    args = parser.parse_args()
    try:
        report = json.loads(read(args.report))
        blocks = [
            pin_table.pin_table(Path(args.handoff) / "eufaula_doa.lef", args.run),
            clock_table(args.run, args.checks),
            slice_table(args.run, args.checks),
            supply_table(args.run, report, Path(args.handoff) / "eufaula_doa.lef"),
            power_table(args.run, report),
            slack_table(args.run, report),
            view_table(args.run, args.handoff),
            readback_table(args.run, args.handoff),
            budget_table(),
            scan_table(args.run, args.checks),
        ]
        if args.update:
            document = read(args.update)
            for block in blocks:
                document = replace(document, block)
            Path(args.update).write_text(document)
        else:
            print("\n\n".join(blocks))
    except (Missing, KeyError, StopIteration, json.JSONDecodeError) as error:
        sys.exit(f"integration_tables: FAIL: {error}")


if __name__ == "__main__":
    main()
