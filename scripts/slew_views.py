#!/usr/bin/env python3
"""Join copies of a partition's timing view, each written with its data
inputs at one slew, into one view whose input checks and feedthrough arcs
are tables over the input slew.

    slew_views.py OUTPUT SLEW VIEW CHECKS [SLEW VIEW CHECKS ...]

Each CHECKS file (scripts/timing_view.tcl) gives every data input's setup and
hold checks, rising and falling, as the partition's session reads them with
the derates at that slew. Those values replace the view's own, which the
timer writes without the derates; a derated check lighter than the view's
stops the join, as does a check of the view that the file lacks.

The copies come from one session (scripts/timing_view.tcl) and must agree
line for line except in the numbers of those checks and arcs. In a timing
group whose related pin is a data input (setup, hold, recovery, removal or
combinational), each scalar constraint becomes a table over
constrained_pin_transition, and each delay or transition table over the
output load becomes a table over input_net_transition and that load. Any
other number may differ between the copies by the timer's merging of slews
alone, by at most 2 ps, or by at most 10 ps, where the line takes its
largest value over the copies; more stops the join, as does a copy with
other lines, since the view would then depend on the input slew in a way
that no table here carries.
"""

import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
CHECKS = ("setup_", "hold_", "recovery_", "removal_", "skew_", "non_seq_")
CONSTRAINT_TEMPLATE = "view_input_slew"
DELAY_TEMPLATE = "view_input_slew_delay"
TOLERANCE = 2.0  # ps, for lines outside the joined tables that keep the first copy
LATEST = 10.0  # ps, for lines outside them that take the largest value
LIGHTER = 0.5  # ps that a derated check may read lighter than the view's, for rounding


def fail(message):
    print(f"slew-views: {message}")
    sys.exit(1)


def shape(line):
    return NUMBER.sub("N", line)


def values_of(line):
    match = re.match(r'\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*$', line)
    if not match:
        return None
    return [item.strip() for item in match.group(1).split(",")]


def index_of(line):
    match = re.match(r'\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*$', line)
    if not match:
        return None
    return match.group(1)


def read_checks(name):
    """{(pin, 'setup'|'hold', 'rise'|'fall'): ps} from one copy's checks file"""
    found = {}
    try:
        with open(name) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {name}: {error}")
    if not lines or lines[0] != "pin\tsetup_rise\tsetup_fall\thold_rise\thold_fall":
        fail(f"{name} does not start with the checks' header")
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{name} line {number}: {len(fields)} fields, not 5")
        for (check, edge), value in zip(
                (("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")), fields[1:]):
            if value == "none":
                continue
            try:
                found[(fields[0], check, edge)] = float(value)
            except ValueError:
                fail(f"{name} line {number}: '{value}' is not a time")
    if not found:
        fail(f"{name} holds no check")
    return found


def main(argv):
    if len(argv) < 5 or (len(argv) - 2) % 3 != 0:
        fail("usage: slew_views.py OUTPUT SLEW VIEW CHECKS [SLEW VIEW CHECKS ...]")
    output = argv[1]
    triples = list(zip(argv[2::3], argv[3::3], argv[4::3]))
    pairs = [(slew, name) for slew, name, _ in triples]
    checks = [read_checks(name) for _, _, name in triples]
    slews = []
    copies = []
    for slew, name in pairs:
        try:
            value = float(slew)
        except ValueError:
            fail(f"'{slew}' is not a slew")
        if slews and value <= slews[-1]:
            fail("the slews must rise from copy to copy")
        slews.append(value)
        try:
            with open(name) as handle:
                copies.append(handle.read().split("\n"))
        except OSError as error:
            fail(f"cannot read {name}: {error}")
    if len(copies) < 2:
        fail("a table needs at least two slews")
    base = copies[0]
    for (slew, name), lines in zip(pairs[1:], copies[1:]):
        if len(lines) != len(base):
            fail(f"{name} has {len(lines)} lines, the copy at {pairs[0][0]} ps {len(base)}")
        for number, (line, first) in enumerate(zip(lines, base), 1):
            if shape(line) != shape(first):
                fail(f"{name} line {number} differs from the first copy in more than its numbers")
    slew_index = ", ".join(f"{value:.5f}" for value in slews)

    # Data inputs: pins of input direction that are no clock
    data_inputs = set()
    clocks = set()
    current = None
    for line in base:
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$', stripped)
        if match:
            current = match.group(1)
            continue
        if current is None:
            continue
        if re.match(r"direction\s*:\s*input\s*;", stripped):
            data_inputs.add(current)
        if re.match(r"clock\s*:\s*true\s*;", stripped):
            clocks.add(current)
        if re.match(r"timing\s*\(", stripped):
            current = None
    data_inputs -= clocks
    if not data_inputs:
        fail("the view has no data input")

    corrections = []
    out = []
    placed = {}  # output line of each base line copied as it is
    templates = {}  # load index of each delay table joined -> its template's name
    stack = []  # open groups: (kind, header)
    timing_type = None
    related_pin = None
    in_pin = None
    converted = 0
    changed_lines = {n for n in range(len(base)) if any(c[n] != base[n] for c in copies[1:])}
    handled = set()
    template_end = None
    n = 0
    while n < len(base):
        line = base[n]
        stripped = line.strip()
        opener = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{\s*$", stripped)
        if opener:
            kind, argument = opener.group(1), opener.group(2).strip().strip('"')
            if kind == "pin":
                in_pin = argument
            if kind == "timing":
                timing_type = None
                related_pin = None
            table = kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
                             "rise_transition", "fall_transition")
            if table and stack and stack[-1][0] == "timing":
                is_check = timing_type is not None and timing_type.startswith(CHECKS)
                if kind in ("rise_constraint", "fall_constraint") and is_check and argument == "scalar" \
                        and in_pin in data_inputs:
                    rows = [values_of(c[n + 1]) for c in copies]
                    close = base[n + 2].strip()
                    if any(r is None or len(r) != 1 for r in rows) or close != "}":
                        fail(f"line {n + 1}: a scalar check without one value")
                    if timing_type not in ("setup_rising", "hold_rising"):
                        fail(f"line {n + 1}: no derated values for a {timing_type} check")
                    key = (in_pin, timing_type.split("_")[0], kind.split("_")[0])
                    derated = []
                    for found, row, (slew, _) in zip(checks, rows, pairs):
                        if key not in found:
                            fail(f"the checks at {slew} ps lack the {key[1]} check of {in_pin}, {key[2]}")
                        change = found[key] - float(row[0])
                        if change < -LIGHTER:
                            fail(f"the derated {key[1]} check of {in_pin}, {key[2]}, at {slew} ps is "
                                 f"{-change:.3f} ps lighter than the view's")
                        corrections.append(change)
                        derated.append(f"{found[key]:.5f}")
                    rows = [[value] for value in derated]
                    indent = line[: len(line) - len(line.lstrip())]
                    inner = base[n + 1][: len(base[n + 1]) - len(base[n + 1].lstrip())]
                    out.append(f"{indent}{kind}({CONSTRAINT_TEMPLATE}) {{")
                    out.append(f'{inner}index_1("{slew_index}");')
                    out.append(f'{inner}values("{", ".join(r[0] for r in rows)}");')
                    out.append(base[n + 2])
                    handled.update({n + 1})
                    converted += 1
                    n += 3
                    continue
                if kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition") \
                        and timing_type == "combinational" and related_pin in data_inputs:
                    indent = line[: len(line) - len(line.lstrip())]
                    inner = base[n + 1][: len(base[n + 1]) - len(base[n + 1].lstrip())]
                    if argument == "scalar":
                        rows = [values_of(c[n + 1]) for c in copies]
                        if any(r is None or len(r) != 1 for r in rows) or base[n + 2].strip() != "}":
                            fail(f"line {n + 1}: a scalar arc without one value")
                        out.append(f"{indent}{kind}({DELAY_TEMPLATE}) {{")
                        out.append(f'{inner}index_1("{slew_index}");')
                        out.append(f'{inner}values("{", ".join(r[0] for r in rows)}");')
                        out.append(base[n + 2])
                        handled.add(n + 1)
                        converted += 1
                        n += 3
                        continue
                    loads = index_of(base[n + 1])
                    rows = [values_of(c[n + 2]) for c in copies]
                    if loads is None or any(r is None for r in rows) or base[n + 3].strip() != "}":
                        fail(f"line {n + 1}: an arc table that is not one index over the load")
                    if any(c[n + 1] != base[n + 1] for c in copies[1:]):
                        fail(f"line {n + 2}: the copies index the load differently")
                    if loads not in templates:
                        templates[loads] = f"{DELAY_TEMPLATE}_{len(templates) + 1}"
                    out.append(f"{indent}{kind}({templates[loads]}) {{")
                    out.append(f'{inner}index_1("{slew_index}");')
                    out.append(f'{inner}index_2("{loads}");')
                    joined = ", ".join('"' + ", ".join(r) + '"' for r in rows)
                    out.append(f"{inner}values({joined});")
                    out.append(base[n + 3])
                    handled.add(n + 2)
                    converted += 1
                    n += 4
                    continue
            stack.append((kind, argument))
            placed[n] = len(out)
            out.append(line)
            n += 1
            continue
        if stripped == "}":
            if not stack:
                fail(f"line {n + 1}: a closing brace without a group")
            kind, _ = stack.pop()
            if kind == "pin":
                in_pin = None
            placed[n] = len(out)
            out.append(line)
            if kind == "lu_table_template":
                template_end = len(out)
            n += 1
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r'related_pin\s*:\s*"([^"]*)"\s*;', stripped)
        if match:
            related_pin = match.group(1)
        placed[n] = len(out)
        out.append(line)
        n += 1

    if stack:
        fail("the view ends inside a group")
    # Elsewhere the copies may differ only by the timer's merging of slews at
    # a gate that a data input shares with a clock path, which moves a
    # clock-to-output arc. Within TOLERANCE those lines keep the first copy's
    # values, as a view written at its slew alone would. Up to LATEST they
    # take each number's largest value over the copies, the clock-to-output
    # at the worst input slew, which is safe for setup and up to that
    # difference light for hold. A larger difference stops the join.
    left = sorted(changed_lines - handled)
    worst = 0.0
    latest = 0
    for number in left:
        first = [float(x) for x in NUMBER.findall(base[number])]
        spread = 0.0
        for lines in copies[1:]:
            other = [float(x) for x in NUMBER.findall(lines[number])]
            spread = max([spread] + [abs(a - b) for a, b in zip(first, other)])
        worst = max(worst, spread)
        if spread > TOLERANCE and spread <= LATEST and number in placed:
            values = [[float(x) for x in NUMBER.findall(c[number])] for c in copies]
            largest = iter(max(column) for column in zip(*values))
            out[placed[number]] = NUMBER.sub(lambda m: f"{next(largest):.5f}", base[number])
            latest += 1
    if worst > LATEST:
        line = left[0]
        fail(f"{len(left)} lines differ between the copies outside the tables joined here, "
             f"by up to {worst:.3f}, over the {LATEST} allowed; first line {line + 1}: {base[line].strip()}")
    if converted == 0 or not corrections:
        fail("no input check was found")
    if template_end is None:
        fail("the view has no table template to follow")

    header = [
        f"  lu_table_template({CONSTRAINT_TEMPLATE}) {{",
        "    variable_1 : constrained_pin_transition;",
        f'    index_1("{slew_index}");',
        "  }",
        f"  lu_table_template({DELAY_TEMPLATE}) {{",
        "    variable_1 : input_net_transition;",
        f'    index_1("{slew_index}");',
        "  }",
    ]
    for loads, name in templates.items():
        header += [
            f"  lu_table_template({name}) {{",
            "    variable_1 : input_net_transition;",
            "    variable_2 : total_output_net_capacitance;",
            f'    index_1("{slew_index}");',
            f'    index_2("{loads}");',
            "  }",
        ]
    out[template_end:template_end] = header
    with open(output, "w") as handle:
        handle.write("\n".join(out))
    print(f"slew-views: wrote {output}, {converted} tables over {len(slews)} input slews "
          f"({', '.join(f'{s:g}' for s in slews)} ps); {len(left)} other lines differ by up to "
          f"{worst:.3f} ps, {latest} of them over {TOLERANCE:g} ps with their largest values and the "
          f"rest with the first copy's; the derates add "
          f"{sum(corrections) / len(corrections):.1f} ps to a check on average and up to {max(corrections):.1f}")


if __name__ == "__main__":
    main(sys.argv)
