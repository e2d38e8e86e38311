#!/usr/bin/env python3
"""Hold the hand-off timing views to their own corners.

A timing model written with both corners loaded gives the fast view the slow corner's
clock-to-output, which hides hold misses at the chip's top. Each output arc from a
clock edge (timing_type rising_edge or falling_edge) must therefore be faster in the
fast view than in the slow one, and the two views must hold the same arcs. The corners'
tables have different indices, so each table's least and greatest values are compared. Exit 0 when they do, 1 on any miss, and 1 too when a view holds no such arc
or a table can't be read.

usage: check_handoff_corners.py SLOW.lib FAST.lib
"""
import re
import sys

EDGE_TYPES = ("rising_edge", "falling_edge")


def blocks(text, keyword):
    """Yield (argument, body) of every 'keyword (argument) { body }' group in text."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unclosed group {keyword} ({match.group(1)})")
        yield match.group(1), text[match.end():index - 1]


def table_values(body, table):
    """Numbers of one table (cell_rise, cell_fall) in a timing group, or None."""
    for _, content in blocks(body, table):
        values = re.search(r"values\s*\((.*?)\)\s*;", content, re.S)
        if not values:
            raise ValueError(f"{table} has no values")
        numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values.group(1))
        return [float(number) for number in numbers]
    return None


def edge_arcs(path):
    """{(pin, related pin, edge, table): values} of every clock-edge output arc."""
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for _, cell in blocks(text, "cell"):
        for pin, pin_body in blocks(cell, "pin"):
            if not re.search(r"direction\s*:\s*output\s*;", pin_body):
                continue
            for order, (_, timing) in enumerate(blocks(pin_body, "timing")):
                kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", timing)
                if not kind or kind.group(1) not in EDGE_TYPES:
                    continue
                related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", timing)
                if not related:
                    raise ValueError(f"{path}: arc to {pin} without related_pin")
                for table in ("cell_rise", "cell_fall"):
                    values = table_values(timing, table)
                    if values is not None:
                        arcs[(pin, related.group(1), kind.group(1), table, order)] = values
    return arcs


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 1
    slow_path, fast_path = sys.argv[1:]
    try:
        slow = edge_arcs(slow_path)
        fast = edge_arcs(fast_path)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the views: {error}")
        return 1
    if not slow or not fast:
        print(f"FAIL no clock-to-output arc: {len(slow)} in the slow view, {len(fast)} in the fast one")
        return 1
    failures = []
    if set(slow) != set(fast):
        failures.append(f"the views hold different arcs ({len(set(slow) ^ set(fast))} differ)")
    ratios = []
    for key in sorted(set(slow) & set(fast)):
        for pick in (min, max):
            slow_value, fast_value = pick(slow[key]), pick(fast[key])
            if slow_value <= 0 or fast_value >= slow_value:
                failures.append(f"{key[0]} from {key[1]} {key[3]} ({pick.__name__}): "
                                f"fast {fast_value} against slow {slow_value}")
                break
            ratios.append(fast_value / slow_value)
    print(f"{len(slow)} clock-to-output tables compared; fast/slow ratio "
          f"{min(ratios, default=0):.3f} to {max(ratios, default=0):.3f}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("HANDOFF CORNERS FAIL" if failures else "HANDOFF CORNERS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
