# Usage: $PYTHON_EXE scripts/handoff_check.py HANDOFF_DIR
# HANDOFF_LEF and the other names in VIEWS can point one view at another file.

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK_TCL = ROOT / "scripts" / "handoff_check.tcl"
MEMORY_MASTERS = ("fakeram7_256x32", "fakeregfile_128x64", "fakeram_256x64")
VIEWS = {
    "HANDOFF_LEF": "eufaula_doa.lef",
    "HANDOFF_NETLIST": "eufaula_doa.v",
    "HANDOFF_SPEF": "eufaula_doa.spef",
    "HANDOFF_GDS": "eufaula_doa.gds",
    "HANDOFF_SS_LIB": "eufaula_doa_ss.lib",
    "HANDOFF_FF_LIB": "eufaula_doa_ff.lib",
    "HANDOFF_FUNC_SDC": "eufaula_doa_func.sdc",
    "HANDOFF_SHIFT_SDC": "eufaula_doa_shift.sdc",
}
TIMEOUT = 1800

# Any warning or error in a session fails its view; the tools' INFO lines can
# name files or nets that hold these words.
INFO = re.compile(r"^\[INFO ")
TROUBLE = re.compile(r"\b(warning|error)\b|\[(WARNING|ERROR|CRITICAL)|segmentation|abort|core dumped", re.I)

results = []


def report(view, ok, text):
    line = f"handoff_check {view}: {'pass' if ok else 'FAIL'}: {text}"
    print(line, flush=True)
    results.append((ok, line))


def trouble_lines(log):
    found = []
    for line in log.splitlines():
        if line.startswith("handoff_check "):
            continue
        if TROUBLE.search(line) and not INFO.match(line):
            found.append(line.strip())
    return found


def run_tool(view, tool, env, log_dir, tag=None):
    command = [tool, "-no_init", "-no_splash", "-exit"]
    if tool == "openroad":
        command += ["-threads", os.environ.get("CHECK_THREADS", "1")]
    command.append(str(CHECK_TCL))
    log_path = log_dir / f"check_{tag or view}.log"
    try:
        done = subprocess.run(command, env=env, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
        log = done.stdout + done.stderr
        status = done.returncode
    except FileNotFoundError:
        report(view, False, f"{tool} not found")
        return ""
    except subprocess.TimeoutExpired as expired:
        log = expired.stdout or ""
        if isinstance(log, bytes):
            log = log.decode(errors="replace")
        status = None
    log_path.write_text(log)
    for line in log.splitlines():
        if line.startswith("handoff_check "):
            print(line, flush=True)
            if ": FAIL: " in line or ": pass: " in line:
                results.append((": pass: " in line, line))
    if status is None:
        report(view, False, f"{tool} timed out after {TIMEOUT} s, see {log_path}")
    elif status != 0:
        report(view, False, f"{tool} exited with {status}, see {log_path}")
    elif not re.search(rf"^handoff_check {view}\b[^:]*: pass: ", log, re.M):
        report(view, False, f"no result from {tool}, see {log_path}")
    problems = trouble_lines(log)
    report(tag.replace("_", " ") if tag else view, not problems, f"{len(problems)} warnings or errors in {log_path}")
    for line in problems[:10]:
        print(f"  {line}")
    return log


def check_gds(path, lef_size):
    if not path.is_file() or path.stat().st_size == 0:
        report("gds", False, f"{path} is missing or empty")
        return []
    try:
        import klayout.db as kdb
    except ImportError:
        report("gds", False, "the klayout module is missing; run with $PYTHON_EXE")
        return []
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except Exception as error:  # KLayout raises RuntimeError with the reader's message
        report("gds", False, f"KLayout cannot read {path}: {error}")
        return []
    tops = [cell.name for cell in layout.top_cells()]
    report("gds", tops == ["eufaula_doa"], f"top cells {', '.join(tops) or 'none'}")
    if "eufaula_doa" not in tops:
        return []
    top = layout.cell("eufaula_doa")
    box = top.dbbox()
    if lef_size:
        width, height = lef_size
        inside = box.left >= -1e-3 and box.bottom >= -1e-3 and box.right <= width + 1e-3 and box.top <= height + 1e-3
        report("gds", inside, f"extent {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um, "
               f"outline {width:.3f} x {height:.3f} um")
    else:
        report("gds", False, "no outline from the abstract to compare the extent with")

    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    memories = {name: counts.get(name, 0) for name in MEMORY_MASTERS}
    empty = [name for name in MEMORY_MASTERS if name in counts and layout.cell(name).is_empty()]
    report("gds", sum(memories.values()) == 10,
           "memories " + ", ".join(f"{count} {name}" for name, count in memories.items()) + " as references")
    cells = len([name for name in counts if name not in MEMORY_MASTERS])
    report("gds", cells > 100, f"{cells} standard cell types placed, {sum(counts.values())} references")
    return empty


def main():
    if len(sys.argv) != 2:
        print("usage: handoff_check.py HANDOFF_DIR", file=sys.stderr)
        return 2
    handoff_dir = Path(sys.argv[1]).resolve()
    log_dir = handoff_dir / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        report("setup", False, "FLOW_HOME is not set")
        return 1

    env = dict(os.environ)
    for name, file in VIEWS.items():
        env[name] = str(Path(os.environ.get(name, handoff_dir / file)).resolve())
        view = Path(env[name])
        if not view.is_file() or view.stat().st_size == 0:
            report("files", False, f"{view} is missing or empty")
    with tempfile.TemporaryDirectory(dir=log_dir) as scratch:
        env["HANDOFF_PORTS"] = str(Path(scratch) / "ports.txt")

        run_tool("netlist", "openroad", dict(env, HANDOFF_CHECK="netlist"), log_dir)
        lef_log = run_tool("lef", "openroad", dict(env, HANDOFF_CHECK="lef"), log_dir)
        for mode in ("func", "shift"):
            run_tool("timing", "sta", dict(env, HANDOFF_CHECK="timing", HANDOFF_MODE=mode), log_dir, f"timing_{mode}")
        figures = {}
        for corner in ("SS", "FF"):
            log = run_tool("model", "sta", dict(env, HANDOFF_CHECK="model", HANDOFF_CORNER=corner, HANDOFF_LIB=env[f"HANDOFF_{corner}_LIB"]),
                           log_dir, f"model_{corner}")
            found = re.search(r"clock to output ([-\d.]+) to ([-\d.]+) ps", log)
            if found:
                figures[corner] = float(found.group(2))

    # With both corners loaded in one session, the fast view took the slow
    # clock-to-output, so the two views must differ in the right sense.
    if len(figures) == 2:
        report("model SS and FF", figures["FF"] < figures["SS"],
               f"latest clock to output {figures['FF']:.1f} ps at FF against {figures['SS']:.1f} ps at SS")
    else:
        report("model SS and FF", False, "clock to output not read from both views")

    found = re.search(r"outline ([\d.]+) x ([\d.]+) um", lef_log)
    lef_size = (float(found.group(1)), float(found.group(2))) if found else None
    empty = check_gds(Path(env["HANDOFF_GDS"]), lef_size)
    if empty:
        note = handoff_dir / "eufaula_doa_gds.txt"
        note.write_text(
            "The GDS holds the cells " + ", ".join(empty) + " as empty structures, placed by reference under "
            "eufaula_doa.\nThe kit has no layout for these memories, so their contents must be merged from the "
            "memories' own GDS before the chip is streamed out.\n")
        print(f"handoff_check gds: {', '.join(empty)} are empty, see {note}")

    failed = [line for ok, line in results if not ok]
    (handoff_dir / "readback.txt").write_text("".join(line + "\n" for ok, line in results))
    print(f"HANDOFF {'FAIL' if failed else 'PASS'}: {len(results) - len(failed)} of {len(results)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
