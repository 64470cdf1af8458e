#!/usr/bin/env python3
"""Runs one rumur verifier and judges its closing summary."""

import argparse
import re
import subprocess
import sys
import time

SUMMARY = re.compile(r"^\s*(\d+) states, (\d+) rules fired in (\d+)s\.\s*$", re.M)
NO_ERROR = re.compile(r"^Status:\s*\n\s*\n\s*No error found\.\s*$", re.M)
ONE_ERROR = re.compile(r"^Status:\s*\n\s*\n\s*1 error\(s\) found\.\s*$", re.M)
TRACE_HEAD = re.compile(r"^The following is the error trace for the error:\s*\n\s*\n\s*(.+)$", re.M)
LIVENESS = re.compile(r'^\s*liveness property "(.+)" violated:\s*$', re.M)
NAMED = re.compile(r'\b(?:assert|invariant|liveness)\b[^"]*"([^"]+)"')


def model_properties(source):
    # every property the model names, and a stuck state, but not its own size limits
    with open(source, encoding="utf-8") as model:
        text = "\n".join(line.split("--")[0] for line in model)
    names = [name for name in NAMED.findall(text) if not name.startswith("model limit")]
    return names + ["deadlock"]


def verdict(text, returncode, expect, properties):
    summary = SUMMARY.search(text)
    if summary is None:
        return False, "no closing summary"
    if expect == "pass":
        if returncode != 0:
            return False, f"exit code {returncode}"
        if NO_ERROR.search(text) is None:
            return False, "summary does not say no error was found"
        return True, "no error found"
    if returncode == 0:
        return False, "exit code 0, the missing fix was not caught"
    if ONE_ERROR.search(text) is None:
        return False, "summary does not report exactly one error"
    head = TRACE_HEAD.search(text)
    live = LIVENESS.search(text)
    if head is not None:
        reported = head.group(1).strip()
    elif live is not None:
        reported = live.group(1).strip()
    else:
        return False, "error reported without a named property"
    for name in properties:
        if name in reported:
            return True, reported
    return False, f"wrong property: {reported}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], required=True)
    parser.add_argument("--property", default="", help="expected properties, ' | ' between them, or any")
    parser.add_argument("--source", help="model file, for --property any")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--summary", required=True, help="file that collects one line per run")
    args = parser.parse_args()

    if args.property.strip() == "any":
        if not args.source:
            print(f"FAIL {args.name}: --property any needs --source", file=sys.stderr)
            return 1
        properties = model_properties(args.source)
    else:
        properties = [p.strip() for p in args.property.split(" | ") if p.strip()]
    if args.expect == "fail" and not properties:
        print(f"FAIL {args.name}: no expected property given", file=sys.stderr)
        return 1

    start = time.monotonic()
    refused = None
    try:
        run = subprocess.run([args.binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             timeout=args.timeout, check=False)
        text = run.stdout.decode("utf-8", "replace")
        returncode = run.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode("utf-8", "replace")
        refused = f"time-out after {args.timeout} s"
    except OSError as error:
        text = ""
        refused = f"cannot run {args.binary}: {error}"
    elapsed = time.monotonic() - start
    with open(args.log, "w", encoding="utf-8") as log:
        log.write(text)
        if refused:
            log.write(f"\n[run_model] {refused}\n")

    if refused:
        ok, why = False, refused
    else:
        ok, why = verdict(text, returncode, args.expect, properties)

    summary = SUMMARY.search(text)
    states, rules = (summary.group(1), summary.group(2)) if summary else ("-", "-")
    word = "PASS" if ok else "FAIL"
    line = f"{word} {args.name}: expect {args.expect}, {states} states, {rules} rules, {elapsed:.0f} s, {why}"
    print(line)
    with open(args.summary, "a", encoding="utf-8") as out:
        out.write(f"{word}\t{args.name}\t{args.expect}\t{states}\t{rules}\t{elapsed:.1f}\t{why}\n")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
