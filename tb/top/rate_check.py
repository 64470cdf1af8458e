#!/usr/bin/env python3
"""Run the rate streams on the top-level testbench and check them against the budgets."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

NUMBER = r'([0-9.]+)'
PATTERNS = {
    'window': re.compile(rf'tb: rate window {NUMBER} us'),
    'rates': re.compile(rf'tb: rate lookups {NUMBER} M/s \((\d+)\), updates {NUMBER} M/s \((\d+)\), '
                        rf'(\d+) updates and (\d+) ranges refused$'),
    'latency': re.compile(rf'tb: latency (hit lookups|other lookups|updates|restarted hits): (\d+) timed, '
                          rf'(\d+) untimed'
                          rf'(?:, median {NUMBER} us, p99 {NUMBER} us, max {NUMBER} us)?$'),
    'restarts': re.compile(r'tb: restarts over the window: (.*)'),
    'sender': re.compile(r'tb: sender over the window: (.*)'),
    'sram': re.compile(r'tb: sram over the window: (.*)'),
    'link': re.compile(r'tb: link over the window: (.*)'),
    'relock': re.compile(rf'tb: relock: (\d+) link-ups after a loss, (\d+) served, (\d+) cut short by another '
                         rf'loss, longest {NUMBER} us'),
    'mirror': re.compile(rf'tb: rate mirror: own records {NUMBER} M/s \((\d+)\), partner records {NUMBER} M/s '
                         rf'\((\d+)\)$'),
    'sends': re.compile(rf'tb: rate sends: (lookups|updates) (\d+) sent over {NUMBER} us, (\d+) accepted, (\d+) refused$'),
    'tail': re.compile(r'tb: latency tail hit lookups: (.*)'),
    'restarts': re.compile(r'tb: restarts: (\d+) lookup restarts, (\d+) holds, (\d+) LOOKUP and (\d+) RANGE responses'),
    'mirror-relock': re.compile(rf'tb: mirror relock: (?:first mirrored answer {NUMBER} us|(no mirrored answer))'),
    'result': re.compile(r'RESULT (PASS|FAIL) (\S+): (.*)'),
}


def runs(args):
    """Each run: name, stream kind, extra plusargs, checks.

    The miss stream holds one lookup per path of three nodes, and a D pool has 4096
    nodes, so its unpaced run lasts about 100 us at most. The rate is therefore judged
    on a run paced at the stated rate, and the unpaced run gives only the peak figure.
    The churn run keeps clones, path copies, freed leaves and drops going under the
    rated load, for the cache-hit tail, the restart count and the update answer time.
    The mix stream's updates follow the update mix of the budgets, and in D its mirror
    run has the partner send the same mix as records.
    """
    lookup_pace = round(1e6 / args.lookup_min)
    mixed_pace = round(1e6 / (args.lookup_min + args.update_min))
    # the restart stream holds one update for every ten lookups
    restart_pace = round(1e6 / (args.lookup_min * 1.1))
    partner_pace = round(1e6 / args.update_min)
    # D only: the miss load with mirrored updates, and the partner's records arriving
    # at the update rate from the start of the measured part
    partner = [f'+partner_stream={args.cases / "rate_partner_d.stream"}', f'+partner_pace_ps={partner_pace}',
               '+partner_start=measured']
    # The retrain comes at a random request of the measured part. A partner that
    # acknowledges 30 us after each record keeps about 60 records unacknowledged at
    # the rated update load, close to the backlog limit of 64.
    mirror = [('mirror', 'mirror', [f'+pace_ps={mixed_pace}'] + partner,
               ['window', 'load', 'update-load', 'latency', 'update-latency', 'partner']),
              ('mirror-relock', 'mirror', [f'+pace_ps={mixed_pace}'] + partner +
               ['+mirror_ack_ns=30000', '+mirror_timeout_us=200', '+mirror_ts1_bursts=1', '+events_measured=1',
                '+seed=13'],
               ['mirror-relock']),
              ('mirror-mix', 'mix', [f'+pace_ps={mixed_pace}',
                                     f'+partner_stream={args.cases / "rate_partner_mix_d.stream"}',
                                     f'+partner_pace_ps={partner_pace}', '+partner_start=measured'],
               ['window', 'load', 'update-load', 'latency', 'update-latency', 'partner'])] if args.variant == 'D' else []
    return mirror + [
        ('hit', 'hit', [], ['window', 'lookups']),
        ('mixed', 'mixed', [], ['window', 'lookups', 'updates']),
        ('miss', 'miss', [f'+pace_ps={lookup_pace}'], ['window', 'load']),
        ('miss-peak', 'miss', [], ['lookups']),
        ('hit-paced', 'hit', [f'+pace_ps={lookup_pace}'], ['window', 'load', 'latency']),
        ('mixed-paced', 'mixed', [f'+pace_ps={mixed_pace}'], ['window', 'load', 'latency', 'update-latency']),
        ('churn', 'churn', [f'+pace_ps={mixed_pace}'], ['window', 'load', 'latency', 'update-latency', 'restarts']),
        ('relock', 'hit', [f'+pace_ps={lookup_pace}', '+ts1_bursts=2', '+clock_stops=2', '+seed=11'], ['relock']),
        ('mix', 'mix', [], ['window', 'lookups', 'updates']),
        ('mix-paced', 'mix', [f'+pace_ps={mixed_pace}'], ['window', 'load', 'update-load', 'latency']),
        ('restart', 'restart', [f'+pace_ps={restart_pace}'], ['window', 'load', 'restart']),
    ]


def parse(log_path):
    found = {'latency': {}}
    with open(log_path, errors='replace') as log:
        for line in log:
            line = line.rstrip('\n')
            for key, pattern in PATTERNS.items():
                match = pattern.match(line)
                if not match:
                    continue
                if key == 'sends':
                    found.setdefault('sends', {})[match.group(1)] = match.groups()[1:]
                elif key == 'latency':
                    found['latency'][match.group(1)] = match.groups()[1:]
                elif key == 'mirror-relock':
                    found.setdefault(key, []).append(match.group(1))
                else:
                    found[key] = match.groups()
    return found


def paced(label, count, window, rate):
    """Records of a paced run arrive at the stated rate. The window's edges fall between
    records, which allows one record."""
    wanted = rate * window
    text = f'{label} {count / window:.3f} M/s, {count} in {window:.1f} us against {wanted:.1f} offered'
    return count + 1 >= wanted, text


def paced_sends(label, sends, rate):
    """A paced run offers exactly the stated rate, so every request sent between the first
    and the last send of the window's answers must be accepted, and they must have left on
    time. Send times are judged because answer times, and the order of answers, would blur
    the edges. n requests at the stated rate span n - 1 intervals, and one request is
    allowed for the mix of classes at the window's edges."""
    if sends is None:
        return False, f'{label}: no send times in the log'
    sent, span, accepted, refused = int(sends[0]), float(sends[1]), int(sends[2]), int(sends[3])
    wanted = rate * span + 1
    text = (f'{label} {accepted} of {sent} accepted, sent over {span:.3f} us against {wanted:.1f} at the stated '
            f'rate, {refused} refused')
    return accepted == sent and accepted + 1 >= wanted, text


def judge(args, checks, found, code):
    """Returns the list of (passed, text) for one run."""
    verdicts = []
    result = found.get('result')
    if result is None:
        return [(False, f'no RESULT line, exit code {code}')]
    verdicts.append((result[0] == 'PASS' and code == 0, f'testbench {result[0]}, exit code {code}'))

    if any(check not in ('relock', 'mirror-relock') for check in checks):
        if 'window' not in found or 'rates' not in found:
            return verdicts + [(False, 'no rate window in the log')]
        window = float(found['window'][0])
        lookups, updates = float(found['rates'][0]), float(found['rates'][2])
        if 'window' not in checks:
            verdicts.append((True, f'window {window:.1f} us, not judged'))

    for check in checks:
        if check == 'window':
            verdicts.append((window >= args.window_min, f'window {window:.1f} us, at least {args.window_min:g}'))
        elif check == 'lookups':
            verdicts.append((lookups >= args.lookup_min, f'lookups {lookups:.2f} M/s, at least {args.lookup_min:g}'))
        elif check == 'updates':
            verdicts.append((updates >= args.update_min, f'updates {updates:.2f} M/s, at least {args.update_min:g}'))
        elif check == 'update-load':
            verdicts.append(paced_sends('paced updates', found.get('sends', {}).get('updates'), args.update_min))
        elif check == 'partner':
            mirror = found.get('mirror')
            if mirror is None:
                verdicts.append((False, 'no mirror rate line in the log'))
                continue
            own, partner = int(mirror[1]), int(mirror[3])
            verdicts.append(paced('partner records', partner, window, args.update_min))
            verdicts.append(paced('own records', own, window, args.update_min))
        elif check == 'load':
            # the engine kept up with the pacing, so latency was taken at the stated load
            verdicts.append(paced_sends('paced lookups', found.get('sends', {}).get('lookups'), args.lookup_min))
        elif check in ('latency', 'restart'):
            label = 'hit lookups' if check == 'latency' else 'restarted hits'
            hit = found['latency'].get(label)
            if hit is None or hit[2] is None or int(hit[0]) == 0:
                verdicts.append((False, f'no timed {"cache-hit lookup" if check == "latency" else "restarted hit"}'))
                continue
            timed, untimed, worst = int(hit[0]), int(hit[1]), float(hit[4])
            verdicts.append((untimed == 0, f'{timed} {label} timed, {untimed} not'))
            verdicts.append((worst <= args.latency_max,
                             f'{label} latency max {worst:.3f} us, at most {args.latency_max:g}'))
        elif check == 'update-latency':
            update = found['latency'].get('updates')
            if update is None or update[2] is None or int(update[0]) == 0:
                verdicts.append((False, 'no timed update'))
                continue
            timed, worst = int(update[0]), float(update[4])
            verdicts.append((worst <= args.update_latency_max,
                             f'update answer max {worst:.3f} us over {timed} updates, at most '
                             f'{args.update_latency_max:g}'))
        elif check == 'restarts':
            restarts = found.get('restarts')
            if restarts is None:
                verdicts.append((False, 'no restart count in the log'))
                continue
            count, holds, lookups, ranges = (int(value) for value in restarts)
            # a walk restarts at most once, so no more restarts than lookup answers
            verdicts.append((lookups > 0 and count <= lookups + ranges,
                             f'{count} restarts and {holds} holds over {lookups} lookups and {ranges} ranges'))
        elif check == 'mirror-relock':
            relocks = found.get('mirror-relock', [])
            if not relocks or None in relocks:
                verdicts.append((False, 'no mirrored answer timed after the mirror retrain'))
                continue
            longest = max(float(value) for value in relocks)
            verdicts.append((longest <= args.relock_max,
                             f'first mirrored answer {longest:.1f} us after the mirror relock, at most '
                             f'{args.relock_max:g}'))
        elif check == 'relock':
            relock = found.get('relock')
            if relock is None:
                verdicts.append((False, 'no relock line in the log'))
                continue
            total, served, cut, longest = int(relock[0]), int(relock[1]), int(relock[2]), float(relock[3])
            verdicts.append((served > 0 and served + cut == total,
                             f'{total} relocks, {served} served, {cut} cut short'))
            verdicts.append((served > 0 and longest <= args.relock_max,
                             f'service after relock {longest:.1f} us, at most {args.relock_max:g}'))
    return verdicts


def run_one(args, stream, options, log_path):
    command = [args.sim, f'+stream={stream}', '+rate_report=1', f'+timeout_us={args.timeout_us}'] + options
    started = time.time()
    try:
        with open(log_path, 'w') as log:
            log.write('# ' + ' '.join(command) + '\n')
            log.flush()
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.wall_timeout).returncode
    except subprocess.TimeoutExpired:
        code = f'wall-clock time-out after {args.wall_timeout} s'
    return code, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sim', required=True)
    parser.add_argument('--variant', required=True, choices=['S', 'D'])
    parser.add_argument('--cases', required=True, type=pathlib.Path)
    parser.add_argument('--logs', required=True, type=pathlib.Path)
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--lookup-min', type=float, required=True, help='M lookups per second')
    parser.add_argument('--update-min', type=float, required=True, help='M updates per second')
    parser.add_argument('--latency-max', type=float, required=True, help='cache-hit latency, us')
    parser.add_argument('--relock-max', type=float, required=True, help='service after relock, us')
    parser.add_argument('--update-latency-max', type=float, required=True, help='answer time of an update, us')
    parser.add_argument('--window-min', type=float, required=True, help='shortest steady window, us')
    parser.add_argument('--timeout-us', type=int, default=60000, help='simulated time limit per run')
    parser.add_argument('--wall-timeout', type=int, default=7200, help='seconds per run')
    parser.add_argument('--runs', help='comma-separated subset of the run names')
    parser.add_argument('--check-only', action='store_true', help='judge the logs of an earlier run')
    args = parser.parse_args()

    plan = runs(args)
    if args.runs:
        names = args.runs.split(',')
        unknown = set(names) - {run[0] for run in plan}
        if unknown:
            parser.error(f'unknown runs: {", ".join(sorted(unknown))}')
        plan = [run for run in plan if run[0] in names]

    args.logs.mkdir(parents=True, exist_ok=True)
    failed = []
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, kind, options, _ in plan:
            stream = args.cases / f'rate_{kind}_{args.variant.lower()}.stream'
            log_path = args.logs / f'{name}.log'
            if not stream.is_file():
                failed.append(f'{name}: {stream} is missing')
            elif args.check_only:
                jobs[name] = None
            elif not pathlib.Path(args.sim).is_file():
                failed.append(f'{name}: {args.sim} is missing')
            else:
                jobs[name] = pool.submit(run_one, args, str(stream), options, log_path)

        checks_run = checks_passed = 0
        for name, kind, options, checks in plan:
            if name not in jobs:
                continue
            log_path = args.logs / f'{name}.log'
            code, seconds = jobs[name].result() if jobs[name] else (0, None)
            if not log_path.is_file():
                failed.append(f'{name}: no log {log_path}')
                continue
            found = parse(log_path)
            verdicts = judge(args, checks, found, code)
            checks_run += len(verdicts)
            checks_passed += sum(passed for passed, _ in verdicts)
            wall = '' if seconds is None else f', {seconds:.0f} s wall'
            verdict = 'PASS' if all(passed for passed, _ in verdicts) else 'FAIL'
            print(f'{verdict} rate-{args.variant} {name} ({" ".join(options) or "unpaced"}{wall})', flush=True)
            for passed, text in verdicts:
                print(f'    {"ok  " if passed else "FAIL"} {text}')
            for label, values in sorted(found['latency'].items()):
                if values[2] is not None:
                    print(f'    latency {label}: {values[0]} timed, median {values[2]} us, p99 {values[3]} us, '
                          f'max {values[4]} us')
            if 'tail' in found:
                print(f'    latency tail hit lookups: {found["tail"][0]}')
            for key in ('restarts', 'link', 'sender', 'sram'):
                if key in found:
                    print(f'    {key}: {found[key][0]}')
            if verdict == 'FAIL':
                failed.append(f'{name}: see {log_path}')

    for text in failed:
        print(f'rate-{args.variant}: FAIL {text}')
    print(f'rate-{args.variant}: {len(plan)} runs, {checks_passed} of {checks_run} checks passed, '
          f'{len(failed)} runs failed')
    return 1 if failed or checks_run == 0 else 0


if __name__ == '__main__':
    sys.exit(main())
