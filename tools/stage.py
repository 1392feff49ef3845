#!/usr/bin/env python3
# ============================================================================
# stage.py : rerun a flow stage when its inputs' content changes
# ============================================================================
"""Run a command unless a stamp shows it already ran on identical inputs.

The stamp holds a SHA-256 over the command line, the tool versions named with
--tool, and the content of every input file. File dates are never consulted,
because a checkout laid anew gives every file a new date.
"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys


def digest(paths, command, tools):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for tool in tools:
        try:
            version = subprocess.run([tool, "--version"], capture_output=True,
                                     text=True, timeout=60).stdout
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"stage: tool {tool} can't report its version: {error}")
        hasher.update(tool.encode() + b"\0" + version.encode())
    for path in paths:
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern, recursive=True))
        if not matches:
            sys.exit(f"stage: input {pattern} matches no file")
        files.extend(m for m in matches if os.path.isfile(m))
    return sorted(set(files))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--tool", action="append", default=[])
    parser.add_argument("--stamps", default="build/stamps")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command given")

    stamp = os.path.join(args.stamps, args.name + ".sha256")
    key = digest(expand(args.inputs), command, args.tool)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage {args.name}: inputs unchanged, kept")
                return 0

    os.makedirs(args.stamps, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: command failed with {result.returncode}")
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {args.name}: outputs missing after the run: {missing}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
