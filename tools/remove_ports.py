"""Turn output ports of a flat gate netlist into plain wires: remove_ports.py TOP PORT.. < IN > OUT"""

import re
import sys


def main():
    top, ports = sys.argv[1], set(sys.argv[2:])
    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports.py: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports.py: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"\1wire\2" + port + ";", body, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports.py: no single output declaration of {port}")
    sys.stdout.write(text[:header.start()] + f"module {top}({kept});" + body + text[body_end:])


main()
