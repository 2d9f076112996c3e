#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def keyed_command(command, volatile):
    kept = []
    skip = False
    for word in command:
        if skip:
            skip = False
        elif word in volatile:
            skip = True
        elif not any(word.startswith(option + "=") for option in volatile):
            kept.append(word)
    return kept


def manifest_lines(inputs, strings, command):
    lines = []
    for path in inputs:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        lines.append(f"file {path} {file_digest(path)}")
    for text in strings:
        lines.append("string " + " ".join(text.split()))
    lines.append("command " + " ".join(command))
    return lines


def describe(line):
    kind, _, rest = line.partition(" ")
    return rest.rsplit(" ", 1)[0] if kind == "file" else kind


def read_manifest(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except FileNotFoundError:
        return None


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage only when the content of its inputs changed.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True, help="stage folder, holds inputs.sha256")
    parser.add_argument("--input", action="append", default=[], help="input file, hashed by content")
    parser.add_argument("--string", action="append", default=[], help="input string, such as a tool version")
    parser.add_argument("--output", action="append", default=[], help="file that the command must leave")
    parser.add_argument("--volatile", action="append", default=[],
                        help="command word that is left out of the key with the word after it, for a setting "
                             "that does not change the result (--threads, timeout)")
    parser.add_argument("--force", action="store_true")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command after --")

    try:
        lines = manifest_lines(args.input, args.string, keyed_command(command, args.volatile))
    except FileNotFoundError as missing:
        print(f"stage {args.name}: input {missing} is missing", file=sys.stderr)
        return 2
    summary = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    record = [f"sha256 {summary}"] + lines

    os.makedirs(args.dir, exist_ok=True)
    hash_path = os.path.join(args.dir, "inputs.sha256")
    previous = read_manifest(hash_path)
    missing_outputs = [path for path in args.output if not os.path.exists(path)]

    transcript = os.path.join(args.dir, "stdout.txt")
    if previous == record and not missing_outputs and not args.force:
        print(f"stage {args.name}: up to date ({summary[:12]})")
        if os.path.exists(transcript):
            with open(transcript) as handle:
                sys.stdout.write(handle.read())
        return 0

    if previous is None:
        reason = "no record"
    elif missing_outputs:
        reason = "missing " + ", ".join(missing_outputs)
    elif args.force:
        reason = "forced"
    else:
        old = set(previous[1:])
        reason = "changed " + ", ".join(describe(line) for line in lines if line not in old)
    print(f"stage {args.name}: running ({reason})")

    # drop the old record first, so that an interrupted run is never taken as done
    if os.path.exists(hash_path):
        os.remove(hash_path)

    start = time.monotonic()
    with open(transcript, "w") as copy:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, text=True, errors="replace")
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            copy.write(line)
        returncode = process.wait()
    elapsed = time.monotonic() - start
    if returncode != 0:
        print(f"stage {args.name}: command failed with exit code {returncode} after {elapsed:.1f} s",
              file=sys.stderr)
        return returncode if returncode > 0 else 1

    missing_outputs = [path for path in args.output if not os.path.exists(path)]
    if missing_outputs:
        print(f"stage {args.name}: command left no " + ", ".join(missing_outputs), file=sys.stderr)
        return 1

    temporary = hash_path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(record) + "\n")
    os.replace(temporary, hash_path)
    print(f"stage {args.name}: done in {elapsed:.1f} s ({summary[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
