"""Turn output ports of a netlist's top module into plain wires: drop_ports.py IN OUT TOP PORT.."""
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"drop_ports: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")

open(target, "w").write(text)
