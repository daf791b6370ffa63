"""Compare the pins of the strip outline with those of the base.

    python3 scripts/pin_compare.py BASE_DEF STRIP_DEF

North, south and west pins keep their layer and shape in place. East pins
keep their layer, size, height and order, and lie on the strip's east edge.
Supply pins are only required to exist in both, since their shapes follow the
grid. Exit status: 0 pass, 1 a failed item, 2 an unreadable input.
"""
import sys
from fractions import Fraction


class Unreadable(Exception):
    pass


# DEF READING
def tokens_of(path):
    try:
        with open(path) as def_file:
            for line in def_file:
                line = line.split("#", 1)[0]
                yield from line.split()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_point(tokens, path):
    try:
        if next(tokens) != "(":
            raise Unreadable(f"{path}: expected a point")
        x, y = int(next(tokens)), int(next(tokens))
        if next(tokens) != ")":
            raise Unreadable(f"{path}: expected a point")
    except (StopIteration, ValueError):
        raise Unreadable(f"{path}: broken point")
    return x, y


def read_pin(tokens, path):
    pin = {"name": next(tokens), "use": "SIGNAL", "special": False, "ports": []}
    port = None
    for token in tokens:
        if token == ";":
            if port is not None:
                pin["ports"].append(port)
            return pin
        if token != "+":
            continue
        keyword = next(tokens)
        if keyword == "USE":
            pin["use"] = next(tokens)
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            if port is not None:
                pin["ports"].append(port)
            port = {"shapes": [], "place": None}
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
            layer = next(tokens)
            low = read_point(tokens, path)
            high = read_point(tokens, path)
            port["shapes"].append((layer, low, high))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
            port["place"] = (read_point(tokens, path), next(tokens))
    raise Unreadable(f"{path}: pin {pin['name']} does not end")


def read_def(path):
    tokens = tokens_of(path)
    units = die = None
    pins = None
    for token in tokens:
        if token == "UNITS":
            words = [next(tokens) for _ in range(3)]
            if words[:2] != ["DISTANCE", "MICRONS"]:
                raise Unreadable(f"{path}: unknown UNITS")
            units = int(words[2])
        elif token == "DIEAREA":
            words = []
            for word in tokens:
                if word == ";":
                    break
                words.append(word)
            try:
                numbers = [int(word) for word in words if word not in "()"]
            except ValueError:
                raise Unreadable(f"{path}: broken DIEAREA")
            points = list(zip(numbers[0::2], numbers[1::2]))
            if len(points) < 2:
                raise Unreadable(f"{path}: broken DIEAREA")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif token == "PINS":
            count = next(tokens)
            next(tokens)
            pins = {}
            ended = False
            for token in tokens:
                if token == "END":
                    ended = next(tokens, None) == "PINS"
                    break
                if token != "-":
                    raise Unreadable(f"{path}: unexpected {token} in PINS")
                pin = read_pin(tokens, path)
                pins[pin["name"]] = pin
            if not ended or str(len(pins)) != count:
                raise Unreadable(f"{path}: PINS gives {count} pins, and {len(pins)} were read before its end")
            break
    if units is None or die is None or pins is None:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = Fraction(1, units)
    die = tuple(value * scale for value in die)
    return die, pins, scale


# GEOMETRY
# Pin shapes turn with the pin's orientation about its placement point.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def signal_shape(pin, scale):
    """The pin's one shape as (layer, x0, y0, x1, y1) in um, or a fault."""
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            return f"pin {pin['name']} is not placed"
        (origin_x, origin_y), orientation = port["place"]
        if orientation not in TURNS:
            return f"pin {pin['name']} has an unknown orientation {orientation}"
        for layer, low, high in port["shapes"]:
            corners = [TURNS[orientation](*low), TURNS[orientation](*high)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, min(xs) * scale, min(ys) * scale, max(xs) * scale, max(ys) * scale))
    if len(shapes) != 1:
        return f"pin {pin['name']} has {len(shapes)} shapes, not one"
    return shapes[0]


def side_of(shape, die):
    _, x0, y0, x1, y1 = shape
    sides = [name for name, touches in (("west", x0 == die[0]), ("south", y0 == die[1]),
                                        ("east", x1 == die[2]), ("north", y1 == die[3])) if touches]
    return sides[0] if len(sides) == 1 else None


def um(value):
    return f"{float(value):.3f}"


def box_text(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({um(x0)} {um(y0)}) ({um(x1)} {um(y1)})"


# COMPARISON
def compare(base_path, strip_path):
    base_die, base_pins, base_scale = read_def(base_path)
    strip_die, strip_pins, strip_scale = read_def(strip_path)
    faults = []

    for name in sorted(set(base_pins) - set(strip_pins)):
        faults.append(f"pin {name} of the base is missing from the strip")
    for name in sorted(set(strip_pins) - set(base_pins)):
        faults.append(f"pin {name} of the strip is not in the base")

    counts = {"north": 0, "south": 0, "west": 0, "east": 0, "supply": 0}
    east = []
    for name in sorted(set(base_pins) & set(strip_pins)):
        base_pin = base_pins[name]
        strip_pin = strip_pins[name]
        if base_pin["use"] != strip_pin["use"]:
            faults.append(f"pin {name} is USE {base_pin['use']} in the base and {strip_pin['use']} in the strip")
            continue
        if base_pin["use"] in ("POWER", "GROUND"):
            counts["supply"] += 1
            continue

        base_shape = signal_shape(base_pin, base_scale)
        strip_shape = signal_shape(strip_pin, strip_scale)
        if isinstance(base_shape, str):
            faults.append(f"base: {base_shape}")
            continue
        if isinstance(strip_shape, str):
            faults.append(f"strip: {strip_shape}")
            continue
        side = side_of(base_shape, base_die)
        if side is None:
            faults.append(f"pin {name} of the base lies on no single die edge: {box_text(base_shape)}")
            continue
        counts[side] += 1

        if side != "east":
            if strip_shape != base_shape:
                faults.append(f"{side} pin {name} moved: base {box_text(base_shape)}, strip {box_text(strip_shape)}")
            continue

        layer, x0, y0, x1, y1 = base_shape
        strip_layer, strip_x0, strip_y0, strip_x1, strip_y1 = strip_shape
        if strip_layer != layer:
            faults.append(f"east pin {name} is on {strip_layer}, in the base on {layer}")
        if (strip_x1 - strip_x0, strip_y1 - strip_y0) != (x1 - x0, y1 - y0):
            faults.append(f"east pin {name} changed size: base {box_text(base_shape)}, strip {box_text(strip_shape)}")
        if (strip_y0, strip_y1) != (y0, y1):
            faults.append(f"east pin {name} moved from y {um(y0)} to {um(strip_y0)}")
        if strip_x1 != strip_die[2]:
            faults.append(f"east pin {name} ends at x {um(strip_x1)}, not on the strip's east edge at {um(strip_die[2])}")
        east.append((name, base_shape, strip_shape))

    base_order = [name for name, shape, _ in sorted(east, key=lambda entry: (entry[1][2], entry[0]))]
    strip_order = [name for name, _, shape in sorted(east, key=lambda entry: (entry[2][2], entry[0]))]
    for place, (base_name, strip_name) in enumerate(zip(base_order, strip_order)):
        if base_name != strip_name:
            faults.append(f"east pin {place} from the south is {base_name} in the base and {strip_name} in the strip")
    return faults, counts, base_die, strip_die


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 2
    try:
        faults, counts, base_die, strip_die = compare(*arguments)
    except Unreadable as error:
        print(f"pin_compare: unreadable input: {error}")
        return 2
    except Exception as error:
        print(f"pin_compare: crashed: {error!r}")
        return 2
    for fault in faults:
        print(f"FAIL {fault}")
    summary = ", ".join(f"{counts[side]} {side}" for side in ("north", "south", "west", "east", "supply"))
    print(f"pin_compare: base die {um(base_die[2])} x {um(base_die[3])} um, strip die "
          f"{um(strip_die[2])} x {um(strip_die[3])} um; pins {summary}")
    if faults:
        print(f"pin_compare: FAIL, {len(faults)} {'item' if len(faults) == 1 else 'items'}")
        return 1
    print("pin_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
