#!/usr/bin/env python3
# ============================================================================
# check_scan.py
# Scan shift simulation of every chain
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8
TESTBENCH = Path(__file__).resolve().parent.parent / "tests/scan/scan_shift_tb.sv"

HEADER = re.compile(r"chain (\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
ENTRY = re.compile(r"\s*(\d+)\s+(\S+)\s+(clk|pclk)$")
LOCKUP = re.compile(r"\s*lockup\s+(\S+)\s+(clk|pclk)$")
RESULT = re.compile(r"CHAIN (\d+) listed (\d+) measured (-?\d+) shifts (\d+) stream_errors (\d+) "
                    r"first_error (-?\d+) position_errors (\d+) (PASS|FAIL)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    declared = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        entry = ENTRY.match(line)
        lockup = LOCKUP.match(line)
        if header:
            chain, length, scan_in, scan_out = (int(field) for field in header.groups())
            if chain in chains or scan_in != chain or scan_out != chain:
                raise CheckError(f"{path}:{number}: bad chain header: {line}")
            chains[chain] = []
            declared[chain] = length
            current = chain
        elif entry and current is not None:
            position = int(entry.group(1))
            if position != len(chains[current]):
                raise CheckError(f"{path}:{number}: position {position} out of order in chain {current}")
            chains[current].append(entry.group(2))
        elif lockup and current is not None:
            continue
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)} found, {CHAINS} expected")
    return chains, declared


# Escaped names reach every flop, whatever characters its name holds
def write_positions(chains, path):
    lines = [
        "// scan_positions.svh, written by scripts/check_scan.py from the chain list",
        "task automatic check_positions(input int step);",
    ]
    for chain, names in sorted(chains.items()):
        for position, name in enumerate(names):
            lines.append(f'  check_position({chain}, {position}, "{name}", dut.\\{name} .Q, step);')
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(args, chains, work):
    write_positions(chains, work / "scan_positions.svh")
    sources = [str(TESTBENCH), str(Path(args.netlist).resolve())] + [str(Path(model).resolve()) for model in args.models]
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"missing source {source}")
    source_list = work / "sources.f"
    source_list.write_text("\n".join(sources) + "\n")

    command = shlex.split(args.sim) + ["scan_shift_tb", str(source_list), str(work)]
    command += [f"+length{chain}={len(names)}" for chain, names in sorted(chains.items())]
    log_path = work / "scan_shift.log"
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation did not finish within {args.timeout} s")
    log_path.write_text(run.stdout)
    return run.returncode, run.stdout.splitlines()


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def judge(chains, declared, status, log_lines):
    results = {}
    for line in log_lines:
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = match.groups()[1:]

    rows = []
    failed = False
    for chain in range(CHAINS):
        entries = len(chains[chain])
        if chain not in results:
            rows.append((chain, declared[chain], entries, "-", "-", "-", "FAIL (no result)"))
            failed = True
            continue
        listed, measured, _, stream_errors, _, position_errors, verdict = results[chain]
        reasons = []
        if int(listed) != entries:
            reasons.append("testbench length differs from the list")
        if declared[chain] != entries:
            reasons.append("header length differs from the entries")
        if verdict != "PASS":
            reasons.append("shift")
        ok = not reasons
        failed |= not ok
        rows.append((chain, declared[chain], entries, measured, stream_errors, position_errors,
                     "PASS" if ok else "FAIL (" + ", ".join(reasons) + ")"))

    if status != 0:
        failed = True
    if not any(line.strip() == "SCAN PASS" for line in log_lines) and not failed:
        failed = True

    report = [f"{'chain':<6} {'header':>7} {'entries':>8} {'measured':>9} {'stream':>7} {'position':>9}  result"]
    for row in rows:
        report.append(f"{row[0]:<6} {row[1]:>7} {row[2]:>8} {row[3]:>9} {row[4]:>7} {row[5]:>9}  {row[6]}")
    report.append(f"simulation exit status {status}")
    report.append("check-scan: " + ("FAIL" if failed else "PASS"))
    return failed, report


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain")
    parser.add_argument("--netlist", required=True, help="stitched or final netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching stage")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--sim", required=True, help="simulation hook: TOP SOURCE_LIST INCLUDE_DIR [+ARGS]")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--timeout", type=int, default=120, help="seconds")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains, declared = read_chains(args.chains)
        status, log_lines = simulate(args, chains, work)
    except (CheckError, OSError) as error:
        print(f"check-scan: FAIL: {error}")
        return 1

    failed, report = judge(chains, declared, status, log_lines)
    for line in log_lines:
        if line.startswith("position:"):
            report.insert(-2, line)
    (work / "scan_report.txt").write_text("\n".join(report) + "\n")
    print(f"netlist {args.netlist}")
    print(f"chains  {args.chains}")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
