#!/usr/bin/env python3
"""Copy RTL files with every module and package they declare renamed with a prefix."""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    texts = {path: path.read_text() for path in args.files}
    names = sorted({name for text in texts.values() for name in DECLARATION.findall(text)})
    if not names:
        sys.exit("prefix_modules: no module or package declared in the input files")

    # Longest names first, so that a name is never replaced inside a longer one
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    args.out.mkdir(parents=True, exist_ok=True)
    for path, text in texts.items():
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), text)
        (args.out / path.name).write_text(renamed)

    # The copies must declare exactly the prefixed names
    declared = sorted(name for path in texts for name in DECLARATION.findall((args.out / path.name).read_text()))
    expected = sorted(args.prefix + name for path, text in texts.items() for name in DECLARATION.findall(text))
    if declared != expected:
        sys.exit(f"prefix_modules: the copies declare {declared}, expected {expected}")

    print(f"prefix_modules: {len(names)} names renamed with {args.prefix} in {len(texts)} files")


if __name__ == "__main__":
    main()
