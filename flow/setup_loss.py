#!/usr/bin/env python3
"""Setup slack lost between each layout stage and sign-off, endpoint by endpoint."""

import argparse
import statistics
import sys


def fail(message):
    sys.exit(f"setup_loss: FAIL {message}")


def clean(name):
    return name.replace("\\", "")


def read_stage(path):
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack_ns"]:
            fail(f"{path} is not an endpoint table")
        for line in handle:
            name, slack = line.rstrip("\n").split("\t")
            name = clean(name)
            slack = float(slack)
            # Several scenes time one endpoint: the worst counts
            if name not in slacks or slack < slacks[name]:
                slacks[name] = slack
    if not slacks:
        fail(f"{path} has no endpoints")
    return slacks


def read_signoff(path):
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            name = clean(fields[5])
            slack = float(fields[4])
            if name not in slacks or slack < slacks[name]:
                slacks[name] = slack
    if not slacks:
        fail(f"{path} has no setup slacks")
    return slacks


def read_paths(path):
    slowest = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        if handle.readline().split("\t")[:3] != ["endpoint", "slack_ns", "slowest_ns"]:
            fail(f"{path} is not a path table")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name = clean(fields[0])
            slowest[name] = max(slowest.get(name, 0.0), float(fields[2]))
    if not slowest:
        fail(f"{path} has no paths")
    return slowest


def quantile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def worst(slacks, count):
    return sorted(slacks, key=slacks.get)[:count]


def loss_row(label, names, stage, reference, least_share):
    found = [name for name in names if name in stage]
    if len(found) < least_share * len(names):
        fail(f"{label}: only {len(found)} of {len(names)} endpoints found")
    losses = [stage[name] - reference[name] for name in found]
    return [label, len(found), min(stage.values()),
            statistics.mean(losses), statistics.pstdev(losses),
            quantile(losses, 0.05), quantile(losses, 0.5), quantile(losses, 0.9),
            quantile(losses, 0.95), max(losses)]


def print_table(title, rows):
    print(title)
    print(f"{'stage':<22}{'ends':>6}{'wns':>8}{'mean':>8}{'sd':>8}{'p5':>8}{'p50':>8}{'p90':>8}{'p95':>8}{'max':>8}")
    for row in rows:
        print(f"{row[0]:<22}{row[1]:>6}" + "".join(f"{value:>8.3f}" for value in row[2:]))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--against", metavar="FILE", help="an endpoint table to take the place of sign-off")
    parser.add_argument("--worst", type=int, default=300)
    parser.add_argument("--least-share", type=float, default=0.9,
                        help="share of the endpoints that every stage must time")
    parser.add_argument("--paths", help="slowest transition on each worst path (transition_survey.tcl)")
    parser.add_argument("--bands", default="0.5", help="transition bounds (ns) that split the worst endpoints")
    parser.add_argument("stages", nargs="+", metavar="NAME=FILE")
    args = parser.parse_args()
    if not args.signoff and not args.against:
        fail("give --signoff or --against")

    reference = read_stage(args.against) if args.against else read_signoff(args.signoff)
    label = args.against.split("/")[-1] if args.against else "sign-off"
    stages = []
    for item in args.stages:
        if "=" not in item:
            fail(f"{item} is not NAME=FILE")
        name, path = item.split("=", 1)
        stages.append((name, read_stage(path)))

    # Loss = slack at the stage less slack at sign-off, on the same endpoint
    ends = worst(reference, args.worst)
    print(f"{label}: {len(reference)} endpoints, worst {min(reference.values()):.3f} ns, "
          f"{len(ends)} worst down to {reference[ends[-1]]:.3f} ns")
    print()
    rows = [loss_row(name, ends, stage, reference, args.least_share) for name, stage in stages]
    print_table(f"Loss to {label} (ns) on its {len(ends)} worst endpoints", rows)

    # The same, with the endpoints split by the slowest transition on their path
    if args.paths:
        slowest = read_paths(args.paths)
        bounds = [0.0] + [float(value) for value in args.bands.split(",")] + [float("inf")]
        for low, high in zip(bounds, bounds[1:]):
            band = [name for name in ends if name in slowest and low < slowest[name] <= high]
            if not band:
                continue
            rows = [loss_row(name, band, stage, reference, args.least_share) for name, stage in stages]
            print_table(f"Loss to {label} (ns) on the {len(band)} of them with the slowest transition "
                        f"over {low:g} and up to {high:g} ns", rows)

    rows = []
    for name, stage in stages:
        own = [end for end in worst(stage, args.worst) if end in reference]
        rows.append(loss_row(name, own, stage, reference, args.least_share))
    print_table(f"Loss to {label} (ns) on each stage's {args.worst} worst endpoints", rows)

    # Loss from each stage to the next one named
    rows = []
    for (name, stage), (_, after) in zip(stages, stages[1:]):
        own = [end for end in worst(stage, args.worst) if end in after]
        rows.append(loss_row(name, own, stage, after, args.least_share))
    print_table(f"Loss to the next stage (ns) on each stage's {args.worst} worst endpoints", rows)
    print("setup_loss: done")


if __name__ == "__main__":
    main()
