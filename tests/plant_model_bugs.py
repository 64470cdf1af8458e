#!/usr/bin/env python3
"""Plant known faults in copies of the reference model and check that its unit tests catch each one."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CXX = os.environ.get("MODEL_TEST_CXX", "g++")
CXXFLAGS = ["-std=c++17", "-O2", "-Wall", "-Wextra"]
TEST_TIMEOUT = 600

# Rows are only added. A row may leave only when its line is gone from the model or the
# mutant no longer builds, and the reason is recorded where it is removed.
MUTATIONS = [
    # name, file under model/, unique line pattern, text in that line, replacement, operator
    ("secded_drops_check_bit_6", "src/secded.cpp", "check &= 0x7f;", "0x7f", "0x3f", "wrong_ecc_bit"),
    ("free_list_skips_node_1", "src/state.cpp",
     "for (unsigned node = 1; node < kNodeCount; node++) free_lists", "node = 1", "node = 2", "off_by_one"),
    ("copy_in_other_bank", "src/update.cpp", "uint16_t copy = allocate(bank_of(original), pool);",
     "bank_of(original)", "bank_of(original) ^ 1", "wrong_bank"),
    ("copy_skips_child_count", "src/update.cpp",
     "set_count(entry_child(entry), uint16_t(count[entry_child(entry)] + 1));", "+ 1)", "+ 0)",
     "skip_increment"),
    ("clone_skips_top_count", "src/update.cpp", "set_count(source.root, uint16_t(count[source.root] + 1));",
     "+ 1)", "+ 0)", "skip_increment"),
    ("clear_never_climbs", "src/update.cpp", "occupancy[path.node[level]] == 1) level++;", "== 1", "== 0",
     "relational"),
    ("trickle_one_step", "src/state.h", "kTrickleSteps = 2;", "= 2", "= 1", "wrong_constant"),
    ("step_cap_513", "src/state.h", "kStepCap = 512;", "512", "513", "off_by_one"),
    ("node_check_not_counted", "src/update.cpp", "unsigned counted = head_checked[pool] ? 1 : 1 + kCheckSteps;",
     "1 + kCheckSteps", "1", "skip_increment"),
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
FAILURE = re.compile(r"^FAIL (\S+): ")


class PlantError(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    with open(log, "a") as out:
        out.write("$ " + " ".join(str(part) for part in command) + "\n")
        out.flush()
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode


def copy_model(destination):
    if destination.exists():
        shutil.rmtree(destination)
    for part in ("src", "include"):
        shutil.copytree(ROOT / "model" / part, destination / part)


def apply_mutation(destination, row):
    name, relative, pattern, old, new, _ = row
    if not relative.startswith("src/"):
        raise PlantError(f"{name}: only model/src is mutated, because the tests are built against the real header")
    path = destination / relative
    if not path.exists():
        raise PlantError(f"{name}: file model/{relative} does not exist")
    lines = path.read_text().split("\n")
    hits = [i for i, line in enumerate(lines) if pattern in line]
    if len(hits) != 1:
        raise PlantError(f"{name}: pattern {pattern!r} found on {len(hits)} lines of model/{relative}, want 1")
    line = lines[hits[0]]
    if line.count(old) != 1:
        raise PlantError(f"{name}: {old!r} occurs {line.count(old)} times in line {hits[0] + 1}, want 1")
    lines[hits[0]] = line.replace(old, new)
    path.write_text("\n".join(lines))
    return hits[0] + 1


def build_tests(work, log):
    """Test objects, compiled once against the unmutated header."""
    objects = []
    (work / "tests").mkdir(parents=True, exist_ok=True)
    for source in sorted((ROOT / "model" / "tests").glob("*.cpp")):
        target = work / "tests" / (source.stem + ".o")
        if run([CXX, *CXXFLAGS, f"-I{ROOT / 'model' / 'include'}", "-c", source, "-o", target], log) != 0:
            raise PlantError(f"unit test {source.name} does not compile, see {log}")
        objects.append(target)
    return objects


def build_and_test(work, test_objects, log):
    """Returns (built, exit code, summary seen, failed test names)."""
    objects = []
    for source in sorted((work / "src").glob("*.cpp")):
        target = work / "obj" / (source.stem + ".o")
        target.parent.mkdir(parents=True, exist_ok=True)
        if run([CXX, *CXXFLAGS, f"-I{work / 'include'}", "-c", source, "-o", target], log) != 0:
            return False, None, False, set()
        objects.append(target)
    binary = work / "wcd_model_tests"
    if run([CXX, *CXXFLAGS, "-o", binary, *test_objects, *objects], log) != 0:
        return False, None, False, set()

    output = work / "tests.log"
    output.write_text("")
    try:
        code = run([binary], output, timeout=TEST_TIMEOUT)
    except subprocess.TimeoutExpired:
        return True, "timeout", False, set()
    text = output.read_text().splitlines()
    summary = any(SUMMARY.match(line) for line in text)
    failed = {match.group(1) for match in map(FAILURE.match, text) if match}
    return True, code, summary, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, required=True, help="scratch folder for the copies")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    work = args.build.resolve()
    work.mkdir(parents=True, exist_ok=True)
    log = work / "build.log"
    log.write_text("")

    # copies and mutations first, so a stale pattern stops the run before any build
    try:
        copy_model(work / "original")
        lines = {}
        for row in MUTATIONS:
            copy_model(work / row[0])
            lines[row[0]] = apply_mutation(work / row[0], row)
        test_objects = build_tests(work, log)
    except PlantError as error:
        print(f"plant_model_bugs: {error}", file=sys.stderr)
        return 2

    names = ["original"] + [row[0] for row in MUTATIONS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(names, pool.map(
            lambda name: build_and_test(work / name, test_objects, work / name / "build.log"), names)))

    built, code, summary, baseline_failed = results["original"]
    ok = True
    if not built or code != 0 or not summary:
        ok = False
        print(f"original: tests do not pass on the unmutated model (exit {code}), failing: "
              f"{', '.join(sorted(baseline_failed)) or 'none named'}")
    else:
        print("original: tests pass")

    for row in MUTATIONS:
        name, relative, _, old, new, operator = row
        built, code, summary, failed = results[name]
        where = f"model/{relative}:{lines[name]} {old!r} -> {new!r} ({operator})"
        if not built:
            ok = False
            print(f"{name}: does not build, {where}")
            continue
        # a mutant counts as caught only through tests that pass on the original
        caught = code == "timeout" or (code != 0 and (not summary or failed - baseline_failed))
        if caught:
            shown = sorted(failed - baseline_failed)
            detail = "time-out" if code == "timeout" else f"{len(failed)} tests fail"
            if shown:
                detail += ", e.g. " + ", ".join(shown[:3])
            print(f"{name}: caught, {detail}, {where}")
        else:
            ok = False
            print(f"{name}: NOT caught, {where}")

    print("refmodel-mutants: " + ("every mutant caught" if ok else "FAILED"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
