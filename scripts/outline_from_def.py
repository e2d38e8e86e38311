#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
PIN_START = re.compile(r"^-\s+(\S+)")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\w+)")
USE = re.compile(r"\+\s*USE\s+(\w+)")


class ParseError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse_pin(statement):
    name = PIN_START.match(statement).group(1)
    if statement.count("+ PORT") > 1:
        raise ParseError(f"pin {name} has more than one port")
    layers = LAYER.findall(statement)
    placements = PLACEMENT.findall(statement)
    if len(layers) != 1 or len(placements) != 1:
        raise ParseError(f"pin {name} has {len(layers)} shapes and {len(placements)} placements, expected one of each")
    direction = DIRECTION.search(statement)
    if not direction:
        raise ParseError(f"pin {name} has no direction")
    use = USE.search(statement)
    layer, *shape = layers[0]
    _, x, y, orientation = placements[0]
    return {
        "name": name,
        "direction": direction.group(1),
        "use": use.group(1) if use else "SIGNAL",
        "layer": layer,
        "shape": [int(value) for value in shape],
        "location": [int(x), int(y)],
        "orientation": orientation,
    }


def read_def(path):
    units = None
    die = None
    rows = []
    pins = []
    section = None
    statement = ""
    with open(path, errors="replace") as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if match := UNITS.match(text):
                    units = int(match.group(1))
                elif match := DIEAREA.match(text):
                    die = [int(value) for value in match.groups()]
                elif match := ROW.match(text):
                    name, site, x, y, orientation, count_x, count_y, step_x, step_y = match.groups()
                    if int(count_y) != 1:
                        raise ParseError(f"row {name} is not a single row")
                    rows.append((site, int(x), int(y), orientation, int(count_x), int(step_x)))
                elif text.startswith("ROW "):
                    raise ParseError(f"unparsed row: {text}")
                elif re.match(r"^PINS\s+\d+\s*;", text):
                    section = "pins"
                    expected = int(text.split()[1])
                continue
            if text.startswith("END PINS"):
                if statement:
                    raise ParseError("unterminated pin statement")
                break
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            if not PIN_START.match(statement):
                raise ParseError(f"unparsed statement in PINS: {statement[:80]}")
            pins.append(parse_pin(statement))
            statement = ""
    if units is None or die is None or not rows or section is None:
        raise ParseError("the DEF lacks UNITS, DIEAREA, ROW or PINS")
    if len(pins) != expected:
        raise ParseError(f"PINS gives {expected} pins, {len(pins)} parsed")
    return units, die, rows, pins


def core_of(rows):
    sites = {row[0] for row in rows}
    steps = {row[5] for row in rows}
    if len(sites) != 1 or len(steps) != 1:
        raise ParseError(f"rows use sites {sorted(sites)} with steps {sorted(steps)}, expected one")
    site = sites.pop()
    step = steps.pop()
    heights = sorted({row[2] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    if any((y - heights[0]) % row_height for y in heights):
        raise ParseError("rows are not on one pitch")
    lx = min(row[1] for row in rows)
    if any((row[1] - lx) % step for row in rows):
        raise ParseError("row origins are not on the site grid")
    ux = max(row[1] + row[4] * step for row in rows)
    core = [lx, heights[0], ux, heights[-1] + row_height]
    orientations = {row[2]: row[3] for row in rows}
    grid = {
        "site": site,
        "site_width": step,
        "row_height": row_height,
        "row_count": (core[3] - core[1]) // row_height,
        "site_count": (ux - lx) // step,
        "first_orientation": orientations[heights[0]],
    }
    return core, grid


def main():
    parser = argparse.ArgumentParser(description="Die, core rows and signal pins of a released layout's DEF, as Tcl.")
    parser.add_argument("def_file")
    parser.add_argument("--release", required=True, help="release whose final DEF is read, such as 1.3")
    parser.add_argument("--source", default="build/flow/final/paisley_mvr.def",
                        help="where make writes that DEF, for the regeneration note")
    parser.add_argument("--commit", required=True, help="commit whose files built that DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, die, rows, pins = read_def(args.def_file)
        core, grid = core_of(rows)
    except (OSError, ParseError) as error:
        print(f"outline_from_def: {error}", file=sys.stderr)
        return 2
    signal_pins = sorted((pin for pin in pins if pin["use"] not in ("POWER", "GROUND")), key=lambda pin: pin["name"])
    checksum = sha256(args.def_file)

    tag = args.release.replace(".", "_")
    lines = [
        f"# Generated by scripts/outline_from_def.py from release {args.release}'s final DEF, which make",
        f"# final writes to {args.source} at commit {args.commit[:12]}",
        f"# (sha256 {checksum}).",
        "# Do not edit. Regenerate with",
        f"#   python3 scripts/outline_from_def.py --release {args.release} --commit {args.commit[:12]} \\",
        f"#       --out flow/outline_release_{tag}.tcl {args.source}",
        "# Lengths are in database units.",
        f"set outline_release {args.release}",
        f"set outline_dbu {units}",
        f"set outline_die {{{' '.join(str(value) for value in die)}}}",
        f"set outline_core {{{' '.join(str(value) for value in core)}}}",
        "set outline_rows {" + " ".join(f"{key} {grid[key]}" for key in
                                        ("site", "site_width", "row_height", "row_count", "site_count", "first_orientation")) + "}",
        "",
        "# name direction layer shape (lx ly ux uy about the location) location (x y) orientation",
        "set outline_pins {",
    ]
    for pin in signal_pins:
        fields = [pin["name"], pin["direction"], pin["layer"], *pin["shape"], *pin["location"], pin["orientation"]]
        lines.append("    {" + " ".join(str(field) for field in fields) + "}")
    lines.append("}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{args.out}: die {die}, core {core}, {grid['row_count']} rows of {grid['site_count']} sites, "
          f"{len(signal_pins)} signal pins of {len(pins)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
