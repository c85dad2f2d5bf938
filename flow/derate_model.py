# Scales the delay arcs of a timing model by the block's own derates

import argparse
import os
import re
import sys

# The model writer leaves these arcs without the derate, so we scale them.
# Check arcs (setup, hold, pulse width, period) come out of the writer with
# the derate already in them. The clock tree arcs are the insertion delay that
# the top's tree builder balances to, and stay as written. Any other timing
# type stops the script, because we cannot tell whether the writer derated it.
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
KEPT_TYPES = {
    "setup_rising", "setup_falling", "hold_rising", "hold_falling",
    "min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path",
}
DELAY_TABLES = {"cell_rise", "cell_fall"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
SCALED_COMMENT = "delay arcs carry the block's derate, early {early:g}, late {late:g}"


class ModelError(Exception):
    pass


def read_derates(path):
    factors = {}
    with open(path) as constraints:
        for number, line in enumerate(constraints, 1):
            words = line.split()
            if not words or words[0] != "set_timing_derate":
                continue
            # Only a design-wide factor on cells and wires scales every path
            # of the block by the same amount
            if len(words) != 4 or words[1] not in ("-early", "-late") or words[3] not in ("-cell_delay", "-net_delay"):
                raise ModelError(f"{path}:{number}: cannot apply '{line.strip()}' to a whole arc")
            key = (words[1][1:], words[3][1:])
            if key in factors:
                raise ModelError(f"{path}:{number}: a second {key[0]} derate on {key[1]}")
            factors[key] = float(words[2])
    derates = {}
    for side in ("early", "late"):
        cell = factors.get((side, "cell_delay"))
        net = factors.get((side, "net_delay"))
        if cell is None or net is None or cell != net:
            raise ModelError(f"{path}: {side} derate on cells {cell} and on nets {net}, need one factor for both")
        derates[side] = cell
    return derates


def read_templates(lines):
    templates = {"scalar": 1}
    name = None
    for line in lines:
        match = re.match(r"\s*lu_table_template\((\S+)\)\s*\{", line)
        if match:
            name = match.group(1)
            templates[name] = 1
        elif name is not None:
            match = re.match(r'\s*index_\d\("([^"]*)"\);', line)
            if match:
                templates[name] *= len(match.group(1).split(","))
            elif line.strip() == "}":
                name = None
    return templates


def table_values(lines, templates, where):
    """Values of one table, checked against the size of its template."""
    match = re.match(r"\s*(\w+)\((\S+)\)\s*\{\s*$", lines[0])
    template = match.group(2)
    if template not in templates:
        raise ModelError(f"{where}: table {match.group(1)} has the unknown template {template}")
    body = "".join(line.strip().rstrip("\\") for line in lines[1:-1])
    content = re.fullmatch(r'values\(("[^"]*"(?:,"[^"]*")*)\);', body)
    if content is None:
        raise ModelError(f"{where}: cannot read the values of {match.group(1)}: {body[:80]}")
    fields = [field for row in re.findall(r'"([^"]*)"', content.group(1)) for field in row.split(",")]
    if not all(NUMBER.fullmatch(field.strip()) for field in fields):
        raise ModelError(f"{where}: {match.group(1)} holds a value that is not a number")
    if len(fields) != templates[template]:
        raise ModelError(f"{where}: {match.group(1)} holds {len(fields)} values, its template {template} {templates[template]}")
    return [float(field) for field in fields]


def number_text(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def scaled_table(lines, factor):
    head, *body, tail = lines
    body = [NUMBER.sub(lambda match: number_text(float(match.group()) * factor), line) for line in body]
    return [head, *body, tail]


def split_group(lines, start):
    """Lines of the group that opens at lines[start], up to its closing brace."""
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            return end + 1
    raise ModelError(f"line {start + 1}: group not closed")


def parse_timing(lines, first_line, templates, pin):
    """Timing type, related pin, early flag and tables of one timing group."""
    where = f"pin {pin}, line {first_line}"
    group = {"type": None, "related": None, "early": False, "tables": [], "where": where}
    index = 1
    while index < len(lines) - 1:
        line = lines[index]
        words = line.replace(";", " ").replace(":", " ").split()
        if re.match(r"\s*\w+\(\S+\)\s*\{", line):
            end = index + split_group(lines[index:], 0)
            group["tables"].append((index, end))
            index = end
            continue
        if words and words[0] == "timing_type":
            group["type"] = words[1]
        elif words and words[0] == "related_pin":
            group["related"] = words[1].strip('"')
        elif words and words[0] == "sdf_cond":
            group["early"] = True
        index += 1
    if group["type"] is None:
        raise ModelError(f"{where}: timing group without a timing_type")
    if group["type"] not in DELAY_TYPES | KEPT_TYPES:
        raise ModelError(f"{where}: timing type {group['type']} is neither a delay arc nor a derated check")
    return group


def derate_model(lines, derates):
    templates = read_templates(lines)
    comment = [index for index, line in enumerate(lines) if re.match(r"\s*comment\s*:", line)]
    if len(comment) != 1 or not re.match(r'\s*comment\s*:\s*"";', lines[comment[0]]):
        raise ModelError("the library comment is not empty, so the model may have been scaled already")
    lines = list(lines)
    lines[comment[0]] = re.sub(r'""', '"' + SCALED_COMMENT.format(**derates) + '"', lines[comment[0]])

    out = []
    pin = None
    arcs = {}
    counts = {"groups": 0, "tables": 0, "values": 0, "input_output": 0}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        if not re.match(r"\s*timing\(\)\s*\{", line):
            out.append(line)
            index += 1
            continue
        end = index + split_group(lines[index:], 0)
        group_lines = lines[index:end]
        group = parse_timing(group_lines, index + 1, templates, pin)
        if group["type"] in DELAY_TYPES:
            # The writer gives each delay arc twice: the early times in the
            # group with an sdf_cond, the late times in the other. The values
            # must bear that out before either is scaled.
            side = "early" if group["early"] else "late"
            key = (pin, group["related"], group["type"])
            tables = {}
            for start, stop in group["tables"]:
                name = re.match(r"\s*(\w+)\(", group_lines[start]).group(1)
                if name in DELAY_TABLES:
                    tables[name] = table_values(group_lines[start:stop], templates, group["where"])
                    group_lines[start:stop] = scaled_table(group_lines[start:stop], derates[side])
                    counts["tables"] += 1
                    counts["values"] += len(tables[name])
            if set(tables) != DELAY_TABLES:
                raise ModelError(f"{group['where']}: delay arc with the tables {sorted(tables)}, not cell_rise and cell_fall")
            if key in arcs and side in arcs[key]:
                raise ModelError(f"{group['where']}: two {side} groups for {key}")
            arcs.setdefault(key, {})[side] = tables
            counts["groups"] += 1
            if group["type"].startswith("combinational"):
                counts["input_output"] += 1
        out.extend(group_lines)
        index = end

    for key, sides in arcs.items():
        if set(sides) != {"early", "late"}:
            raise ModelError(f"pin {key[0]}: the arc from {key[1]} has only its {' '.join(sides)} group")
        for name in DELAY_TABLES:
            if any(early > late + 1e-5 for early, late in zip(sides["early"][name], sides["late"][name])):
                raise ModelError(f"pin {key[0]}: {name} of the early group exceeds the late one, so the groups are not what we take them for")
    if not arcs:
        raise ModelError("no delay arc found")
    return out, len(arcs), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="constraints that hold the block's derates")
    parser.add_argument("model", help="model as the writer gives it")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        derates = read_derates(args.sdc)
        with open(args.model) as model:
            lines = model.readlines()
        out, arcs, counts = derate_model(lines, derates)
    except (ModelError, OSError) as error:
        sys.exit(f"derate_model: FAIL {args.model}: {error}")

    partial = args.output + ".partial"
    with open(partial, "w") as model:
        model.writelines(out)
    os.replace(partial, args.output)
    print(f"derate_model: {arcs} delay arcs ({counts['input_output']} from an input) scaled by early "
          f"{derates['early']:g} and late {derates['late']:g}: {counts['groups']} groups, {counts['tables']} tables, "
          f"{counts['values']} values, in {args.output}")


if __name__ == "__main__":
    main()
