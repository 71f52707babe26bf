#!/usr/bin/env python3
# ============================================================================
# eco_mutants.py
# Mutants of the CR-1 logic against the patched testbench
# ============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
UNMUTATED = "unmutated"

NAME        = re.compile(r"[a-z][a-z0-9_]*$")
ROW         = re.compile(r"(\S+)\s+(\S+)\s+(\S+)\s+(\".*)$")
BENCH_PASS  = re.compile(r"BENCH PASS$")
BENCH_FAIL  = re.compile(r"BENCH FAIL: \d+ errors$")
BENCH_ERROR = re.compile(r"ERROR [0-9.]+ ns: (.*)$")
SIM_ERROR   = re.compile(r"\berror\b|^FATAL", re.IGNORECASE)


class CheckError(Exception):
    pass


# Paths in the project are given from its root, where every run starts
def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# ----------------------------------------------------------------------------
# Design and mutant table
# ----------------------------------------------------------------------------
def read_design(path):
    design = json.loads(path.read_text())
    rtl = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    runs = [arg[len("+test="):] for arg in design["bench"]["plusargs"] if arg.startswith("+test=")]
    missing = [str(source) for source in rtl + bench if not source.is_file()]
    if missing:
        raise CheckError("missing sources of the patched design: " + " ".join(missing))
    return rtl, bench, design["bench"]["top"], runs


# The two texts are JSON strings, read one after the other
def read_texts(text, where):
    decoder = json.JSONDecoder()
    try:
        original, end = decoder.raw_decode(text)
        rest = text[end:].lstrip()
        replacement, end = decoder.raw_decode(rest)
    except json.JSONDecodeError as error:
        raise CheckError(f"{where}: original and replacement are not two JSON strings ({error})")
    if rest[end:].strip() or not isinstance(original, str) or not isinstance(replacement, str):
        raise CheckError(f"{where}: original and replacement are not two JSON strings")
    return original, replacement


def read_mutants(path, rtl, known_runs):
    files = {source.name: source for source in rtl}
    mutants = []
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        where = f"{path}:{number}"
        try:
            row = ROW.match(line.strip())
            if not row:
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
            name, file_name, run_list, texts = row.groups()
            original, replacement = read_texts(texts, where)
            runs = run_list.split(",")

            if not NAME.match(name) or name == UNMUTATED:
                raise CheckError(f"{where}: bad mutant name {name}")
            if name in (mutant["name"] for mutant in mutants):
                raise CheckError(f"{where}: mutant {name} is listed twice")
            if file_name not in files:
                raise CheckError(f"{where}: {file_name} is no file of the patched RTL")
            unknown = [run for run in runs if run not in known_runs]
            if unknown:
                raise CheckError(f"{where}: unknown runs {','.join(unknown)}")
            if not original or original == replacement:
                raise CheckError(f"{where}: the replacement of {name} equals its original")
            count = files[file_name].read_text().count(original)
            if count != 1:
                raise CheckError(f"{where}: the original of {name} occurs {count} times in "
                                 f"{shown(files[file_name])}, exactly once expected")
            mutants.append({"name": name, "file": file_name, "runs": runs,
                            "original": original, "replacement": replacement})
        except CheckError as error:
            problems.append(str(error))
    if problems:
        raise CheckError("\n".join(problems))
    if not mutants:
        raise CheckError(f"{path}: no mutant listed")
    return mutants


# Survivors that no test can kill, each with the reason, one a line
def read_survivors(path, mutants):
    survivors = {}
    if path is None:
        return survivors
    names = {mutant["name"] for mutant in mutants}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        where = f"{path}:{number}"
        if len(fields) < 2 or not fields[1].strip():
            problems.append(f"{where}: a survivor needs a name and a reason")
        elif fields[0] not in names:
            problems.append(f"{where}: {fields[0]} is no mutant of the table")
        elif fields[0] in survivors:
            problems.append(f"{where}: survivor {fields[0]} is listed twice")
        else:
            survivors[fields[0]] = fields[1].strip()
    if problems:
        raise CheckError("\n".join(problems))
    return survivors


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# A copy of the patched RTL in the mutant's own folder, with the one
# replacement applied, and the source list of its runs
def prepare(work, mutant, rtl, bench, models):
    folder = work / mutant["name"]
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    sources = []
    for source in rtl:
        copy = folder / "rtl" / source.name
        text = source.read_text()
        if source.name == mutant.get("file"):
            if text.count(mutant["original"]) != 1:
                raise CheckError(f"the original of {mutant['name']} no longer occurs exactly once in {shown(source)}")
            text = text.replace(mutant["original"], mutant["replacement"])
        copy.write_text(text)
        sources.append(copy)
    source_list = folder / "sources.f"
    source_list.write_text("\n".join(shown(path) for path in sources + bench + models) + "\n")
    return folder, source_list


# Outcome of one run: pass, killed or error, with a detail from the log.
# Killed needs the bench's own verdict, so a run that does not compile,
# crashes or stops on a simulator error is an error.
def judge(status, text):
    lines = [line.strip() for line in text.splitlines()]
    passed = any(BENCH_PASS.match(line) for line in lines)
    failed = any(BENCH_FAIL.match(line) for line in lines)
    errors = [match.group(1) for match in map(BENCH_ERROR.match, lines) if match]
    if status == 0 and passed and not failed and not errors:
        return "pass", ""
    if status != 0 and failed and errors and not passed:
        return "killed", errors[0]
    reason = next((line for line in lines if SIM_ERROR.search(line)), None)
    reason = reason or next((line for line in reversed(lines) if line), "no output")
    return "error", f"exit status {status}, no verdict of the bench: {reason}"


def simulate(args, top, folder, source_list, run):
    log = folder / f"{run}.log"
    command = shlex.split(args.sim) + [top, shown(source_list), shown(folder), f"+test={run}"]
    environment = dict(os.environ, SIM_THREADS=str(args.threads))
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "error", f"timed out after {args.timeout} s"
    return judge(status, log.read_text(errors="replace"))


# The runs of one mutant in order, up to the first that kills it
def try_mutant(args, top, rtl, bench, models, mutant):
    started = time.monotonic()
    result = {"name": mutant["name"], "file": mutant.get("file", "-"), "outcome": "survived", "run": "",
              "detail": "", "tried": []}
    try:
        folder, source_list = prepare(args.work, mutant, rtl, bench, models)
        for run in mutant["runs"]:
            outcome, detail = simulate(args, top, folder, source_list, run)
            result["tried"].append(run)
            if outcome != "pass":
                result.update(outcome=outcome, run=run, detail=detail)
                break
    except (CheckError, OSError) as error:
        result.update(outcome="error", detail=str(error))
    if result["outcome"] == "survived":
        result["detail"] = "passed " + ", ".join(result["tried"])
    result["seconds"] = time.monotonic() - started
    return result


# The unmutated RTL, each run on its own so that they spread over the jobs
def try_unmutated(args, top, rtl, bench, models, runs):
    folder, source_list = prepare(args.work, {"name": UNMUTATED}, rtl, bench, models)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda run: simulate(args, top, folder, source_list, run), runs))
    return list(zip(runs, outcomes))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def clip(text, width=100):
    return text if len(text) <= width else text[:width - 3] + "..."


def table(results):
    lines = [f"{'mutant':<26} {'file':<20} {'killed by':<10} {'seconds':>7}  first message"]
    for result in results:
        killed_by = result["run"] if result["outcome"] == "killed" else result["outcome"]
        lines.append(f"{result['name']:<26} {result['file']:<20} {killed_by:<10} {result['seconds']:>7.1f}  "
                     f"{clip(result['detail'])}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Mutants of the CR-1 logic against the patched testbench")
    parser.add_argument("--mutants", type=Path, default=ROOT / "eco/cr1_mutants.txt", help="mutant table")
    parser.add_argument("--survivors", type=Path, help="survivors that no test can kill, with their reasons")
    parser.add_argument("--design", type=Path, default=ROOT / "eco/design.json", help="design of the patched RTL")
    parser.add_argument("--work", type=Path, default=ROOT / "build/eco_mutants", help="folder of the runs")
    parser.add_argument("--sim", required=True, help="simulation hook: TOP SOURCE_LIST INCLUDE_DIR [+ARGS]")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each simulation")
    parser.add_argument("--timeout", type=int, default=300, help="seconds of one run")
    args = parser.parse_args()
    args.work = Path(os.path.abspath(args.work))
    started = time.monotonic()

    # Table and sources
    try:
        rtl, bench, top, known_runs = read_design(args.design)
        models = [Path(os.path.abspath(model)) for model in args.models]
        missing = [str(model) for model in models if not model.is_file()]
        if missing:
            raise CheckError("missing models: " + " ".join(missing))
        mutants = read_mutants(args.mutants, rtl, known_runs)
        survivors = read_survivors(args.survivors, mutants)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"eco-mutants: FAIL: {error}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    report = [f"mutants  {shown(args.mutants)}", f"design   {shown(args.design)}", ""]

    # Unmutated RTL
    runs = [run for run in known_runs if any(run in mutant["runs"] for mutant in mutants)]
    try:
        baseline = try_unmutated(args, top, rtl, bench, models, runs)
    except (CheckError, OSError) as error:
        print(f"eco-mutants: FAIL: unmutated RTL: {error}")
        return 1
    for run, (outcome, detail) in baseline:
        report.append(f"{UNMUTATED:<26} run {run:<12} {outcome}  {clip(detail)}")
    bad_runs = [run for run, (outcome, _) in baseline if outcome != "pass"]
    if bad_runs:
        report.append(f"eco-mutants: FAIL, the unmutated RTL does not pass {', '.join(bad_runs)}")
        (args.work / "report.txt").write_text("\n".join(report) + "\n")
        print("\n".join(report))
        return 1
    report.append("")

    # Mutants
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda mutant: try_mutant(args, top, rtl, bench, models, mutant), mutants))
    report += table(results)

    # A listed survivor must survive, and one that a run kills fails the
    # check until the list drops it
    listed = [result for result in results if result["name"] in survivors and result["outcome"] == "survived"]
    killed_listed = [result["name"] for result in results
                     if result["name"] in survivors and result["outcome"] == "killed"]
    for result in listed:
        report.append(f"listed survivor {result['name']}: {survivors[result['name']]}")
    survived = sum(1 for result in results if result["outcome"] == "survived") - len(listed)
    errors = sum(1 for result in results if result["outcome"] == "error")
    killed = sum(1 for result in results if result["outcome"] == "killed")
    seconds = time.monotonic() - started
    report.append("")
    if survived or errors or killed_listed:
        report.append(f"eco-mutants: FAIL, {killed} of {len(results)} mutants killed, {survived} survived, "
                      f"{errors} errors, in {seconds:.0f} s"
                      + (f", listed survivors killed: {', '.join(killed_listed)}" if killed_listed else ""))
    else:
        report.append(f"eco-mutants: PASS, {killed} of {len(results)} mutants killed, {len(listed)} listed "
                      f"survivors, in {seconds:.0f} s")
    (args.work / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if survived or errors or killed_listed else 0


if __name__ == "__main__":
    sys.exit(main())
