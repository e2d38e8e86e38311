#!/usr/bin/env python3
import argparse
import re
import sys

# Pin statements that carry no geometry
PIN_NOTES = re.compile(r"^(ANTENNA\w*|TAPERRULE|MUSTJOIN|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|SHAPE)\b")


class ParseError(Exception):
    pass


def read_outline(path):
    outline = {"pins": {}}
    in_pins = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if in_pins:
                if text == "}":
                    in_pins = False
                    continue
                fields = text.strip("{}").split()
                if len(fields) != 10:
                    raise ParseError(f"{path}:{number}: unparsed pin: {text}")
                name, direction, layer = fields[:3]
                lx, ly, ux, uy, x, y = (int(value) for value in fields[3:9])
                outline["pins"][name] = (direction, {(layer, x + lx, y + ly, x + ux, y + uy)})
                continue
            if text == "set outline_pins {":
                in_pins = True
            elif match := re.match(r"^set outline_(dbu|release) (\S+)$", text):
                outline[match.group(1)] = match.group(2)
            elif match := re.match(r"^set outline_(die|core) \{(-?\d+) (-?\d+) (-?\d+) (-?\d+)\}$", text):
                outline[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
            elif not text.startswith("set outline_"):
                raise ParseError(f"{path}:{number}: unparsed line: {text}")
    for key in ("dbu", "release", "die"):
        if key not in outline:
            raise ParseError(f"{path}: no outline_{key}")
    if in_pins or not outline["pins"]:
        raise ParseError(f"{path}: no complete pin list")
    outline["dbu"] = int(outline["dbu"])
    return outline


def statements(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text


def read_lef(path, dbu):
    def to_dbu(value, number):
        try:
            return round(float(value) * dbu)
        except ValueError:
            raise ParseError(f"{path}:{number}: not a number: {value}") from None

    macro = None
    size = None
    origin = (0, 0)
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obstruction = False
    units = None
    for number, text in statements(path):
        words = text.rstrip(";").split()
        if macro is None:
            if len(words) == 3 and words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif words[0] == "MACRO":
                if len(words) != 2:
                    raise ParseError(f"{path}:{number}: unparsed MACRO line")
                macro = words[1]
            continue
        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            continue
        if pin is None:
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ParseError(f"{path}:{number}: unparsed SIZE: {text}")
                size = (to_dbu(words[1], number), to_dbu(words[3], number))
            elif words[0] == "ORIGIN":
                origin = (to_dbu(words[1], number), to_dbu(words[2], number))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set(), "other": []}
            elif words[0] == "OBS":
                in_obstruction = True
            elif words == ["END", macro]:
                break
            elif words[0] not in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                raise ParseError(f"{path}:{number}: unparsed statement in MACRO: {text}")
            continue
        if in_port:
            if words == ["END"]:
                in_port = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if len(values) != 4 or layer is None:
                    raise ParseError(f"{path}:{number}: unparsed RECT: {text}")
                lx, ly, ux, uy = (to_dbu(value, number) for value in values)
                pin["shapes"].add((layer, min(lx, ux) + origin[0], min(ly, uy) + origin[1],
                                   max(lx, ux) + origin[0], max(ly, uy) + origin[1]))
            else:
                # Vias and polygons: kept by kind, a signal pin with one fails the comparison
                pin["other"].append(f"{words[0]} on line {number}")
            continue
        if words[0] == "PORT":
            in_port = True
            layer = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words == ["END", pin["name"]]:
            pins[pin["name"]] = pin
            pin = None
        elif not PIN_NOTES.match(words[0]):
            raise ParseError(f"{path}:{number}: unparsed statement in PIN {pin['name']}: {text}")
    else:
        raise ParseError(f"{path}: no complete MACRO")
    if units is not None and units != dbu:
        raise ParseError(f"{path}: {units} database units a micron, the outline has {dbu}")
    if size is None:
        raise ParseError(f"{path}: MACRO {macro} has no SIZE")
    return macro, size, origin, pins


def rect_text(shape, dbu):
    layer, *box = shape
    return f"{layer} " + " ".join(f"{value / dbu:g}" for value in box)


def main():
    parser = argparse.ArgumentParser(description="Compares an abstract's size and signal pins with a release outline.")
    parser.add_argument("lef")
    parser.add_argument("outline", help="outline file written by scripts/outline_from_def.py")
    options = parser.parse_args()

    try:
        outline = read_outline(options.outline)
        dbu = outline["dbu"]
        macro, size, origin, lef_pins = read_lef(options.lef, dbu)
    except (OSError, ParseError, UnicodeDecodeError) as error:
        print(f"ERROR: {error}")
        return 2

    release = outline["release"]
    differences = []
    die = outline["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        differences.append(f"SIZE {size[0] / dbu:g} BY {size[1] / dbu:g}, release {release} "
                           f"{die_size[0] / dbu:g} BY {die_size[1] / dbu:g}")
    if die[:2] != (0, 0):
        differences.append(f"release {release}'s die starts at ({die[0]} {die[1]}), the abstract at its origin")

    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(outline["pins"]) - set(signal_pins)):
        differences.append(f"PIN {name}: missing from the abstract")
    for name in sorted(set(signal_pins) - set(outline["pins"])):
        differences.append(f"PIN {name}: not a pin of release {release}")
    for name in sorted(set(signal_pins) & set(outline["pins"])):
        pin = signal_pins[name]
        direction, shapes = outline["pins"][name]
        if pin["direction"] != direction:
            differences.append(f"PIN {name}: DIRECTION {pin['direction']}, release {release} {direction}")
        if pin["other"]:
            differences.append(f"PIN {name}: shapes other than rectangles ({', '.join(pin['other'][:3])})")
        if pin["shapes"] != shapes:
            found = "; ".join(rect_text(shape, dbu) for shape in sorted(pin["shapes"])) or "no rectangle"
            wanted = "; ".join(rect_text(shape, dbu) for shape in sorted(shapes))
            differences.append(f"PIN {name}: {found}, release {release} {wanted}")

    print(f"MACRO {macro}: SIZE {size[0] / dbu:g} BY {size[1] / dbu:g}, {len(signal_pins)} signal pins, "
          f"{len(lef_pins) - len(signal_pins)} supply pins not compared; release {release}: "
          f"{len(outline['pins'])} pins")
    for difference in differences:
        print(difference)
    if differences:
        print(f"{len(differences)} differences from release {release}'s outline")
        return 1
    print(f"size and every signal pin equal to release {release}'s outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
