import argparse
import json
import os
import re
import shutil
import sys
from decimal import Decimal

FACTOR = Decimal("1.10")
BANNED = {"sg13g2_inv_1", "sg13g2_buf_1", "sg13g2_a221oi_1"}
BANNED_FAMILY = re.compile(r"sg13g2_dlygate4sd\w*$")
SCALED_LAYERS = {f"Metal{index}" for index in range(1, 6)}


def banned(name):
    return name in BANNED or BANNED_FAMILY.match(name) is not None


def scaled(token):
    value = Decimal(token) * FACTOR
    if value == 0:
        return token
    if "e" not in token.lower():
        return format(value.normalize(), "f")
    mark = "E" if "E" in token else "e"
    exponent_text = token.lower().split("e")[1]
    width = len(exponent_text.lstrip("+-"))
    mantissa, exponent = format(value.normalize(), "E").split("E")
    exponent = int(exponent)
    sign = "-" if exponent < 0 else ("+" if exponent_text.startswith("+") else "")
    return f"{mantissa}{mark}{sign}{abs(exponent):0{width}d}"


def read_text(path):
    with open(path, encoding="latin-1", newline="") as source:
        return source.read()


def write_text(path, text):
    with open(path, "w", encoding="latin-1", newline="") as target:
        target.write(text)


# liberty cell groups
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}]|\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.S)


def remove_liberty_cells(text):
    removed = []
    pieces = []
    kept_from = 0
    depth = 0
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if match.group(1) is not None:
            if depth == 1 and banned(match.group(1)):
                cell = (match.group(1), text.rfind("\n", 0, match.start()) + 1)
            depth += 1
        elif token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 1 and cell is not None:
                end = text.find("\n", match.end())
                end = len(text) if end < 0 else end + 1
                pieces.append(text[kept_from:cell[1]])
                kept_from = end
                removed.append(cell[0])
                cell = None
    if depth != 0:
        raise ValueError("unbalanced braces")
    pieces.append(text[kept_from:])
    return "".join(pieces), removed


# lef macros and layers
def remove_lef_blocks(lines):
    # a removed macro also takes the blank line that follows it, so that
    # the file keeps a single blank line between macros
    kept = []
    removed = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["MACRO"] and len(words) > 1 and banned(words[1]):
            name = words[1]
            end = index + 1
            while end < len(lines) and lines[end].split()[:2] != ["END", name]:
                end += 1
            if end == len(lines):
                raise ValueError(f"MACRO {name} has no END")
            end += 1
            if end < len(lines) and not lines[end].strip():
                end += 1
            removed.append(name)
            index = end
            continue
        kept.append(lines[index])
        index += 1
    return kept, removed


LEF_CAPACITANCE = re.compile(r"(\b(?:CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)")


def scale_lef_layers(lines):
    layer = None
    count = 0
    result = []
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["END"] and layer is not None and words[1:2] == [layer]:
            layer = None
        elif layer in SCALED_LAYERS and LEF_CAPACITANCE.search(line):
            line, replaced = LEF_CAPACITANCE.subn(lambda match: match.group(1) + scaled(match.group(2)), line)
            count += replaced
        result.append(line)
    return result, count


def routing_layers(tech_lef):
    layers = []
    layer = None
    for line in read_text(tech_lef).splitlines():
        words = line.replace(";", " ; ").split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and layer is not None:
            layers.append(layer)
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return layers


# extraction rules
def scale_rules(lines, layers):
    numbers = {str(index + 1) for index, name in enumerate(layers) if name in SCALED_LAYERS}
    count = 0
    result = []
    wire = None
    table = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LayerCount"] and int(words[1]) != len(layers):
            raise ValueError(f"{words[1]} layers in the rules and {len(layers)} routing layers in the technology LEF")
        if words[:1] == ["Metal"]:
            wire, table = words[1], words[2]
        elif words[:1] == ["END"]:
            pass
        elif len(words) == 4 and wire in numbers and table != "RESOVER" and re.fullmatch(r"[-+.\deE]+", words[0]):
            # rows are spacing, coupling, fringe and resistance; the
            # resistance tables reuse the second and third columns for
            # widths, so they are left as they are
            parts = re.split(r"(\s+)", line)
            values = [index for index, part in enumerate(parts) if part and not part.isspace()]
            for index in values[1:3]:
                parts[index] = scaled(parts[index])
            line = "".join(parts)
            count += 2
        result.append(line)
    return result, count


SET_LAYER_RC = re.compile(r"^\s*set_layer_rc\s.*-layer\s+(\S+)")
SET_WIRE_RC = re.compile(r"^\s*set_wire_rc\s")
RC_CAPACITANCE = re.compile(r"(-capacitance\s+)(\S+)")


def scale_rc_settings(lines):
    count = 0
    result = []
    for line in lines:
        match = SET_LAYER_RC.match(line)
        # the average signal and clock wire stands for Metal2 to Metal5
        if (match and match.group(1) in SCALED_LAYERS) or SET_WIRE_RC.match(line):
            line, replaced = RC_CAPACITANCE.subn(lambda found: found.group(1) + scaled(found.group(2)), line)
            count += replaced
        result.append(line)
    return result, count


def update(source, target, layers):
    name = os.path.basename(source)
    note = {}
    if name.endswith(".lib"):
        text, removed = remove_liberty_cells(read_text(source))
        if removed:
            note["removed"] = removed
            write_text(target, text)
    elif name.endswith(".lef"):
        lines = read_text(source).splitlines(keepends=True)
        lines, removed = remove_lef_blocks(lines)
        lines, count = scale_lef_layers(lines)
        if removed:
            note["removed"] = removed
        if count:
            note["scaled"] = count
        if note:
            write_text(target, "".join(lines))
    elif name == "setRC.tcl":
        lines, count = scale_rc_settings(read_text(source).splitlines(keepends=True))
        note["scaled"] = count
        write_text(target, "".join(lines))
    elif name.endswith(".rules") and read_text(source).startswith("Extraction Rules for OpenRCX"):
        lines, count = scale_rules(read_text(source).splitlines(keepends=True), layers)
        note["scaled"] = count
        write_text(target, "".join(lines))
    if not note:
        shutil.copy2(source, target)
        return None
    text = read_text(target)
    left = sorted({word for word in re.findall(r"sg13g2_\w+", text) if banned(word)})
    if left and (name.endswith(".lib") or name.endswith(".lef")):
        raise ValueError(f"{source}: still names {' '.join(left)}")
    note["from"] = source
    return note


def mirror(source_root, target_root, layers, record):
    for folder, subfolders, files in os.walk(source_root):
        relative = os.path.relpath(folder, source_root)
        os.makedirs(os.path.join(target_root, relative), exist_ok=True)
        for name in sorted(subfolders + files):
            source = os.path.join(folder, name)
            target = os.path.normpath(os.path.join(target_root, relative, name))
            if os.path.islink(source):
                os.symlink(os.readlink(source), target)
            elif os.path.isfile(source):
                note = update(source, target, layers)
                if note:
                    record[os.path.relpath(target, record["root"])] = note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    building = arguments.out.rstrip("/") + ".new"
    shutil.rmtree(building, ignore_errors=True)
    os.makedirs(building)
    record = {"root": building}

    # the rules number the routing layers bottom up as the platform's LEF orders them
    layers = routing_layers(os.path.join(arguments.platform, "lef", "sg13g2_tech.lef"))
    if not SCALED_LAYERS <= set(layers):
        raise ValueError(f"routing layers {layers} lack some of {sorted(SCALED_LAYERS)}")

    mirror(arguments.platform, os.path.join(building, "platform"), layers, record)
    kit_name = os.path.basename(os.path.normpath(arguments.kit))
    mirror(arguments.kit, os.path.join(building, kit_name), layers, record)

    rules = os.path.relpath(arguments.rules, os.path.dirname(os.path.normpath(arguments.kit)))
    if rules.startswith(".."):
        raise ValueError(f"{arguments.rules} is not beside {arguments.kit}")
    os.makedirs(os.path.join(building, os.path.dirname(rules)))
    note = update(arguments.rules, os.path.join(building, rules), layers)
    record[rules] = note

    del record["root"]
    for path, note in sorted(record.items()):
        changes = []
        if "removed" in note:
            changes.append(f"removed {' '.join(note['removed'])}")
        if "scaled" in note:
            changes.append(f"scaled {note['scaled']} capacitances")
        print(f"{path}: {', '.join(changes)}")
    with open(os.path.join(building, "variant.json"), "w") as summary:
        json.dump({"layers": layers, "factor": str(FACTOR), "files": record}, summary, indent=1)

    shutil.rmtree(arguments.out, ignore_errors=True)
    os.rename(building, arguments.out)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"kit variant: {error}", file=sys.stderr)
        sys.exit(1)
