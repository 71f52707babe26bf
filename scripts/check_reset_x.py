#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py
# Four-state reset simulation of RTL or netlist
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ORDERS = ("together", "clk_late", "pclk_late")
TESTBENCH = Path(__file__).resolve().parent.parent / "tests/reset_x/reset_x_tb.sv"

SUMMARY = re.compile(r"RESET_X order (\S+) changes (\d+) unknowns (\d+) reads_failed (\d+)$")
STATUS_READ = re.compile(r"read: STATUS at .* prdata (\S+) pslverr (\S+)")


class CheckError(Exception):
    pass


def simulate(args, order, work):
    sources = [str(TESTBENCH)] + [str(Path(source).resolve()) for source in args.sources + args.models]
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"missing source {source}")
    source_list = work / "sources.f"
    source_list.write_text("\n".join(sources) + "\n")

    command = shlex.split(args.sim) + ["reset_x_tb", str(source_list), str(work), f"+order={order}"]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{order}: simulation did not finish within {args.timeout} s")
    (work / f"{order}.log").write_text(run.stdout)
    return run.returncode, run.stdout.splitlines()


# A run passes only on its own summary line, a pass line and exit status 0
def judge(order, status, lines):
    summary = None
    passed = False
    status_read = "-"
    first_unknown = ""
    for line in lines:
        line = line.strip()
        match = SUMMARY.match(line)
        if match and match.group(1) == order:
            summary = match
        if line == "RESET_X PASS":
            passed = True
        read = STATUS_READ.match(line)
        if read:
            status_read = f"{read.group(1)}/{read.group(2)}"
        if line.startswith("unknown:") and not first_unknown:
            first_unknown = line[len("unknown:"):].strip()
    if summary is None:
        return (order, "-", "-", "-", status_read, f"FAIL (no summary, exit status {status})"), True
    ok = passed and status == 0 and int(summary.group(3)) == 0 and int(summary.group(4)) == 0
    verdict = "PASS" if ok else "FAIL" + (f" ({first_unknown})" if first_unknown else "")
    return (order, summary.group(2), summary.group(3), summary.group(4), status_read, verdict), not ok


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation")
    parser.add_argument("--label", required=True, help="name of the design in the report")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL files or a netlist")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--sim", required=True, help="simulation hook: TOP SOURCE_LIST INCLUDE_DIR [+ARGS]")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--orders", nargs="+", default=list(ORDERS), choices=ORDERS)
    parser.add_argument("--timeout", type=int, default=60, help="seconds a run")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rows = []
    failed = False
    for order in args.orders:
        try:
            status, lines = simulate(args, order, work)
        except (CheckError, OSError) as error:
            rows.append((order, "-", "-", "-", "-", f"FAIL ({error})"))
            failed = True
            continue
        row, row_failed = judge(order, status, lines)
        rows.append(row)
        failed |= row_failed

    report = [f"{'design':<15} {'order':<10} {'changes':>8} {'unknowns':>9} {'bad reads':>10} "
              f"{'STATUS/pslverr':>15}  result"]
    for row in rows:
        report.append(f"{args.label:<15} {row[0]:<10} {row[1]:>8} {row[2]:>9} {row[3]:>10} {row[4]:>15}  {row[5]}")
    report.append(f"check-reset-x {args.label}: " + ("FAIL" if failed else "PASS"))
    (work / "reset_x_report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
