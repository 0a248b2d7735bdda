#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""
import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256(" ".join(command).encode())
    for path in sorted(set(paths)):
        p = pathlib.Path(path)
        if not p.is_file():
            sys.exit(f"stage: input {path} is missing")
        h.update(path.encode())
        h.update(p.read_bytes())
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--filelist", action="append", default=[],
                        help="a file listing more inputs, one per line")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--stamps", default="build/stamps")
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage: the command follows --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage: no command after --")
    inputs = list(args.inputs)
    for filelist in args.filelist:
        inputs.append(filelist)
        for line in pathlib.Path(filelist).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith(("#", "//", "-", "+")):
                inputs.append(line)

    stamp = pathlib.Path(args.stamps) / f"{args.name}.sha256"
    key = digest(inputs, command)
    fresh = stamp.is_file() and stamp.read_text().strip() == key
    if fresh and all(pathlib.Path(o).exists() for o in args.outputs):
        print(f"stage {args.name}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [o for o in args.outputs if not pathlib.Path(o).exists()]
    if missing:
        sys.exit(f"stage {args.name}: outputs missing after the run: {missing}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
