#!/usr/bin/env python3
# python3 flow/handoff_clock_arc.py LIB PIN CLOCK
# write_timing_model gives a forwarded clock's output two sequential arcs, rising_edge and
# falling_edge, and the falling-edge arc's rise delays are negative (the rise that follows the
# falling edge, counted back to it). OpenSTA takes that arc for the pin's early latency and
# captures the output bus a cycle early. The two arcs are replaced by one positive-unate
# combinational arc: rise from the rising-edge arc, fall from the falling-edge arc.
import re
import sys


def fail(message):
    print(f"handoff_clock_arc: FAIL ({message})")
    sys.exit(1)


def groups(text, start, end):
    """Top-level timing() groups between start and end, as (begin, finish) offsets."""
    found = []
    for match in re.finditer(r"timing\(\)\s*\{", text[start:end]):
        begin = start + match.start()
        if found and begin < found[-1][1]:
            continue
        depth = 0
        for index in range(start + match.end() - 1, end):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((begin, index + 1))
                    break
        else:
            fail("unbalanced braces in a timing group")
    return found


def table(group, name):
    match = re.search(name + r"\(\w+\)\s*\{[^{}]*\}", group)
    if not match:
        fail(f"no {name} table")
    return match.group(0)


def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_clock_arc.py LIB PIN CLOCK")
    path, pin, clock = sys.argv[1:]
    with open(path) as handle:
        text = handle.read()

    match = re.search(r'pin\("?' + re.escape(pin) + r'"?\)\s*\{', text)
    if not match:
        fail(f"no pin {pin} in {path}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                pin_end = index
                break
    else:
        fail(f"pin {pin} is not closed")

    arcs = {}
    spans = groups(text, match.end(), pin_end)
    for begin, finish in spans:
        group = text[begin:finish]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if not related or related.group(1) != clock or not kind:
            fail(f"pin {pin} has an arc that is not from {clock}")
        arcs[kind.group(1)] = group
    if sorted(arcs) != ["falling_edge", "rising_edge"] or len(spans) != 2:
        fail(f"pin {pin} has arcs {sorted(arcs)}, not one rising_edge and one falling_edge")

    indent = re.search(r"\n([ \t]*)timing\(\)", text[match.start():pin_end]).group(1)
    inner = indent + "  "

    def block(source):
        return "\n".join(inner + line.strip() if i == 0 else line
                         for i, line in enumerate(source.splitlines()))

    rising, falling = arcs["rising_edge"], arcs["falling_edge"]
    arc = "\n".join([
        "timing() {",
        f'{inner}related_pin : "{clock}";',
        f"{inner}timing_sense : positive_unate;",
        f"{inner}timing_type : combinational;",
        block(table(rising, "cell_rise")),
        block(table(rising, "rise_transition")),
        block(table(falling, "cell_fall")),
        block(table(falling, "fall_transition")),
        f"{indent}}}",
    ])
    first, last = spans[0][0], spans[-1][1]
    text = text[:first] + arc + text[last:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"handoff_clock_arc: {pin} from {clock} now one combinational arc in {path}")


main()
