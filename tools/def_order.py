import re
import sys

# The layout program writes a net's metal patches (RECT) ahead of its
# paths. OpenROAD then cannot order a net that a macro pin drives
# (ODB-0395), and its extraction leaves that net without parasitics
# (RCX-0114). The patches move behind the paths; no shape changes.


def reorder(block):
    found = re.search(r"\n(\s+)\+ ROUTED ", block)
    if not found:
        return block, False
    indent = found.group(1)
    body = block[found.start():]
    end = body.rfind(";")
    elements = re.split(r"\n\s+(?:\+ ROUTED|NEW) ", body[:end])
    elements = [element.rstrip() for element in elements if element.strip()]
    patches = [element for element in elements if " RECT " in element]
    paths = [element for element in elements if " RECT " not in element]
    if not patches or not paths or " RECT " not in elements[0]:
        return block, False
    text = f"\n{indent}+ ROUTED " + f"\n{indent}NEW ".join(paths + patches) + " ;" + body[end + 1:]
    return block[:found.start()] + text, True


def main():
    path = sys.argv[1]
    with open(path) as source:
        text = source.read()
    if "\nNETS" not in text or "END NETS" not in text:
        sys.exit(f"{path}: no NETS section")
    head, rest = text.split("\nNETS", 1)
    nets, tail = rest.split("END NETS", 1)
    blocks = re.split(r"(?=\n\s+- )", nets)
    moved = 0
    for index, block in enumerate(blocks):
        blocks[index], changed = reorder(block)
        moved += changed
    with open(path, "w") as target:
        target.write(head + "\nNETS" + "".join(blocks) + "END NETS" + tail)
    print(f"{path}: patches moved behind the paths in {moved} nets")


main()
