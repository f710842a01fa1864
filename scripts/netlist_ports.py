import re
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def module_ports(path, module):
    """Ports of a module of a structural netlist, as {name: (direction, width)}."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if start is None:
        raise SystemExit(f"{path}: no module {module}")
    end = text.index("endmodule", start.end())
    ports = {}
    for direction, msb, lsb, names in DECLARATION.findall(text[start.end():end]):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise SystemExit(f"{path}: module {module} declares no ports")
    return ports


def modules(path):
    return re.findall(r"^module\s+(\S+?)\s*[(;]", Path(path).read_text(), re.M)
