"""Copy a flat netlist with some output ports of its module turned into inner wires."""
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: remove_ports.py NETLIST COPY PORT...")
source, target, *ports = sys.argv[1:]
text = open(source).read()

# port list of the header
header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
if header is None:
    sys.exit(f"{source}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"{source}: no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# declarations
for port in ports:
    pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = pattern.subn(r"\1wire\2" + port.replace("\\", "\\\\") + ";", text, count=1)
    if count != 1:
        sys.exit(f"{source}: {port} is not declared as an output")

open(target, "w").write(text)
print(f"{target}: {len(ports)} of {len(names)} ports removed")
