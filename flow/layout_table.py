#!/usr/bin/env python3
"""Table of the layouts that flow/layouts.mk builds: setup and the write path
before and after the ECO stage, the hold cells on the write logic, and
sign-off's setup and hold. python3 flow/layout_table.py LAYOUT_DIR ..."""
import os
import re
import sys


def fail(text):
    sys.exit(f"layout_table: FAIL {text}")


def read_pairs(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    pairs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                pairs[fields[0]] = fields[1]
    return pairs


def number(pairs, key, path):
    try:
        return float(pairs[key])
    except (KeyError, ValueError):
        fail(f"no {key} in {path}")


def signoff_figures(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    match = re.search(r"setup_slack_ns=(-?[\d.]+) hold_slack_ns=(-?[\d.]+)", text)
    if not match:
        fail(f"no setup and hold figures in {path}")
    verdicts = re.findall(r"^(PASS|FAIL)\s+(\w+)", text, re.M)
    if not verdicts:
        fail(f"no check verdicts in {path}")
    failed = [name for verdict, name in verdicts if verdict == "FAIL"]
    return float(match.group(1)), float(match.group(2)), failed


def overflow(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    found = "0"
    with open(path) as handle:
        for line in handle:
            match = re.search(r"GRT-9010\] (\d+) gcell edges", line)
            if match:
                found = match.group(1)
    return found


def main():
    rows = []
    for folder in sys.argv[1:]:
        name = os.path.basename(folder.rstrip("/"))
        density = "0." + re.sub(r"^d0*", "", name)
        eco_path = os.path.join(folder, "eco", "eco.summary.txt")
        eco = read_pairs(eco_path)
        before_path = os.path.join(folder, "write_before.txt")
        after_path = os.path.join(folder, "write_after.txt")
        before = read_pairs(before_path)
        after = read_pairs(after_path)
        setup, hold, failed = signoff_figures(os.path.join(folder, "signoff.log"))
        rows.append({
            "name": name,
            "density": density,
            "block_before": number(eco, "setup_wns_before_ns", eco_path),
            "block_after": number(eco, "setup_wns_ns", eco_path),
            "write_before": number(before, "write_path_slack_ns", before_path),
            "write_after": number(after, "write_path_slack_ns", after_path),
            "hold_cells_before": int(number(before, "write_path_hold_cells", before_path)),
            "hold_cells_after": int(number(after, "write_path_hold_cells", after_path)),
            "signoff_setup": setup,
            "signoff_hold": hold,
            "failed": ", ".join(failed) if failed else "none",
            "overflow": overflow(os.path.join(folder, "route", "route.log")),
        })
    if not rows:
        fail("no layouts given")
    header = ["Layout", "Density", "Block setup before / after ECO (ns)", "Write before / after ECO (ns)",
              "Hold cells on the write logic, before / after ECO", "Global route edges over capacity",
              "Sign-off setup, hold (ns)", "Sign-off checks failed"]
    print(".. list-table::\n   :header-rows: 1\n")
    print("\n".join(("   * - " if index == 0 else "     - ") + text for index, text in enumerate(header)))
    for row in rows:
        cells = [row["name"], row["density"],
                 f"{row['block_before']:+.3f} / {row['block_after']:+.3f}",
                 f"{row['write_before']:+.3f} / {row['write_after']:+.3f}",
                 f"{row['hold_cells_before']} / {row['hold_cells_after']}",
                 row["overflow"],
                 f"{row['signoff_setup']:+.3f}, {row['signoff_hold']:+.3f}",
                 row["failed"]]
        print("\n".join(("   * - " if index == 0 else "     - ") + text for index, text in enumerate(cells)))
    writes = [row["write_before"] for row in rows]
    blocks = [row["block_before"] for row in rows]
    setups = [row["signoff_setup"] for row in rows]
    print()
    print(f"layout_table: {len(rows)} layouts; write before ECO {min(writes):+.3f} to {max(writes):+.3f} ns, "
          f"spread {max(writes) - min(writes):.3f} ns; block before ECO {min(blocks):+.3f} to {max(blocks):+.3f} ns; "
          f"sign-off setup {min(setups):+.3f} to {max(setups):+.3f} ns")


if __name__ == "__main__":
    main()
