import argparse
import json
import os
import re
import sys

import latency_check

# cases of the bench that design.json's runs leave out while they fail, played here alone
CASES = ["short_precincts"]

CASE = re.compile(r"\[\d+\] case (\w+): \d+ receive lines, (\d+) precincts, (\d+) frames")
STATUS = re.compile(r"\[\d+\] status after (\w+): flags (\w+) dropped (\d+) packets (\d+)")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--work", default="build/stream_check")
    parser.add_argument("--report", default="runs/stream_check.txt")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def main():
    options = arguments()
    options.probe = os.path.join(os.path.dirname(os.path.abspath(__file__)), "latency_probe.sv")
    os.makedirs(options.work, exist_ok=True)
    cases = [case for case in options.cases.split(",") if case]
    report = [f"Cases played at the full input rate on the RTL in {options.design}, from scripts/stream_check.py: {', '.join(cases)}"]
    problems = []

    def finish():
        verdict = "STREAM CHECK FAIL" if problems else "STREAM CHECK PASS"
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

    if not os.path.isfile(options.design) or not cases:
        problems.append(f"no design description at {options.design}, or no case named")
        finish()
    design = json.load(open(options.design))
    period = next((clock["period_ns"] for clock in design.get("clocks", []) if clock["port"] == "core_clk"), None)
    if period is None:
        problems.append(f"{options.design} gives no core_clk period")
        finish()

    plusargs = ["+test=cases", f"+cases={','.join(cases)}", f"+period_ns={period}"]
    try:
        missing = [os.path.join("tests", "cases", case + suffix) for case in cases for suffix in (".rx", ".tx", ".cfg")
                   if not os.path.isfile(os.path.join("tests", "cases", case + suffix))]
        if missing:
            raise latency_check.CannotRun(f"case files not found: {', '.join(missing)}")
        image = latency_check.build(design, options)
        log = os.path.join(options.work, "cases.log")
        result = latency_check.run([image, "+verilator+seed+1"] + plusargs, log, options.timeout)
    except latency_check.CannotRun as error:
        problems.append(str(error))
        finish()

    lines = result.stdout.splitlines()
    played = {match.group(1): match.groups()[1:] for match in map(CASE.match, lines) if match}
    status = {match.group(1): match.groups()[1:] for match in map(STATUS.match, lines) if match}
    errors = [line for line in lines if "ERROR" in line]
    report.append(f"Run: {os.path.basename(image)} +verilator+seed+1 {' '.join(plusargs)}")
    report.append("")
    report.append(f"{'Case':<18} {'Precincts':>9} {'Frames due':>10} {'Frames sent':>11} {'Words dropped':>13}")
    for case in cases:
        if case not in played or case not in status:
            problems.append(f"case {case} was not played to its end, see {log}")
            report.append(f"{case:<18} {'-':>9} {'-':>10} {'-':>11} {'-':>13}")
            continue
        precincts, frames = played[case]
        flags, dropped, packets = status[case]
        report.append(f"{case:<18} {precincts:>9} {frames:>10} {packets:>11} {dropped:>13}")
        if int(dropped) != 0:
            problems.append(f"case {case}: {dropped} words dropped")
    report.append("")
    if errors:
        report.append(f"The bench's first error lines ({len(errors)} in all):")
        report.extend(errors[:6])
        report.append("")
    if result.returncode != 0 or "BENCH PASS" not in lines:
        problems.append(f"the bench run did not pass (exit {result.returncode}), see {log}")
    finish()


if __name__ == "__main__":
    main()
