#!/usr/bin/env python3
"""Planted faults: draw rows into the fault table, prune dead rows, and check that every row is caught."""

import argparse
import concurrent.futures
import csv
import fnmatch
import os
import pathlib
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.csv"
COLUMNS = ["id", "file", "line", "original", "operator", "planted", "check", "status", "seed", "note"]
STATUSES = ("live", "equivalent")
MINIMUM_LIVE = 3
CHECK_TIMEOUT = 1200

# Candidate files: group, check that must catch a fault there, build probe.
# scripts/pnr.sh is left out because no CI check reads it.
UNITS = [
    ("rtl/update/*.sv", "rtl", "make test-update UPDATE_RANDOM=4 UPDATE_TIMEOUT=600", "faults-build-update"),
    ("rtl/link/*.sv", "rtl", "make test-link", "faults-build-link"),
    ("rtl/core/*.sv", "rtl", "make test-core", "faults-build-core"),
    ("rtl/shell/wcd_sram_ctrl.sv", "rtl", "make sim-S SIM_LIST=tb/top/faults-S.list", "faults-build-sram"),
    ("constraints/wcd.lpf", "settings", "make check-pins", None),
    ("mk/flow.mk", "settings", "make pack-S", "faults-build-flow"),
]

OPERATORS = {
    "rtl": ["invert_condition", "swap_equality", "swap_logic", "constant_step", "complement_operand",
            "drop_statement"],
    "settings": ["site_taken", "io_type", "frequency", "device_option"],
}


class TableError(Exception):
    pass


def unit_of(relative):
    for pattern, group, check, probe in UNITS:
        if fnmatch.fnmatch(relative, pattern):
            return group, check, probe
    return None


# RTL operators

KEYWORDS = {
    "assign", "begin", "end", "if", "else", "case", "endcase", "for", "logic", "int", "return", "default",
    "unique", "priority", "inside", "signed", "unsigned", "genvar", "localparam", "parameter", "typedef",
}
ASSIGNMENT = re.compile(r"^\s*(assign\s+)?([A-Za-z_]\w*(?:\[[^\]]*\]|\.\w+)*)\s*(<=|=)\s*(.+);\s*$")
OPERAND = re.compile(r"(?<![\w'.$:~!])([A-Za-z_]\w*(?:\.[A-Za-z_]\w*)*)(?![\w(:'])")
LITERAL = re.compile(r"\b(\d+)'([dhb])([0-9a-f_]+)\b", re.I)
SKIPPED = re.compile(r"\$\w+|\b(assert|assume|cover|property|initial|module|endmodule|import|function|task)\b")
IF_OPEN = re.compile(r"\bif\s*\(")


def code_lines(text):
    """Code part of every line, with comments blanked."""
    result = []
    in_block = False
    for line in text.split("\n"):
        code = ""
        position = 0
        while position < len(line):
            if in_block:
                close = line.find("*/", position)
                if close < 0:
                    position = len(line)
                else:
                    in_block = False
                    position = close + 2
                continue
            line_comment = line.find("//", position)
            block = line.find("/*", position)
            if block >= 0 and (line_comment < 0 or block < line_comment):
                code += line[position:block]
                in_block = True
                position = block + 2
            elif line_comment >= 0:
                code += line[position:line_comment]
                position = len(line)
            else:
                code += line[position:]
                position = len(line)
        result.append(code.rstrip())
    return result


def always_flags(codes):
    """True for the lines inside an always block, the always line itself excluded."""
    flags = []
    depth = 0
    inside = False
    for code in codes:
        opens = len(re.findall(r"\bbegin\b", code))
        closes = len(re.findall(r"\bend\b", code))
        if not inside and re.search(r"\balways(_ff|_comb|_latch)?\b", code):
            flags.append(False)
            inside = True
            depth = opens - closes
            continue
        flags.append(inside)
        if inside:
            depth += opens - closes
            if depth <= 0 and (code.endswith(";") or re.search(r"\bend\b", code)):
                inside = False
                depth = 0
    return flags


def matching_paren(code, start):
    depth = 0
    for position in range(start, len(code)):
        if code[position] == "(":
            depth += 1
        elif code[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    return -1


def bracket_depths(code):
    depths = []
    depth = 0
    for character in code:
        if character == "[":
            depth += 1
        depths.append(depth)
        if character == "]":
            depth -= 1
    return depths


def rtl_plantings(line, code, in_always, previous_code):
    """Every fault the RTL operators can plant in one line, as {operator: [new line, ...]}."""
    if not code.strip() or code.lstrip().startswith("`") or SKIPPED.search(code):
        return {}
    tail = line[len(code):]
    found = {}

    def add(operator, new_code):
        if new_code != code:
            found.setdefault(operator, []).append(new_code + tail)

    if match := IF_OPEN.search(code):
        close = matching_paren(code, match.end() - 1)
        if close > 0:
            condition = code[match.end():close]
            add("invert_condition", code[:match.end()] + f"!({condition})" + code[close:])

    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        swapped = "!=" if match.group(1) == "==" else "=="
        add("swap_equality", code[:match.start()] + swapped + code[match.end():])

    for match in re.finditer(r"&&|\|\|", code):
        swapped = "||" if match.group(0) == "&&" else "&&"
        add("swap_logic", code[:match.start()] + swapped + code[match.end():])

    for match in LITERAL.finditer(code):
        width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
        if width < 1 or width > 64:
            continue
        value = int(digits, {"d": 10, "h": 16, "b": 2}[base])
        stepped = value + 1 if value + 1 < (1 << width) else value - 1
        if base == "d":
            text = str(stepped)
        elif base == "h":
            text = format(stepped, "x").rjust(len(digits), "0")
        else:
            text = format(stepped, "b").rjust(len(digits), "0")
        add("constant_step", code[:match.start()] + f"{width}'{match.group(2)}{text}" + code[match.end():])

    assignment = ASSIGNMENT.match(code)
    if assignment and assignment.group(2).split("[")[0].split(".")[0] not in KEYWORDS:
        right = assignment.start(4)
        depths = bracket_depths(code)
        for match in OPERAND.finditer(code, right, assignment.end(4)):
            name = match.group(1)
            if name in KEYWORDS or re.fullmatch(r"[A-Z][A-Z0-9_]*", name) or depths[match.start()]:
                continue
            add("complement_operand", code[:match.start()] + "~" + code[match.start():])

        previous = previous_code.strip()
        if (in_always and not assignment.group(1)
                and (previous.endswith((";", "begin", "end")) or re.search(r"\bbegin\s*:\s*\w+$", previous))):
            found.setdefault("drop_statement", []).append("")
    return found


# Constraint and flow operators

LOCATE = re.compile(r'^(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(";.*)$')
IO_TYPE = re.compile(r"(IO_TYPE=)(\w+)")
FREQUENCY = re.compile(r'^(FREQUENCY\s+PORT\s+"[^"]+"\s+)([0-9.]+)(\s+MHZ\s*;.*)$')
LPF_STATEMENT = re.compile(r'^(LOCATE\s+COMP|IOBUF\s+PORT|FREQUENCY\s+PORT)\s+"[^"]+"\s+.*;$')

# LVDS runs at 2.5 V, so it is replaced by the 3.3 V standard like LVCMOS25
OTHER_VOLTAGE = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS33"}
DEVICE_OPTIONS = [("--85k", "--45k"), ("CABGA554", "CABGA381"), ("--speed 8", "--speed 6")]


def lpf_plantings(lines, index):
    line = lines[index]
    found = {}
    if match := LOCATE.match(line):
        neighbours = []
        for step in (-1, 1):
            other = index + step
            while 0 <= other < len(lines) and not LOCATE.match(lines[other]):
                other += step
            if 0 <= other < len(lines):
                site = LOCATE.match(lines[other]).group(2)
                if site != match.group(2):
                    neighbours.append(match.group(1) + site + match.group(3))
        if neighbours:
            found["site_taken"] = neighbours
    if line.startswith("IOBUF") and (match := IO_TYPE.search(line)) and match.group(2) in OTHER_VOLTAGE:
        found["io_type"] = [line[:match.start(2)] + OTHER_VOLTAGE[match.group(2)] + line[match.end(2):]]
    if match := FREQUENCY.match(line):
        value = float(match.group(2))
        found["frequency"] = [match.group(1) + format(value * scale, "g") + match.group(3) for scale in (0.5, 2)]
    return found


def flow_plantings(code, line):
    if not re.match(r"^DEVICE_FLAGS\s*:?=", code):
        return {}
    changed = [line.replace(old, new, 1) for old, new in DEVICE_OPTIONS if old in code]
    return {"device_option": changed} if changed else {}


def candidates(relative, text):
    """(line number, line, {operator: [new line, ...]}) for every line an operator fits."""
    lines = text.split("\n")
    result = []
    if relative.endswith(".sv"):
        codes = code_lines(text)
        flags = always_flags(codes)
        previous = ""
        for index, line in enumerate(lines):
            found = rtl_plantings(line, codes[index], flags[index], previous)
            if found:
                result.append((index + 1, line, found))
            if codes[index].strip():
                previous = codes[index]
    elif relative.endswith(".lpf"):
        for index in range(len(lines)):
            if found := lpf_plantings(lines, index):
                result.append((index + 1, lines[index], found))
    else:
        for index, line in enumerate(lines):
            if found := flow_plantings(line.split("#", 1)[0], line):
                result.append((index + 1, line, found))
    return result


def candidate_files(group):
    files = []
    for pattern, unit_group, _, _ in UNITS:
        if group in (unit_group, "all"):
            files += sorted(str(path.relative_to(ROOT)) for path in ROOT.glob(pattern))
    return files


# Table

def read_table(path):
    if not path.exists():
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise TableError(f"{path}: header is {reader.fieldnames}, want {COLUMNS}")
        rows = list(reader)
    seen = set()
    for number, row in enumerate(rows, 2):
        where = f"{path}:{number}"
        if any(row[column] is None for column in COLUMNS) or None in row:
            raise TableError(f"{where}: wrong number of fields")
        if not re.fullmatch(r"F\d{3,}", row["id"]) or row["id"] in seen:
            raise TableError(f"{where}: bad or repeated id {row['id']!r}")
        seen.add(row["id"])
        if unit_of(row["file"]) is None:
            raise TableError(f"{where}: {row['file']} is not a candidate file")
        group = unit_of(row["file"])[0]
        if row["operator"] not in OPERATORS[group]:
            raise TableError(f"{where}: operator {row['operator']!r} is not one of the {group} operators")
        if not row["line"].isdigit():
            raise TableError(f"{where}: line {row['line']!r} is not a number")
        if not row["check"].startswith("make "):
            raise TableError(f"{where}: check {row['check']!r} is not a make command")
        if row["status"] not in STATUSES:
            raise TableError(f"{where}: status {row['status']!r} is not one of {STATUSES}")
        if row["status"] == "equivalent" and not row["note"].strip():
            raise TableError(f"{where}: an equivalent row needs the reason in its note")
        if row["planted"].strip() == row["original"].strip():
            raise TableError(f"{where}: planted text equals the original")
    return rows


def write_table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def append_row(path, row):
    if not path.exists():
        write_table(path, [])
    with open(path, "a", newline="") as handle:
        csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n").writerow(row)


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows]
    return f"F{max(numbers, default=0) + 1:03d}"


# Copies and probes

def repository_files():
    try:
        listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                                 cwd=ROOT, capture_output=True, check=True).stdout
        names = [name for name in listing.decode().split("\0") if name]
    except (OSError, subprocess.CalledProcessError):
        names = [str(path.relative_to(ROOT)) for path in ROOT.rglob("*")
                 if path.is_file() and ".git" not in path.parts and "build" not in path.parts[:1]]
    return [name for name in names if (ROOT / name).is_file()]


def copy_repository(files, destination):
    if destination.exists():
        shutil.rmtree(destination)
    for name in files:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)


def locate(row, lines):
    """Line index of the row's original text in lines, nearest the recorded line, or None."""
    wanted = row["original"].strip()
    hits = [index for index, line in enumerate(lines) if line.strip() == wanted]
    if not hits:
        return None
    return min(hits, key=lambda index: abs(index + 1 - int(row["line"])))


def plant(row, copy):
    """Write the row's fault into the copy; return a note on where it went, or raise TableError."""
    path = copy / row["file"]
    if not path.exists():
        raise TableError(f"{row['id']}: {row['file']} is gone")
    lines = path.read_text().split("\n")
    index = locate(row, lines)
    if index is None:
        raise TableError(f"{row['id']}: line gone from {row['file']}: {row['original'].strip()}")
    current = lines[index]
    indent = current[:len(current) - len(current.lstrip())]
    lines[index] = indent + row["planted"].strip() if row["planted"].strip() else ""
    if lines[index] == current:
        raise TableError(f"{row['id']}: planting changes nothing")
    path.unlink()
    path.write_text("\n".join(lines))
    moved = index + 1 != int(row["line"])
    return f"line {index + 1}" + (f", moved from {row['line']}" if moved else "")


def make_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "GNUMAKEFLAGS"):
        environment.pop(name, None)
    return environment


def run_logged(command, log, cwd, timeout):
    """Return the exit status, or None when the command ran past the timeout."""
    with open(log, "a") as out:
        out.write("$ " + shlex.join(command) + "\n")
        out.flush()
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                   env=make_environment(), start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def make_command(copy, check, make_jobs):
    words = shlex.split(check)
    if not words or words[0] != "make":
        raise TableError(f"check {check!r} is not a make command")
    return ["make", "-C", str(copy), f"-j{make_jobs}", f"BUILD={copy.parent / 'build'}"] + words[1:]


def probe(row, copy, make_jobs, log):
    """None when the mutant builds, else the reason it does not."""
    _, _, target = unit_of(row["file"])
    if row["file"].endswith(".lpf"):
        planted = row["planted"].split("#", 1)[0].strip()
        return None if LPF_STATEMENT.match(planted) else "planted line is not an LPF statement"
    status = run_logged(make_command(copy, f"make {target}", make_jobs), log, ROOT, CHECK_TIMEOUT)
    if status is None:
        return f"build probe {target} timed out"
    return None if status == 0 else f"build probe {target} failed (see {log})"


def first_failure(log):
    pattern = re.compile(r"FAIL|failed|Error|ERROR|problems|no result")
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    for line in lines:
        if pattern.search(line) and not line.startswith("$ "):
            return line.strip()[:160]
    return lines[-1].strip()[:160] if lines else "empty log"


# Commands

def command_draw(arguments):
    rows = read_table(arguments.table)
    rng = random.Random(f"{arguments.seed}/{arguments.group}")
    pool = []
    for relative in candidate_files(arguments.group):
        for number, line, found in candidates(relative, (ROOT / relative).read_text()):
            pool.append((relative, number, line, found))
    if not pool:
        print(f"draw: no candidate lines in group {arguments.group}")
        return 1
    print(f"draw: {len(pool)} candidate lines in group {arguments.group}, seed {arguments.seed}")

    files = repository_files()
    scratch = arguments.scratch / "draw"
    added = 0
    attempts = 0
    while added < arguments.count:
        attempts += 1
        if attempts > 20 * arguments.count:
            print(f"draw: gave up after {attempts - 1} attempts with {added} rows added")
            return 1
        relative, number, line, found = rng.choice(pool)
        operator = rng.choice(sorted(found))
        planted = rng.choice(found[operator])
        if any(row["file"] == relative and row["original"] == line and row["planted"] == planted for row in rows):
            print(f"draw: {relative}:{number} {operator} is already in the table, drawing again")
            continue
        _, check, _ = unit_of(relative)
        row = {"id": next_id(rows), "file": relative, "line": str(number), "original": line,
               "operator": operator, "planted": planted, "check": check, "status": "live",
               "seed": str(arguments.seed), "note": ""}
        copy = scratch / "repo"
        copy_repository(files, copy)
        plant(row, copy)
        log = scratch / f"probe-{row['id']}-{attempts}.log"
        log.unlink(missing_ok=True)
        reason = probe(row, copy, arguments.make_jobs, log)
        if reason:
            print(f"draw: {relative}:{number} {operator} does not build ({reason}), drawing again")
            continue
        append_row(arguments.table, row)
        rows.append(row)
        added += 1
        print(f"draw: added {row['id']} {relative}:{number} {operator}")
        print(f"    - {line.strip()}")
        print(f"    + {planted.strip() or '(line dropped)'}")
    return 0


def command_prune(arguments):
    rows = read_table(arguments.table)
    files = repository_files()
    kept = []
    for row in rows:
        copy = arguments.scratch / "prune" / "repo"
        copy_repository(files, copy)
        try:
            where = plant(row, copy)
        except TableError as problem:
            print(f"prune: removing {problem}")
            continue
        log = arguments.scratch / "prune" / f"probe-{row['id']}.log"
        log.unlink(missing_ok=True)
        if reason := probe(row, copy, arguments.make_jobs, log):
            print(f"prune: removing {row['id']}, the mutant does not build ({reason})")
            continue
        print(f"prune: keeping {row['id']} ({where}, builds)")
        kept.append(row)
    if len(kept) != len(rows):
        write_table(arguments.table, kept)
    print(f"prune: {len(rows) - len(kept)} of {len(rows)} rows removed")
    return 0


def command_mark(arguments):
    rows = read_table(arguments.table)
    for row in rows:
        if row["id"] == arguments.id:
            if not arguments.reason.strip():
                print("mark: an equivalent row needs a reason")
                return 1
            row["status"] = "equivalent"
            row["note"] = arguments.reason.strip()
            write_table(arguments.table, rows)
            print(f"mark: {row['id']} is equivalent, draw another row to replace it")
            return 0
    print(f"mark: no row {arguments.id}")
    return 1


def committed(path):
    inside = subprocess.run(["git", "ls-files", "--error-unmatch", str(path)], cwd=ROOT, capture_output=True)
    clean = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", str(path)], cwd=ROOT, capture_output=True)
    return inside.returncode == 0 and clean.returncode == 0


def command_run(arguments):
    rows = read_table(arguments.table)
    if arguments.require_committed and not committed(arguments.table):
        print(f"faults: FAIL {arguments.table} must be committed as it stands before a run")
        return 1
    problems = []
    live = [row for row in rows if row["status"] == "live"]
    settings = [row for row in live if unit_of(row["file"])[0] == "settings"]
    if len(live) < MINIMUM_LIVE:
        problems.append(f"{len(live)} live rows, at least {MINIMUM_LIVE} are needed")
    if not settings:
        problems.append("no live row in the constraints or flow settings")

    files = repository_files()
    arguments.scratch.mkdir(parents=True, exist_ok=True)
    checks = sorted({row["check"] for row in live})
    started = time.time()

    def control(number, check):
        folder = arguments.scratch / f"control{number}"
        copy = folder / "repo"
        copy_repository(files, copy)
        log = folder / "check.log"
        log.unlink(missing_ok=True)
        status = run_logged(make_command(copy, check, arguments.make_jobs), log, ROOT, CHECK_TIMEOUT)
        if status == 0:
            return None
        if status is None:
            return f"{check}: timed out on the unchanged copy (see {log})"
        return f"{check}: fails on the unchanged copy, so it cannot judge a fault (see {log})"

    def mutant(row):
        folder = arguments.scratch / row["id"]
        copy = folder / "repo"
        copy_repository(files, copy)
        try:
            where = plant(row, copy)
        except TableError as problem:
            return False, f"{problem} (prune removes the row)"
        log = folder / "check.log"
        log.unlink(missing_ok=True)
        if reason := probe(row, copy, arguments.make_jobs, folder / "probe.log"):
            return False, f"{row['id']}: the mutant does not build, {reason} (prune removes the row)"
        status = run_logged(make_command(copy, row["check"], arguments.make_jobs), log, ROOT, CHECK_TIMEOUT)
        if status is None:
            return False, f"{row['id']}: {row['check']} did not finish in {CHECK_TIMEOUT} s (see {log})"
        if status == 0:
            return False, f"{row['id']}: SURVIVED {row['check']} ({row['file']} {where}, {row['operator']})"
        return True, f"{row['id']}: caught by {row['check']} ({row['file']} {where}, {row['operator']}): " \
                     f"{first_failure(log)}"

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as executor:
        controls = {check: executor.submit(control, number, check) for number, check in enumerate(checks)}
        mutants = [(row, executor.submit(mutant, row)) for row in live]
        for check, future in controls.items():
            if reason := future.result():
                problems.append(reason)
            else:
                print(f"control: {check} passes on the unchanged copy")
        caught = 0
        for row, future in mutants:
            ok, message = future.result()
            print(message)
            if ok:
                caught += 1
            else:
                problems.append(message)

    for row in rows:
        if row["status"] == "equivalent":
            print(f"{row['id']}: equivalent, not run ({row['note']})")
    minutes = (time.time() - started) / 60
    print(f"faults: {caught} of {len(live)} live rows caught, {len(rows) - len(live)} equivalent, "
          f"{minutes:.1f} min")
    if problems:
        for problem in problems:
            print(f"faults: FAIL {problem}")
        return 1
    print("faults: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=pathlib.Path, default=TABLE)
    parser.add_argument("--scratch", type=pathlib.Path, default=ROOT / "build" / "faults")
    parser.add_argument("--make-jobs", type=int, default=3)
    commands = parser.add_subparsers(dest="command", required=True)

    draw = commands.add_parser("draw", help="add rows drawn from a seed")
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--group", choices=["rtl", "settings", "all"], default="all")
    draw.add_argument("--count", type=int, default=1)

    commands.add_parser("prune", help="remove rows whose line is gone or whose mutant does not build")

    mark = commands.add_parser("mark", help="mark a row as an equivalent mutant")
    mark.add_argument("id")
    mark.add_argument("reason")

    run = commands.add_parser("run", help="plant every live row in its own copy and require its check to fail")
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--require-committed", action="store_true")

    arguments = parser.parse_args()
    arguments.table = arguments.table.resolve()
    arguments.scratch = arguments.scratch.resolve()
    handlers = {"draw": command_draw, "prune": command_prune, "mark": command_mark, "run": command_run}
    try:
        return handlers[arguments.command](arguments)
    except TableError as problem:
        print(f"faults: FAIL {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
