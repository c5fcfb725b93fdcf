#!/usr/bin/env python3
"""Run a build stage again only when the content of its inputs has changed.

Usage: stage.py NAME [--input PATH_OR_GLOB ...] [--output PATH ...] -- COMMAND ...

The stamp build/stamps/NAME.sha holds the hash of every input file's path and content and of the
command line. The command runs when the stamp differs, or when an output is missing. A failed
command leaves no stamp, so the stage runs again next time.
"""

import glob
import hashlib
import os
import subprocess
import sys
from pathlib import Path


def parse(argv):
    if "--" not in argv:
        sys.exit("stage.py: the command must follow --")
    split = argv.index("--")
    options, command = argv[:split], argv[split + 1:]
    if not options or not command:
        sys.exit("stage.py: usage: stage.py NAME [--input P ...] [--output P ...] -- COMMAND ...")
    name, inputs, outputs, key = options[0], [], [], None
    for word in options[1:]:
        if word in ("--input", "--output"):
            key = word
        elif key == "--input":
            inputs.append(word)
        elif key == "--output":
            outputs.append(word)
        else:
            sys.exit(f"stage.py: unexpected argument {word}")
    return name, inputs, outputs, command


def files_of(patterns):
    found = set()
    for pattern in patterns:
        hits = glob.glob(pattern, recursive=True)
        if not hits:
            sys.exit(f"stage.py: input {pattern} matches nothing")
        for hit in hits:
            path = Path(hit)
            if path.is_dir():
                found.update(p for p in path.rglob("*") if p.is_file() and "__pycache__" not in p.parts)
            else:
                found.add(path)
    return sorted(found)


def digest(files, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in files:
        total.update(str(path).encode() + b"\0")
        total.update(path.read_bytes())
    return total.hexdigest()


def main():
    name, inputs, outputs, command = parse(sys.argv[1:])
    stamp = Path("build/stamps") / f"{name}.sha"
    wanted = digest(files_of(inputs), command)
    missing = [path for path in outputs if not Path(path).exists()]
    if stamp.exists() and stamp.read_text().strip() == wanted and not missing:
        print(f"stage {name}: inputs unchanged, kept")
        return 0
    print(f"stage {name}: running {' '.join(command)}", flush=True)
    done = subprocess.run(command)
    if done.returncode != 0:
        stamp.unlink(missing_ok=True)
        print(f"stage {name}: failed with exit code {done.returncode}")
        return done.returncode
    lost = [path for path in outputs if not Path(path).exists()]
    if lost:
        print(f"stage {name}: finished without {', '.join(lost)}")
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
