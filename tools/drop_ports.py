import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{source}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"{source}: no port {' '.join(missing)}")
# an escaped name ends at white space, which it must keep
kept = [name + " " if name.startswith("\\") else name for name in names if name not in ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# the removed outputs stay as plain wires, so their drivers keep a load
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
