#!/usr/bin/env python3
# Run a check on a bad input and require it to fail for the planted faults

import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--expect", action="append", default=[], help="text that a MISS line must hold")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("bad input: no command given")
        return 2

    print(f"bad input: {' '.join(command)}", flush=True)
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
        code = process.wait()
    misses = [line for line in lines if "MISS:" in line]
    for line in misses:
        print(f"bad input: {line.strip()}")

    status = 0
    if code != 1:
        print(f"bad input: the check ended with code {code}, not 1 for a miss")
        status = 1
    for text in args.expect:
        if not any(text in line for line in misses):
            print(f"bad input: no miss mentions '{text}'")
            status = 1
    print(f"bad input: {'caught' if status == 0 else 'NOT caught'}, {len(misses)} misses, log {args.log}")
    return status


if __name__ == "__main__":
    sys.exit(main())
