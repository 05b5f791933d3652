#!/usr/bin/env python3
"""Run tool sessions side by side, a few at a time, each with its own log.

A session passes only when it exits 0 and its log holds a line that starts
with 'views: ' and ends with the word given by --done (for example
'written' or 'back'). The 'views: ' lines of every session are gathered into
the summary, in the order the sessions were given.
"""

import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run(name, command, log_dir, done, timeout):
    log = Path(log_dir) / f"{name}.log"
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.time() - start
    lines = [line.rstrip() for line in open(log, errors="replace") if line.startswith("views: ")]
    finished = any(line.endswith(done) for line in lines)
    return name, status, finished, seconds, lines, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--done", required=True, help="last word of the line that ends a good session")
    parser.add_argument("--summary", help="file for the gathered 'views: ' lines")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("sessions", nargs="+", help="NAME=COMMAND")
    args = parser.parse_args()

    Path(args.log_dir).mkdir(parents=True, exist_ok=True)
    sessions = []
    for item in args.sessions:
        name, _, command = item.partition("=")
        if not name or not command:
            print(f"view_sessions: '{item}' is not NAME=COMMAND", file=sys.stderr)
            return 1
        sessions.append((name, command))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run(*session, args.log_dir, args.done, args.timeout), sessions))

    failed = 0
    summary = []
    for name, status, finished, seconds, lines, log in results:
        verdict = "pass" if status == 0 and finished else "FAIL"
        print(f"{name}: {verdict}, exit {status}, {seconds:.0f} s, log {log}")
        summary.extend(f"{name}: {line[len('views: '):]}" for line in lines)
        if verdict == "FAIL":
            failed += 1
            with open(log, errors="replace") as handle:
                tail = handle.readlines()[-15:]
            sys.stdout.write("".join(f"  | {line}" for line in tail))
    if args.summary:
        Path(args.summary).write_text("\n".join(summary) + "\n")
    if failed:
        print(f"view_sessions: {failed} of {len(results)} sessions failed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
