import argparse
import json
import os
import re
import subprocess
import sys

# the specification's threshold latency, in core cycles
LIMIT = 8

# the project's own cases that the runs of design.json leave out, played in one more case run
OWN_CASES = ["no_code_blocks"]
CASE_FOLDER = "tests/cases"

KIND_NAMES = {"survivor": "last survivor", "null": "null entry last", "empty": "no code-blocks"}

PRECINCT = re.compile(r"latency: session (\d+) precinct (\d+) count (-?\d+) kind (\w+)( late_end)? start (-?\d+) "
                      r"point (-?\d+) end (-?\d+) marker (\d+) valid (\d+) time (\d+)$")
DONE = re.compile(r"latency: done, (\d+) sessions, (\d+) precincts counted, worst (-?\d+), (\d+) open at a reset or the end, "
                  r"(\d+) cycles in PRECINCT_WAIT, (\d+) errors$")
CASE = re.compile(r"\[\d+\] case (\w+): \d+ receive lines, (\d+) precincts, (\d+) frames")


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/latency_check")
    parser.add_argument("--report", default="runs/latency_check.txt")
    parser.add_argument("--probe", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "latency_probe.sv"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"{command[0]} did not finish: {error}")
    with open(log, "w") as file:
        file.write(" ".join(command) + "\n" + result.stdout)
    return result


# the kit's SRAM models for the design's macros, and the behavioral cores that they instantiate
def sram_models(macros):
    folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = []
    for macro in macros:
        path = os.path.join(folder, f"{macro}.v")
        if not os.path.isfile(path):
            raise CannotRun(f"no model for {macro} in {folder}")
        models.append(path)
    cores = set()
    for path in list(models):
        cores.update(re.findall(r"^\s*(SRAM_\w+)\s*#", open(path).read(), re.M))
    for core in sorted(cores):
        found = [os.path.join(folder, name) for name in sorted(os.listdir(folder))
                 if name.endswith(".v") and re.search(rf"^module\s+{core}\b", open(os.path.join(folder, name)).read(), re.M)]
        if len(found) != 1:
            raise CannotRun(f"{len(found)} models define {core} in {folder}")
        models += found
    return models


# run-time copies of the kit's cell models: Verilator ignores the specify blocks that drive the flops'
# delayed inputs, so each is assigned from its pin, and it will not connect a pad's inout pin to a top
# input, so that pin becomes an input or an output after the pad's own assignment
def cell_models(work):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    stdcell = f"{flow_home}/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
    io = f"{flow_home}/platforms/ihp-sg13g2/verilog/sg13g2_io.v"
    for path in [stdcell, io]:
        if not os.path.isfile(path):
            raise CannotRun(f"cell models not found: {path}")

    def assign_delayed(match):
        names = [name.strip() for name in match.group(1).split(",")]
        return match.group(0) + "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)

    text, count = re.subn(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", assign_delayed, open(stdcell).read(), flags=re.M)
    if count == 0:
        raise CannotRun(f"no delayed flop inputs found in {stdcell}")
    cells = os.path.join(work, "sg13g2_stdcell_undelayed.v")
    with open(cells, "w") as file:
        file.write(text)

    modules = re.split(r"(?=^module\s)", open(io).read(), flags=re.M)
    for index, text in enumerate(modules):
        if re.search(r"^\s*assign\s+pad\s*=", text, re.M):
            modules[index] = text.replace("inout pad;", "output pad;")
        elif re.search(r"^\s*assign\s+\w+\s*=\s*pad\s*;", text, re.M):
            modules[index] = text.replace("inout pad;", "input pad;")
    pads = os.path.join(work, "sg13g2_io_directed.v")
    with open(pads, "w") as file:
        file.write("".join(modules))
    return [cells, pads]


def build(design, options):
    sources = design["files"] + design["bench"]["files"]
    for path in sources + [options.probe]:
        if not os.path.isfile(path):
            raise CannotRun(f"source not found: {path}")
    models = cell_models(options.work) + sram_models(design["macros"])
    image = os.path.join(options.work, "obj", "bench")
    if os.path.exists(image):
        os.remove(image)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", os.path.join(options.work, "obj"), "-o", "bench",
               "-j", str(options.jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [f"-I{path}" for path in design.get("inc", []) + design["bench"].get("inc", [])]
    command += models + sources + [options.probe]
    result = run(command, os.path.join(options.work, "build.log"), options.timeout)
    if result.returncode != 0 or not os.path.isfile(image):
        errors = [line for line in result.stdout.splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:20]))
        raise CannotRun(f"verilator failed, exit {result.returncode}, see {options.work}/build.log")
    return image


def measure(image, plusargs, name, options):
    log = os.path.join(options.work, f"{name}.log")
    result = run([image, "+verilator+seed+1"] + plusargs, log, options.timeout)
    precincts = []
    cases = {}
    case = name
    done = None
    errors = []
    for line in result.stdout.splitlines():
        match = CASE.match(line)
        if match:
            case = match.group(1)
            cases[case] = {"frames": int(match.group(3)), "counted": 0}
        match = PRECINCT.match(line)
        if match:
            values = match.groups()
            precincts.append({
                "case": case,
                "session": int(values[0]),
                "number": int(values[1]),
                "count": int(values[2]),
                "kind": values[3],
                "late": bool(values[4]),
                "point": int(values[6]),
                "end": int(values[7]),
                "marker": int(values[8]),
                "valid": int(values[9]),
            })
            if case in cases:
                cases[case]["counted"] += 1
        if line.startswith("latency: error"):
            errors.append(line[len("latency: "):])
        match = DONE.match(line)
        if match:
            done = [int(value) for value in match.groups()]
    return {"name": name, "log": log, "exit": result.returncode, "passed": "BENCH PASS" in result.stdout.splitlines(),
            "precincts": precincts, "cases": cases, "done": done, "errors": errors}


def figure(counts):
    return f"{len(counts)} ({max(counts)})" if counts else "0"


def judge(label, result):
    problems = []
    counts = [precinct["count"] for precinct in result["precincts"]]
    if result["exit"] != 0:
        problems.append(f"{label}: bench exit {result['exit']}, see {result['log']}")
    if not result["passed"]:
        problems.append(f"{label}: no BENCH PASS line, see {result['log']}")
    if result["done"] is None:
        problems.append(f"{label}: the probe gave no summary, see {result['log']}")
    elif result["done"][4] == 0:
        problems.append(f"{label}: the tracker's state never read PRECINCT_WAIT")
    if not counts:
        problems.append(f"{label}: no precinct counted, so no marker was seen")
    if result["done"] is not None and result["done"][1] != len(counts):
        problems.append(f"{label}: the probe counted {result['done'][1]} precincts and printed {len(counts)}")
    for case, figures in result["cases"].items():
        if figures["counted"] != figures["frames"]:
            problems.append(f"{label}: case {case} gives {figures['frames']} frames, {figures['counted']} precincts counted")
    problems += [f"{label}: probe {line}" for line in result["errors"][:5]]
    over = [precinct for precinct in result["precincts"] if precinct["count"] > LIMIT]
    if over:
        first = max(over, key=lambda precinct: precinct["count"])
        problems.append(f"{label}: {len(over)} of {len(counts)} precincts over {LIMIT} cycles, worst {first['count']} "
                        f"in {first['case']} precinct {first['number']} ({first['kind']}, start from the last point "
                        f"{first['point']}, start from the P_END {first['end']}, marker {first['marker']}, "
                        f"thresholds valid {first['valid']})")
    return problems


def main():
    options = arguments()
    os.makedirs(options.work, exist_ok=True)
    report = [f"Threshold latency of the RTL in {options.design}, from scripts/latency_check.py and scripts/latency_probe.sv"]
    problems = []

    def finish():
        verdict = "LATENCY CHECK FAIL" if problems else "LATENCY CHECK PASS"
        report.extend(f"FAIL: {problem}" for problem in problems)
        report.append(verdict)
        if options.report:
            os.makedirs(os.path.dirname(options.report) or ".", exist_ok=True)
            with open(options.report, "w") as file:
                file.write("\n".join(report) + "\n")
        for problem in problems:
            print(f"FAIL: {problem}")
        print(verdict)
        sys.exit(1 if problems else 0)

    if not os.path.isfile(options.design):
        problems.append(f"design description not found: {options.design}")
        report.append("")
        finish()
    design = json.load(open(options.design))
    folders = sorted({os.path.dirname(path) for path in design["files"]})
    report.append(f"RTL files: {len(design['files'])} in {', '.join(folders)}")
    report.append("")

    # the workload and case runs, at the sign-off clock
    period = next((clock["period_ns"] for clock in design.get("clocks", []) if clock["port"] == "core_clk"), None)
    runs = []
    case_runs = 0
    for entry in design["bench"]["plusargs"]:
        test = entry.split()[0]
        if test == "+test=workload":
            runs.append(("workload", entry))
        elif test == "+test=cases":
            case_runs += 1
            runs.append((f"cases {case_runs}", entry))
    if period is None or not runs:
        problems.append(f"{options.design} gives no core_clk period or no workload and case runs")
        finish()
    runs.append((f"cases {case_runs + 1}", f"+test=cases +cases={','.join(OWN_CASES)}"))

    try:
        missing = [os.path.join(CASE_FOLDER, case + suffix) for case in OWN_CASES for suffix in (".rx", ".tx", ".cfg")
                   if not os.path.isfile(os.path.join(CASE_FOLDER, case + suffix))]
        if missing:
            raise CannotRun(f"case files not found: {', '.join(missing)}")
        image = build(design, options)
        results = [(name, entry, measure(image, entry.split() + [f"+period_ns={period}"], name.replace(" ", "_"), options))
                   for name, entry in runs]
    except CannotRun as error:
        problems.append(str(error))
        finish()

    report.append(f"The count starts in the later of the cycle in which the precinct's last survivor is on the broadcast "
                  f"(or the cycle after its last code-block's null entry) and the cycle after its P_END is first offered "
                  f"or held, once the precinct before has been handed over, while the thresholds are valid, and ends in the first cycle after the marker with thr_valid "
                  f"high again. The limit is {LIMIT} cycles. Each kind of precinct is given as its number and, in "
                  f"parentheses, its worst count.")
    report.append("")
    report.append(f"{'Run':<10} {'Precincts':>9} {'Worst':>5}  {'Last survivor':>13}  {'Null entry last':>15}  "
                  f"{'No code-blocks':>14}  {'P_END after last point':>22}")
    for name, entry, result in results:
        print(f"{name}: {entry} +period_ns={period}")
        for precinct in result["precincts"]:
            point = precinct["point"] if precinct["point"] >= 0 else "none"
            print(f"  {precinct['case']} session {precinct['session']} precinct {precinct['number']}: "
                  f"{precinct['count']} cycles, {precinct['kind']}{', P_END later' if precinct['late'] else ''}, "
                  f"start from the last point {point}, start from the P_END {precinct['end']}, "
                  f"marker {precinct['marker']}, thresholds valid {precinct['valid']}")
        for line in result["errors"]:
            print(f"  {line}")

        counts = [precinct["count"] for precinct in result["precincts"]]
        kinds = [figure([precinct["count"] for precinct in result["precincts"] if precinct["kind"] == kind])
                 for kind in ("survivor", "null", "empty")]
        late = figure([precinct["count"] for precinct in result["precincts"] if precinct["late"]])
        worst = max(counts) if counts else "-"
        report.append(f"{name:<10} {len(counts):>9} {worst:>5}  {kinds[0]:>13}  {kinds[1]:>15}  {kinds[2]:>14}  {late:>22}")
        print(f"{name}: {len(counts)} precincts, worst {worst}; last survivor {kinds[0]}, null entry last {kinds[1]}, "
              f"no code-blocks {kinds[2]}, P_END after the last point {late}")
        problems += judge(name, result)

    # precincts without code-blocks, each with the precinct before it
    empty = []
    for name, _, result in results:
        before = None
        for precinct in result["precincts"]:
            if precinct["kind"] == "empty" and before is not None and before["session"] == precinct["session"] \
                    and before["number"] == precinct["number"] - 1:
                empty.append((name, precinct, before))
            before = precinct
    report.append("")
    report.append("Each precinct without code-blocks is listed with the kind of the precinct before it and the cycles "
                  "from that precinct's new thresholds to the start of its own count, which is 1 when its P_END was "
                  "already waiting for them.")
    report.append("")
    report.append(f"{'Run':<10} {'Case':<16} {'Precinct':>8}  {'After':<15}  {'From its thresholds':>19}  {'Count':>5}")
    for name, precinct, before in empty:
        report.append(f"{name:<10} {precinct['case']:<16} {precinct['number']:>8}  {KIND_NAMES[before['kind']]:<15}  "
                      f"{precinct['end'] - before['valid']:>19}  {precinct['count']:>5}")
    if not any(before["kind"] != "empty" for _, _, before in empty):
        problems.append("no precinct without code-blocks follows one with code-blocks")
    if not any(before["kind"] == "empty" for _, _, before in empty):
        problems.append("no precinct without code-blocks follows another without code-blocks")
    report.append("")
    report.append(f"Each run starts with +verilator+seed+1 and ends with +period_ns={period}:")
    report.extend(f"{name:<10} {entry}" for name, entry in runs)
    report.append("")
    finish()


if __name__ == "__main__":
    main()
