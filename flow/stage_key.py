#!/usr/bin/env python3
"""Write the key of a build stage: the SHA-256 of each input file, the output of each tool command and each
value, one a line. The key file is rewritten only when that text changes, so make redoes a stage that depends on
it only when an input's content changed. A missing input, a failing command or an empty file list is an error."""

import argparse
import hashlib
import os
import shlex
import subprocess
import sys
from pathlib import Path


class StageKeyError(Exception):
    pass


def file_line(path):
    if not path.is_file():
        raise StageKeyError(f"missing input {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return f"file {digest.hexdigest()} {path}"


def command_line(command):
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise StageKeyError(f"command '{command}' could not run: {error}") from error
    output = " ".join((result.stdout + result.stderr).split())
    if result.returncode != 0 or not output:
        raise StageKeyError(f"command '{command}' gave exit code {result.returncode} and output '{output}'")
    return f"command {command}: {output}"


def key_text(files, commands, values):
    if not files:
        raise StageKeyError("no input files")
    lines = [file_line(Path(name)) for name in files]
    lines += [command_line(command) for command in commands]
    lines += [f"value {value}" for value in values]
    return "\n".join(lines) + "\n"


def changes(old, new):
    """Names of the inputs whose lines differ between two key texts."""
    def entries(text):
        table = {}
        for line in text.splitlines():
            kind, _, rest = line.partition(" ")
            name = rest.split(" ", 1)[-1] if kind == "file" else rest.split(":", 1)[0].split("=", 1)[0]
            table[name] = line
        return table

    before, after = entries(old), entries(new)
    return sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", type=Path, help="key file to write")
    parser.add_argument("files", nargs="*", help="input files, hashed by content")
    parser.add_argument("--command", action="append", default=[], help="tool command whose output belongs to the key")
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE setting of the stage")
    args = parser.parse_args()

    try:
        new = key_text(args.files, args.command, args.value)
    except StageKeyError as error:
        print(f"stage_key: {args.key}: {error}", file=sys.stderr)
        return 1

    old = args.key.read_text() if args.key.is_file() else None
    if old == new:
        return 0

    # write beside and rename, so that an interrupted call never leaves half a key
    args.key.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.key.with_name(f".{args.key.name}.{os.getpid()}")
    temporary.write_text(new)
    os.replace(temporary, args.key)
    what = "new" if old is None else "changed: " + " ".join(changes(old, new))
    print(f"{args.key} {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
