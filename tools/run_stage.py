#!/usr/bin/env python3
"""Runs one flow stage when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, command, settings, root):
    # The build folder's own name is left out, so that a stage copied into
    # another build folder with its inputs stays up to date there
    def placed(text):
        return text.replace(root, "<build>") if root else text
    sha = hashlib.sha256()
    sha.update(placed(command).encode())
    for item in settings:
        sha.update(b"\0setting\0" + item.encode())
    for path in sorted(set(paths)):
        sha.update(b"\0file\0" + placed(path).encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--command", required=True)
    parser.add_argument("--root", default="", help="build folder, left out of the key")
    args = parser.parse_args()

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.stage}: missing inputs: {' '.join(missing)}")
    os.makedirs(args.dir, exist_ok=True)
    stamp = os.path.join(args.dir, f"{args.stage}.inputs.sha256")
    key = digest(args.inputs, args.command, args.setting, args.root.rstrip("/"))
    done = all(os.path.isfile(path) for path in args.outputs)
    if done and os.path.isfile(stamp) and open(stamp).read().strip() == key:
        print(f"{args.stage}: up to date")
        return
    if os.path.isfile(stamp):
        os.remove(stamp)

    log = os.path.join(args.dir, f"{args.stage}.log")
    print(f"{args.stage}: running, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(args.command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    wall = time.time() - start
    with open(os.path.join(args.dir, f"{args.stage}.wall_s"), "w") as handle:
        handle.write(f"{wall:.1f}\n")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        sys.exit(f"{args.stage}: failed after {wall:.0f} s")
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.stage}: did not write {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{args.stage}: done in {wall:.0f} s")


if __name__ == "__main__":
    main()
