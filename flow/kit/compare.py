import argparse
import filecmp
import os
import re
import sys
from decimal import Decimal

FACTOR = Decimal("1.10")
BANNED_NAME = re.compile(r"\bsg13g2_(?:inv_1|buf_1|a221oi_1|dlygate4sd\w*)\b")
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
TEXT_ENDINGS = (".lib", ".lef", ".tcl", ".rules")


class Unreadable(Exception):
    pass


def read_lines(path):
    with open(path, encoding="latin-1", newline="") as source:
        return source.read().splitlines(keepends=True)


def is_banned(name):
    return BANNED_NAME.fullmatch(name) is not None


def braces(line):
    line = re.sub(r'"(?:\\.|[^"\\])*"', "", line)
    return line.count("{") - line.count("}")


# expected lines: the original without its banned cells
def drop_banned(lines, path):
    kept = []
    dropped = []
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        liberty = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
        if liberty and is_banned(liberty.group(1)):
            depth = braces(line)
            index += 1
            while depth > 0 and index < len(lines):
                depth += braces(lines[index])
                index += 1
            if depth:
                raise Unreadable(f"{path}: cell {liberty.group(1)} does not close")
            dropped.append(liberty.group(1))
            continue
        if path.endswith(".lef") and words[:1] == ["MACRO"] and len(words) > 1 and is_banned(words[1]):
            name = words[1]
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                index += 1
            if index == len(lines):
                raise Unreadable(f"{path}: MACRO {name} does not end")
            index += 1
            if index < len(lines) and not lines[index].strip():
                index += 1
            dropped.append(name)
            continue
        kept.append(line)
        index += 1
    return kept, dropped


# positions of metal1-5 capacitances, by file kind
class LefLayers:
    def __init__(self):
        self.layer = None

    def positions(self, words):
        if words[:1] == ["LAYER"] and len(words) > 1:
            self.layer = words[1]
        elif words[:1] == ["END"] and words[1:2] == [self.layer]:
            self.layer = None
        if self.layer not in SCALED_LAYERS:
            return []
        return [index + 1 for index, word in enumerate(words[:-1]) if word in ("CPERSQDIST", "EDGECAPACITANCE")]


class RcSettings:
    def positions(self, words):
        if words[:1] == ["set_wire_rc"]:
            return [index + 1 for index, word in enumerate(words[:-1]) if word == "-capacitance"]
        if words[:1] != ["set_layer_rc"] or "-layer" not in words:
            return []
        if words[words.index("-layer") + 1] not in SCALED_LAYERS:
            return []
        return [index + 1 for index, word in enumerate(words[:-1]) if word == "-capacitance"]


class ExtractionRules:
    def __init__(self, layer_numbers):
        self.numbers = layer_numbers
        self.wire = None
        self.table = None

    def positions(self, words):
        if words[:1] == ["LayerCount"] and int(words[1]) != len(self.numbers):
            raise Unreadable(f"LayerCount {words[1]} against {len(self.numbers)} routing layers in the technology LEF")
        if words[:1] == ["Metal"]:
            self.wire = self.numbers.get(words[1])
            self.table = words[2] if len(words) > 2 else None
            return []
        if len(words) == 4 and all(NUMBER.fullmatch(word) for word in words):
            if self.wire in SCALED_LAYERS and self.table != "RESOVER":
                return [1, 2]
        return []


class Nothing:
    def positions(self, words):
        return []


def within_rounding(original, variant):
    expected = Decimal(original) * FACTOR
    written = Decimal(variant)
    half_digit = Decimal(1).scaleb(written.as_tuple().exponent) / 2
    return abs(written - expected) <= half_digit


def compare_text(original_path, variant_path, tracker, findings):
    original = read_lines(original_path)
    variant = read_lines(variant_path)
    expected, dropped = drop_banned(original, original_path)
    scaled = 0
    if len(expected) != len(variant):
        findings.append(f"{variant_path}: {len(variant)} lines where {len(expected)} are expected"
                        f"{' after removing ' + ' '.join(dropped) if dropped else ''}")
        return dropped, scaled
    for number, (old, new) in enumerate(zip(expected, variant), 1):
        words = old.split()
        positions = tracker.positions(words)
        if not positions:
            if old != new:
                findings.append(f"{variant_path}:{number}: changed from '{old.strip()}' to '{new.strip()}'")
            continue
        parts_old = re.split(r"(\s+)", old)
        parts_new = re.split(r"(\s+)", new)
        values_old = [index for index, part in enumerate(parts_old) if part and not part.isspace()]
        values_new = [index for index, part in enumerate(parts_new) if part and not part.isspace()]
        if len(values_old) != len(values_new):
            findings.append(f"{variant_path}:{number}: changed from '{old.strip()}' to '{new.strip()}'")
            continue
        restored = list(parts_new)
        for position in positions:
            old_value = parts_old[values_old[position]]
            new_value = parts_new[values_new[position]]
            if not NUMBER.fullmatch(new_value) or not within_rounding(old_value, new_value):
                findings.append(f"{variant_path}:{number}: capacitance {new_value} is not {FACTOR} times {old_value}")
            restored[values_new[position]] = old_value
            scaled += 1
        if "".join(restored) != old:
            findings.append(f"{variant_path}:{number}: changed beyond its capacitance, '{old.strip()}' to '{new.strip()}'")
    return dropped, scaled


def routing_layers(tech_lef):
    layers = []
    layer = None
    for line in read_lines(tech_lef):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and layer is not None:
            layers.append(layer)
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return {str(index + 1): name for index, name in enumerate(layers)}


def tracker_for(path, layer_numbers):
    name = os.path.basename(path)
    if name.endswith(".lef"):
        return LefLayers()
    if name == "setRC.tcl":
        return RcSettings()
    if name.endswith(".rules"):
        return ExtractionRules(layer_numbers)
    return Nothing()


def listing(root):
    entries = {}
    for folder, subfolders, files in os.walk(root):
        for name in subfolders + files:
            path = os.path.join(folder, name)
            if os.path.islink(path):
                entries[os.path.relpath(path, root)] = "link"
            elif os.path.isfile(path):
                entries[os.path.relpath(path, root)] = "file"
    return entries


def compare_tree(original_root, variant_root, layer_numbers, findings, changes):
    if not os.path.isdir(original_root):
        raise Unreadable(f"{original_root} is missing")
    if not os.path.isdir(variant_root):
        raise Unreadable(f"{variant_root} is missing")
    originals = listing(original_root)
    variants = listing(variant_root)
    for path in sorted(set(originals) - set(variants)):
        findings.append(f"{os.path.join(variant_root, path)}: missing")
    for path in sorted(set(variants) - set(originals)):
        findings.append(f"{os.path.join(variant_root, path)}: not in {original_root}")
    for path in sorted(set(originals) & set(variants)):
        compare_file(os.path.join(original_root, path), os.path.join(variant_root, path), layer_numbers, findings, changes)


def compare_file(original, variant, layer_numbers, findings, changes):
    if os.path.islink(original) or os.path.islink(variant):
        if not (os.path.islink(original) and os.path.islink(variant)) or os.readlink(original) != os.readlink(variant):
            findings.append(f"{variant}: is not the same link as {original}")
        return
    if original.endswith(TEXT_ENDINGS):
        dropped, scaled = compare_text(original, variant, tracker_for(original, layer_numbers), findings)
        if original.endswith((".lib", ".lef")):
            with open(variant, encoding="latin-1") as source:
                left = sorted(set(BANNED_NAME.findall(source.read())))
            if left:
                findings.append(f"{variant}: still names {' '.join(left)}")
        if dropped or scaled:
            changes.append((variant, dropped, scaled))
    elif not filecmp.cmp(original, variant, shallow=False):
        findings.append(f"{variant}: differs from {original}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    findings = []
    changes = []
    kit_name = os.path.basename(os.path.normpath(arguments.kit))
    rules = os.path.relpath(arguments.rules, os.path.dirname(os.path.normpath(arguments.kit)))
    try:
        layer_numbers = routing_layers(os.path.join(arguments.platform, "lef", "sg13g2_tech.lef"))
        if [layer_numbers.get(str(index)) for index in range(1, 6)] != SCALED_LAYERS:
            raise Unreadable(f"the routing layers start {list(layer_numbers.values())[:5]}, not Metal1 to Metal5")

        # the variant holds the two trees, the rules and its own record, nothing else
        expected_top = {"platform", kit_name, rules.split(os.sep)[0], "variant.json"}
        if not os.path.isdir(arguments.variant):
            raise Unreadable(f"{arguments.variant} is missing")
        for name in sorted(set(os.listdir(arguments.variant)) - expected_top):
            findings.append(f"{os.path.join(arguments.variant, name)}: not part of the kit")

        compare_tree(arguments.platform, os.path.join(arguments.variant, "platform"), layer_numbers, findings, changes)
        compare_tree(arguments.kit, os.path.join(arguments.variant, kit_name), layer_numbers, findings, changes)

        rules_folder = os.path.join(arguments.variant, rules.split(os.sep)[0])
        extra = sorted(set(listing(rules_folder)) - {os.path.relpath(rules, rules.split(os.sep)[0])})
        findings.extend(f"{os.path.join(rules_folder, path)}: not part of the kit" for path in extra)
        variant_rules = os.path.join(arguments.variant, rules)
        if not os.path.isfile(variant_rules):
            raise Unreadable(f"{variant_rules} is missing")
        compare_file(arguments.rules, variant_rules, layer_numbers, findings, changes)

        # the update must show in every view that carries it
        changed = {path for path, dropped, scaled in changes}
        for path in [os.path.join(arguments.variant, "platform", "setRC.tcl"), variant_rules,
                     os.path.join(arguments.variant, "platform", "IHP_rcx_patterns.rules"),
                     os.path.join(arguments.variant, "platform", "lef", "sg13g2_tech.lef")]:
            if path not in changed:
                findings.append(f"{path}: no capacitance scaled")
    except (Unreadable, OSError, ValueError) as error:
        message = f"kit check cannot run: {error}"
        print(message)
        with open(arguments.report, "w") as report:
            report.write(message + "\nERROR\n")
        sys.exit(2)

    lines = []
    for path, dropped, scaled in changes:
        parts = []
        if dropped:
            parts.append(f"removed {len(dropped)} cells ({' '.join(sorted(dropped))})")
        if scaled:
            parts.append(f"{scaled} capacitances at {FACTOR} times")
        lines.append(f"changed {os.path.relpath(path, arguments.variant)}: {', '.join(parts)}")
    lines.extend(f"DIFF {finding}" for finding in findings)
    lines.append("PASS" if not findings else f"FAIL {len(findings)} differences")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not findings or not line.startswith("changed ")))
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
